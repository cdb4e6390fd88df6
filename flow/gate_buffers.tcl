# Foothill-ATS clock gates buffered on the resize stage's routes
#
# A clock gate (sg13g2_slgcp_1, the kit's only size) drives its gated
# subtree's net itself, and no repair stage takes that net: the clock leaf
# split takes only leaves driven by a buffer, strengthen_drivers leaves
# clock nets alone and repair_design does not repair them. In run 066 two
# pattern FIFO entry gates drove 330.1 and 306.7 fF against the cell's
# 300 fF at the slow corner on sign-off's extraction. Here every clock gate
# whose output net reads above 90% of that limit on the extraction gets a
# sg13g2_buf_8 beside its output pin, which then drives the net, before
# the repairs of the resize stage (flow/resize.tcl) run on the same
# sessions. The margin is for the stage's own route of the net.
#
# The stage runs like the resize stage, in a build folder of its own, in
# which fix4 names the resize stage's output and fix5 is this stage's.

# The GCLK pin's max_capacitance in the kit's slow Liberty (pF), and the
# share of it above which a gate is buffered
set gate_cap_limit 0.3
set gate_cap_share 0.9

# Every clock gate whose output net holds more than the share of the limit
# at the slow corner on the extracted wires, with its load in pF
proc gate_pins_over {share} {
    set scene [sta::find_scene slow]
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "*lgcp*" [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm GCLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "gate_buffers: no net on [$inst getName]/GCLK"
        }
        set net [sta::find_net [[$iterm getNet] getName]]
        if {$net eq "NULL" || $net eq ""} {
            error "gate_buffers: [[$iterm getNet] getName] not found in the timing graph"
        }
        set load [expr {1e12 * [$net capacitance $scene max]}]
        if {$load > $share * $::gate_cap_limit} {
            lappend gates [list $inst $load]
        }
    }
    return $gates
}

proc buffer_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set count 0
    set gates [gate_pins_over $::gate_cap_share]
    foreach entry $gates {
        lassign $entry inst load
        set iterm [$inst findITerm GCLK]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        insert_buffer -net [get_full_name [sta::find_net [$net getName]]] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
            -buffer_name gate_buffer_$count -net_name gate_buffer_net_$count
        puts [format "gate_buffers: %s/GCLK %.1f fF against %.1f fF, driven through gate_buffer_%d" \
            [$inst getName] [expr {$load * 1e3}] [expr {$::gate_cap_limit * 1e3}] $count]
        incr count
    }
    puts "gate_buffers: $count clock gates above [expr {round(100 * $::gate_cap_share)}]% of their capacitance limit buffered"
}

# The clock gates are buffered once, in the func session, just before its
# first repair; the repairs then see the new buffers
rename repair_design resize_stage_repair_design
proc repair_design {args} {
    if {$::mode eq "func"} {
        buffer_gates
    }
    resize_stage_repair_design {*}$args
}

source flow/resize.tcl

# Foothill-ATS results-owed counts kept through a core reset
#
# A functional ECO on the gates stage's routes, for a layout made from RTL
# in which the core reset alone cleared the link receiver's counts of
# results owed. It makes the netlist of the current RTL (rtl/ats_link_rx.sv)
# from that layout's:
#
#   count_rst_n = link_rst_n | core_rst_link_n clears results_owed,
#   stale_results, vector_counted and result_seen
#   core_rst_sync_data, a new scan flop after link_rst_sync_data on its
#   chain, copies core_rst_link_n on clk_link_root
#   the stale count loads while link_rst_sync_data & core_rst_sync_data is
#   low, so the logic that read link_rst_sync_data reads that AND instead
#
# The new cells take the names that synthesis gives them. Buffers left with
# no load are removed, and the new loads of the two reset nets are fed
# through buffers of their own. The resize stage's sessions
# (flow/resize.tcl) then buffer, size and legalize the new cells and route
# the changed nets. On a netlist that already holds core_rst_sync_data the
# ECO changes nothing.
#
# The script is not part of the build: a layout made from the current RTL
# already holds the change. It runs at commit 70ef0dd, whose make rule
# (make owed KEEP_LAYOUT=gates) ran it like the resize stage, in a build
# folder of its own in which fix4 names the gates stage's output and fix5
# is this stage's.

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    error "owed_eco: no instance $name"
}

proc find_net {name} {
    foreach net [[ord::get_db_block] getNets] {
        if {[plain_name $net] eq $name} {
            return $net
        }
    }
    error "owed_eco: no net $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "owed_eco: [plain_name $inst]/$pin is not connected"
    }
    return $net
}

proc new_cell {master_name name x y nets} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Give a net's new loads a buffer of their own beside its driver. The
# repair sessions time an existing net on its old extraction, which lacks
# the new loads' wires: in run 067 the core reset's o21ai_1 took the two
# new loads of core_rst_link_n unrepaired to 3.43 ns at the slow corner on
# sign-off's extraction, against 2.51 ns.
proc branch_buffer {net name} {
    set block [ord::get_db_block]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "owed_eco: [plain_name $net] has no driver"
    }
    set box [$driver getBBox]
    set branch [odb::dbNet_create $block ${name}_net]
    new_cell sg13g2_buf_4 $name [$box xCenter] [$box yCenter] [dict create A $net X $branch]
    puts "owed_eco: $name beside [plain_name [$driver getInst]] drives the new loads of [plain_name $net]"
    return $branch
}

# Remove the buffers whose outputs no longer reach a load, and their nets
proc remove_dead_buffers {nets} {
    set removed 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [$net getBTermCount] > 0 || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            continue
        }
        set input [pin_net $inst A]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        lappend nets $input
    }
    return $removed
}

proc relink_counts {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set prefix u_core.u_link_rx

    # Leave a netlist of the current RTL as it is
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq "$prefix.core_rst_sync_data_sg13g2_dfrbpq_1_Q"} {
            puts "owed_eco: $prefix.core_rst_sync_data is in the netlist, nothing to change"
            return
        }
    }

    # Find the counting flops
    set flops {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[regexp {^u_core\.u_link_rx\.(results_owed|stale_results)\[[0-9]+\]_sg13g2_dfrbpq_1_Q$} $name]
            || $name in [list $prefix.vector_counted_sg13g2_dfrbpq_1_Q $prefix.result_seen_sg13g2_dfrbpq_1_Q]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 34} {
        error "owed_eco: [llength $flops] counting flops found, 34 expected"
    }

    set link_sync [find_inst $prefix.link_rst_sync_data_sg13g2_dfrbpq_1_Q]
    set link_sync_q [pin_net $link_sync Q]
    set clock [pin_net $link_sync CLK]
    set tie_high [pin_net $link_sync RESET_B]
    set link_rst [branch_buffer [find_net u_core.link_rst_n] owed_eco_link_rst]
    set core_rst [branch_buffer [find_net u_core.core_rst_link_n] owed_eco_core_rst]
    lassign [$link_sync getLocation] sync_x sync_y

    # Copy the core reset beside the link reset's copy, as a scan flop that
    # follows it on its chain. Both are on clk_link_root, so the chain needs
    # no lockup latch.
    set scan_next {}
    foreach iterm [$link_sync_q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_next $iterm
        }
    }
    if {[llength $scan_next] != 1} {
        error "owed_eco: link_rst_sync_data feeds [llength $scan_next] scan inputs, 1 expected"
    }
    set scan_next [lindex $scan_next 0]
    set core_sync_q [odb::dbNet_create $block $prefix.core_rst_sync_data]
    set core_sync [new_cell sg13g2_sdfrbpq_1 $prefix.core_rst_sync_data_sg13g2_dfrbpq_1_Q $sync_x $sync_y \
        [dict create CLK $clock D $core_rst RESET_B $tie_high Q $core_sync_q \
            SCD $link_sync_q SCE [pin_net $link_sync SCE]]]
    $scan_next disconnect
    $scan_next connect $core_sync_q
    puts "owed_eco: core_rst_sync_data put on the scan chain between link_rst_sync_data and [plain_name [$scan_next getInst]]"

    # Move the logic loads of link_rst_sync_data to the AND of both copies
    set both [odb::dbNet_create $block $prefix.core_rst_sync_data_sg13g2_and2_1_A_X]
    set moved 0
    foreach iterm [$link_sync_q getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $core_sync} {
            continue
        }
        $iterm disconnect
        $iterm connect $both
        incr moved
    }
    new_cell sg13g2_and2_1 $prefix.core_rst_sync_data_sg13g2_and2_1_A $sync_x $sync_y \
        [dict create A $core_sync_q B $link_sync_q X $both]
    puts "owed_eco: $moved loads of link_rst_sync_data moved to link_rst_sync_data & core_rst_sync_data"

    # Clear the counts from both resets
    set sum_x 0
    set sum_y 0
    set old_nets {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count_rst [odb::dbNet_create $block $prefix.count_rst_n]
    foreach inst $flops {
        set iterm [$inst findITerm RESET_B]
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ni $old_nets} {
            lappend old_nets $old
        }
        $iterm disconnect
        $iterm connect $count_rst
    }
    new_cell sg13g2_or2_2 $prefix.count_rst_n_sg13g2_or2_1_X \
        [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] \
        [dict create A $link_rst B $core_rst X $count_rst]
    puts "owed_eco: [llength $flops] counting flops cleared by count_rst_n from [llength $old_nets] nets of the core reset"
    puts "owed_eco: [remove_dead_buffers $old_nets] buffers left with no load removed"
}

# Relink once, in the func session, just before its first repair
rename repair_design owed_stage_repair_design
proc repair_design {args} {
    if {$::mode eq "func"} {
        relink_counts
    }
    owed_stage_repair_design {*}$args
}

source flow/resize.tcl

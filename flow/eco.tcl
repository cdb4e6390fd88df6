# Foothill-ATS routed repairs

source flow/config.tcl
source flow/checks.tcl
source flow/parasitics.tcl
source flow/clock_leaves.tcl
source flow/drivers.tcl

# The same sessions serve the five fix stages (ECO_STAGE=fix1 to fix5), each
# of which repairs the routed and extracted database of the stage before
# it again and keeps every wire that no change touches
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set previous [dict get {eco route fix1 eco fix2 fix1 fix3 fix2 fix4 fix3 fix5 fix4} $stage]
set fix [expr {$stage ne "eco"}]
set out $build_dir/$stage
file mkdir $out

# Repair func mode first, then hold in shift and in capture mode, each in a
# session of its own that reads the database of the one before it
set modes {func shift capture}
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode ni $modes} {
    error "ECO_MODE must be one of $modes, not $mode"
}
set mode_index [lsearch $modes $mode]
if {$mode eq "func"} {
    file delete -force $out/${design}_func.odb $out/${design}_shift.odb $out/${design}_guided.odb $out/$design.odb $out/drc.rpt
}

# Load both corners, setup at the slow one and hold at both
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set pad_lib(fast) $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set sram_lib(fast) {}
foreach master $sram_masters {
    lappend sram_lib(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $pad_lib($corner)
    foreach lib $sram_lib($corner) {
        read_liberty -corner $corner $lib
    }
}

# Read the routed design, or the repair of the session before
if {$mode eq "func"} {
    read_db $build_dir/$previous/$design.odb
} else {
    read_db $out/${design}_[lindex $modes [expr {$mode_index - 1}]].odb
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set block [ord::get_db_block]
set_dont_use $dont_use

# Leave the pattern port out of this session's timing, as in the clock tree
# stage, because its forwarded clock mixes the corners here
set_false_path -to [get_ports {pat_valid pat_data[*]}]

# Estimate the wires of new cells until they are routed
estimate_corners {slow fast}

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s corner setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.1f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Time the routed wires at both corners, each with its own parasitics. A
# later round can take sign-off's parasitics instead (ECO_SPEF_DIR). The
# shift and capture sessions read the func session's extraction, so the
# nets of new cells are estimated.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
} elseif {$fix} {
    read_corners $build_dir/$previous/$design
} elseif {$mode eq "func"} {
    extract_corners $out/routed
} else {
    read_corners $out/routed
}
report_corners "eco: routed, $mode mode"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay min -group_path_count 3 -format end

# Note every instance's place, master and nets, to find the changed ones
proc instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list {*}[$inst getLocation] [[$inst getMaster] getName] $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

# Repair slew, setup and hold in func mode, and hold alone in shift and
# capture mode. Shift times the scan paths on one clock, and capture the
# functional paths between the link, SPI and core trees. The setup margin
# covers the new routes and sign-off's extraction, which read 0.43 ns worse
# than this session's in run 025.
# The incremental global route gives the resizer wire estimates for the
# nets that it changes; without it repair_timing -hold stopped the process
# (signal 11 in RepairHold::repairEndHold).
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffer each input pad's core net beside the pad, and keep the nets on pad
# pins out of hold repair. repair_timing -hold stopped the process (signal
# 11 in RepairHold::repairEndHold) on the routed database wherever it
# worked on a net that a pad drives, so input hold is mended behind these
# buffers.
set clock_pad_nets {}
foreach port {clk_core clk_link spi_sclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            lappend clock_pad_nets [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
}
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set pad_nets {}
set buffered 0
foreach inst [$block getInsts] {
    if {![$inst isPad]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net in $clock_pad_nets} {
            continue
        }
        if {!$fix && $mode eq "func" && [[$iterm getMTerm] getName] eq "p2c" && [$net getITermCount] > 1} {
            set box [$iterm getBBox]
            set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
            set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
            insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list $x $y] \
                -buffer_name pad_input_buffer_$buffered
            incr buffered
        }
        lappend pad_nets [$net getName]
    }
}
puts "eco: $buffered input pads buffered, [llength $pad_nets] pad nets kept out of hold repair"

# Each fix stage first splits the clock leaves whose pins see a slow edge:
# 0.16 ns at the slow corner is about 130 ps at the typical corner, where
# the specification's clock-pin limit of 150 ps applies (the slow corner
# read 1.2 to 1.3 times the typical on run 036's clock pins). Its margins
# are smaller, since the nets that it does not touch keep their extracted
# wires.
# The last fix stage leaves the clock tree as it is, so that its route
# moves no clock arrival after its hold repair has read them: in run 052
# the fourth stage split five leaves, and its new clock wires then took a
# fill FIFO entry's capture clock 0.27 ns later than its repair had seen
# (hold -0.065 ns at the slow corner on the stage's extraction).
if {$fix && $mode eq "func"} {
    if {$stage ne "fix5"} {
        split_clock_leaves 0.16 ${stage}_clkleaf
    }
    strengthen_drivers ${stage}_driver
}
if {$mode eq "func"} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin [expr {$fix ? 0.15 : 0.5}] -skip_last_gasp
}
foreach name $pad_nets {
    set_dont_touch [get_nets $name]
}
repair_timing -hold -hold_margin [expr {$fix ? 0.06 : 0.03}]
foreach name $pad_nets {
    unset_dont_touch [get_nets $name]
}

# Legalize. Only the cells that overlap move.
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net of a new, resized, moved or reconnected cell,
# and route those nets again globally. The other nets keep their wires,
# since a second route of the whole design detoured different nets, and a
# 240 um net of a repaired path came back 2 mm long (-3.5 ns).
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized, moved or reconnected in $mode mode, [dict size $touched] nets to route again"
end_incremental_route eco $out/congestion_$mode.rpt
report_corners "eco: repaired, $mode mode"

if {$mode ne [lindex $modes end]} {
    write_db $out/${design}_$mode.odb
    puts "eco: wrote $out/${design}_$mode.odb"
    exit 0
}

# The fix stages keep the wires of every untouched net for an incremental
# detailed route
if {$fix} {
    write_db $out/${design}_guided.odb
    puts "eco: wrote $out/${design}_guided.odb"
    exit 0
}

# Take every signal wire off for the detailed route of the next session,
# which draws every net with a guide again. Wires read back into the
# off-grid SRAM and pad pins broke the detailed router (DRT-1010).
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: wires taken off $cleared nets for the detailed route"
write_db $out/${design}_guided.odb
puts "eco: wrote $out/${design}_guided.odb"

# Foothill-ATS antenna repairs

source flow/config.tcl
source flow/checks.tcl
source flow/trunk.tcl
set out $build_dir/eco
file mkdir $out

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

# Read the design after timing repair
# One round of antenna repair a session: repair_antennas stopped the
# process (signal 6 in GlobalRouter::removeWireUsage) when it ran again
# after a detailed route in the same session, and in a second session too,
# on the wide clock net core_spi_sclk. So one round is made, and a later
# session only finishes the database of the round before.
set round [expr {[info exists ::env(ANTENNA_ROUND)] ? $::env(ANTENNA_ROUND) : 1}]
set last_round 1
if {$round == 1} {
    read_db $out/${design}_timing.odb
} else {
    read_db $out/${design}_antenna.odb
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set_dont_use $dont_use

# Leave the pattern port out of this session's timing, as in the clock tree
# stage, because its forwarded clock mixes the corners here
set_false_path -to [get_ports {pat_valid pat_data[*]}]

foreach corner {slow fast} {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
}
set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s corner setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.1f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

proc worst_slack {corner kind} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}

proc count_violations {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $file
    }
    return $count
}

# Route in detail on Metal1 to Metal5 and the trunk's top metals, whose
# global routes keep every other net below TopMetal1
proc route_in_detail {report} {
    global signal_layers
    clear_offgrid_pin_wires
    set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set log [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $log - count]} {
        error "the antenna checker printed no count"
    }
    return $count
}

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set drc_report $out/drc_timing.rpt
if {$round > 1} {
    set drc_report $out/drc_antenna_[expr {$round - 1}].rpt
}
if {![file exists $drc_report]} {
    set drc_report $build_dir/route/drc.rpt
}

# Protect the gates that the routed wires leave over the antenna ratio, and
# route the diodes in
set antennas [antenna_nets $out/antenna_before_$round.rpt]
puts "antenna: $antennas nets break the antenna rules before round $round"
if {$antennas > 0 && $round <= $last_round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    global_connect
    set drc_report $out/drc_antenna_$round.rpt
    route_in_detail $drc_report
    set antennas [antenna_nets $out/antenna_$round.rpt]
    puts "antenna: $antennas nets break the antenna rules after round $round"
    if {$antennas > 0 && $round < $last_round} {
        write_db $out/${design}_antenna.odb
        puts "antenna: wrote $out/${design}_antenna.odb for round [expr {$round + 1}]"
        exit 0
    }
}

# Route again where the router's own checker still finds violations
set violations [count_violations $drc_report]
if {$violations > 0} {
    set drc_report $out/drc_final.rpt
    route_in_detail $drc_report
    set violations [count_violations $drc_report]
}
puts "antenna: $violations router violations"
check_placement -verbose
global_connect
check_supplies

# Write the database before extraction, which drops the router's patches
# (its Metal2 to Metal4 minimum-area fixes)
write_db $out/$design.odb
puts "antenna: wrote $out/$design.odb with $antennas antenna nets and $violations router violations"

# Time the repaired wires
extract_parasitics -ext_model_file $rules
write_spef $out/$design.spef
read_spef -corner slow $out/$design.spef
read_spef -corner fast $out/$design.spef
report_corners "antenna: repaired"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

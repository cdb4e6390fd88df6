# Foothill-ATS repaired routes

source flow/config.tcl
source flow/checks.tcl
source flow/trunk.tcl
set out $build_dir/eco

# Load both corners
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

# Read the repaired design with its guides and no signal wire
read_db $out/${design}_guided.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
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

# Protect the gates that the global routes leave over the antenna ratio.
# The trunk's top-metal guides stand in for a pin box on Metal2 meanwhile:
# repair_antennas builds wires from the guides and stopped the process on
# them (signal 11 in dbTechVia::getTopLayer), and without guides on the
# trunk it took the design as not routed globally (GRT-0045).
# ECO_ANTENNA=0 routes without this step, for the case that
# repair_antennas stops the process, as it did after an incremental route
# in one session and on a database read back after detailed routing.
if {![info exists ::env(ECO_ANTENNA)] || $::env(ECO_ANTENNA) ne "0"} {
    foreach name {clock_trunk_north clock_trunk_east_west} {
        set net [$block findNet $name]
        $net clearGuides
        foreach iterm [$net getITerms] {
            lassign [pin_center $iterm] x y
            add_guide $net Metal2 [expr {$x - 2000}] [expr {$y - 2000}] [expr {$x + 2000}] [expr {$y + 2000}]
        }
    }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    check_placement -verbose
} else {
    puts "eco: antenna repair left out (ECO_ANTENNA=0)"
}
global_connect

# Route in detail with the trunk's top-metal guides again, since the
# global router replaced them
guide_clock_trunk
set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2
set top_metal_obstructions [block_top_metals]
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
unblock_top_metals $top_metal_obstructions
set_routing_layers -signal $signal_layers -clock $signal_layers
set violations 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}
puts "eco: $violations violations after detailed route"

utl::teeStringBegin
check_antennas -report_file $out/antenna.rpt
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $log - antenna_nets]} {
    error "the antenna checker printed no count"
}
puts "eco: $antenna_nets nets break the antenna rules"

# Write the database before extraction, which drops the router's patches
write_db $out/$design.odb
puts "eco: wrote $out/$design.odb with $violations violations and $antenna_nets antenna nets"

# Time the repaired layout
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/$design.spef
read_spef -corner slow $out/$design.spef
read_spef -corner fast $out/$design.spef
report_corners "eco: extracted"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

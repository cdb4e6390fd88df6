# Foothill-ATS routed repairs

source flow/config.tcl
source flow/checks.tcl
source flow/trunk.tcl
set out $build_dir/eco
file mkdir $out
file delete -force $out/drc_timing.rpt $out/$design.odb $out/${design}_antenna.odb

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

# Read the routed design
read_db $build_dir/route/$design.odb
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

# Time the routed wires at both corners. A later round can take sign-off's
# own parasitics of each corner (ECO_SPEF_DIR), whose maximum and minimum RC
# the flow's nominal extraction does not show.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {[info exists ::env(ECO_SPEF_DIR)]} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
    extract_parasitics -ext_model_file $rules
    write_spef $out/routed.spef
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef
}
report_corners "eco: routed"
set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical_violations slew and capacitance violations"

# Record every instance's place, master and the net on each pin, so that
# the nets of moved, resized, new and reconnected cells can be found
# afterwards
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

set drc_report $build_dir/route/drc.rpt

# Repair slew, setup and hold on the extracted wires. Cells already placed
# are locked, so that the legalizer moves only new and resized cells.
set timing_ok [expr {[worst_slack slow max] >= 0 && [worst_slack slow min] >= 0 && [worst_slack fast min] >= 0
    && $electrical_violations == 0}]
if {!$timing_ok} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin 0.03
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off every net that touches a moved, resized or new cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    puts "eco: [dict size $touched] nets touch a changed cell"

    # Taking the wires off the touched nets alone left wires that the
    # detailed router could not read (DRT-1010, non-orthogonal segments at
    # SRAM pins), so every signal wire is taken off and drawn again from its
    # guides. The trunk gets its top-metal guides again, since the global
    # router replaces them.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: $cleared nets to route again after timing repair"
    global_connect
    global_route -end_incremental
    guide_clock_trunk
    set drc_report $out/drc_timing.rpt
    route_in_detail $drc_report
}

# Keep the timing repair for the antenna session. Antenna repair runs in a
# session of its own, because repair_antennas stopped the process (signal 6
# in GlobalRouter::removeWireUsage) after the incremental routes above.
if {$timing_ok} {
    # Nothing was repaired, and the session's extraction has dropped the
    # router's patches, so the routed database goes on as it is
    file copy -force $build_dir/route/$design.odb $out/${design}_timing.odb
} else {
    write_db $out/${design}_timing.odb
}
puts "eco: wrote $out/${design}_timing.odb"

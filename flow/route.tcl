# Foothill-ATS routing

source flow/config.tcl
source flow/checks.tcl
source flow/trunk.tcl

# The repair stage routes its repaired database again with this script
# (ROUTE_INPUT, ROUTE_STAGE), without the repairs on the global routes
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "route"}]
set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$build_dir/cts/$design.odb"}]
set repair_on_global [expr {$stage eq "route"}]
set out $build_dir/$stage
file mkdir $out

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

# Read the clock trees with propagated clocks
read_db $input
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Leave the pattern port out of this session's timing, as in the clock tree
# stage, because its forwarded clock mixes the corners here
set_false_path -to [get_ports {pat_valid pat_data[*]}]

source flow/parasitics.tcl
estimate_corners {slow fast}

proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s corner setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.1f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Give the clock pad nets and the top two levels of the link and SPI trees
# twice the minimum width and spacing. The clk_core trunk below its pad is
# routed on TopMetal1 and TopMetal2 at the same rule.
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend widths [$layer getName] [expr {2.0 * [$layer getWidth] / $dbu}]
        lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
    }
}
if {[$block findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width $widths -spacing $spacings
}

proc driven_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

set wide_nets {clock_trunk_north clock_trunk_east_west}
foreach net [$block getNets] {
    if {[string match clock_mux_tap_*_out [$net getName]]} {
        lappend wide_nets [$net getName]
    }
}
foreach port {clk_core clk_link spi_sclk} {
    set pad_net ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            set pad_net [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    lappend wide_nets [$pad_net getName]
    if {$port eq "clk_core"} {
        continue
    }
    foreach root [driven_nets $pad_net] {
        lappend wide_nets [$root getName]
        foreach level [driven_nets $root] {
            lappend wide_nets [$level getName]
        }
    }
}
foreach name [lsort -unique $wide_nets] {
    assign_ndr -ndr clock_double -net $name
}
puts "route: [llength [lsort -unique $wide_nets]] clock nets at twice minimum width"

# Route signals and clocks below TopMetal1, with each layer derated
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A trial on a placement that is not yet routable can go on past an
# overflowing global route (ALLOW_OVERFLOW=1) with fewer congestion and
# detailed passes (GROUTE_ITERATIONS, DROUTE_ITERATIONS) and one round of
# antenna repair. Its database is written as unfinished and is no routed
# design.
set trial [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1"}]
set congestion_iterations $groute_iterations
set droute_iterations 64
if {[info exists ::env(GROUTE_ITERATIONS)]} {
    set congestion_iterations $::env(GROUTE_ITERATIONS)
}
if {[info exists ::env(DROUTE_ITERATIONS)]} {
    set droute_iterations $::env(DROUTE_ITERATIONS)
}

# Route globally, keeping the result even when it overflows, so that the
# congestion report shows where
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $out/congestion.rpt
set log [utl::teeStringEnd]
set overflow ""
set in_final 0
foreach line [split $log "\n"] {
    if {[string match "*Final congestion report*" $line]} {
        set in_final 1
    }
    if {$in_final && [regexp {^Total\s.*\s(\d+)\s*$} $line - total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "the router printed no final congestion table"
}
puts "route: global route overflow $overflow"

# Give the wide clock nets their rule again where the global router took it
# off to ease congestion (GRT-0273), so that the detailed router still draws
# them at twice minimum width
set restored 0
foreach name [lsort -unique $wide_nets] {
    if {[[$block findNet $name] getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_double -net $name
        incr restored
    }
}
puts "route: clock_double given back to $restored nets after global route"

# Report timing on the global routes
estimate_parasitics -global_routing
report_corners "route: global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

# Repair what the global routes show before any wire is drawn: slew and
# capacitance on the long nets first, then setup and hold. Each repair is
# routed again incrementally, and the new cells are legalized.
# An incremental route that leaves overflow is followed by a global route of
# every net (end_incremental_route in flow/checks.tcl): run 031 stopped on
# the overflow of the incremental route after the repair had put 497 buffers
# in (GRT-0116), and run 034 on the congested guides that it left (DRT-0352).
if {$overflow == 0 && $repair_on_global} {
    set_dont_use $dont_use
    repair_design
    global_route -start_incremental
    detailed_placement
    end_incremental_route route $out/congestion_repair_design.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin 0.03
    global_route -start_incremental
    detailed_placement
    end_incremental_route route $out/congestion_repair_timing.rpt
    estimate_parasitics -global_routing
    report_corners "route: repaired on the global routes"
    check_placement -verbose

    # Give the wide clock nets their rule again, in case a global route of
    # every net took it off
    set restored 0
    foreach name [lsort -unique $wide_nets] {
        if {[[$block findNet $name] getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_double -net $name
            incr restored
        }
    }
    puts "route: clock_double given back to $restored nets after repair"
}

# Stop on overflow unless this is a trial
if {$overflow > 0} {
    write_db $out/${design}_unfinished.odb
    if {!$trial} {
        error "global route overflows by $overflow"
    }
    puts "route: going on despite the overflow, for a trial only"
}

# Protect the inputs of gates with diodes where the global routes break the
# antenna rules, then legalize the diodes
set antenna_iterations [expr {$trial ? 1 : 5}]
repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 10
detailed_placement
check_placement -verbose
global_connect

# Guide the clk_core trunk onto the top metals
guide_clock_trunk

# Route in detail on Metal1 to Metal5 and the trunk's top metals. The
# global routes keep every other net below TopMetal1.
set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2
set top_metal_obstructions [block_top_metals]
unmark_congested_guides route
detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_iterations -verbose 1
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
puts "route: $violations violations after detailed route"

# Check the antenna rules on the routed wires
utl::teeStringBegin
check_antennas -report_file $out/antenna.rpt
set log [utl::teeStringEnd]
if {![regexp {Found (\d+) net violations} $log - antenna_nets]} {
    error "the antenna checker printed no count"
}
puts "route: $antenna_nets nets break the antenna rules"

# Check in the DEF that only the clk_core trunk and the supply use TopMetal1
# and TopMetal2
write_def $out/$design.def
set top_metal_nets {}
set section ""
set def [open $out/$design.def]
while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END)\s} $line - word]} {
        set section $word
    }
    if {$section ne "NETS"} {
        continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line - net_name]} {
        set current $net_name
    }
    if {[regexp {TopMetal[12]} $line] && $current ni {clock_trunk_north clock_trunk_east_west} && $current ni $top_metal_nets} {
        lappend top_metal_nets $current
    }
}
close $def
puts "route: [llength $top_metal_nets] signal nets on TopMetal1 or TopMetal2 besides the trunk"

# Keep the result as the routed design when the global route was clean. The
# repair stage takes the router's violations and the antenna nets that are
# left, and signal nets on the top metals mean a broken guide.
if {$overflow > 0 || [llength $top_metal_nets] > 0} {
    write_db $out/${design}_unfinished.odb
    error "routing left $overflow overflow and [llength $top_metal_nets] signal nets on the top metals"
}
write_db $out/$design.odb
puts "route: wrote $out/$design.odb with $violations violations and $antenna_nets antenna nets"

# Extract and report both corners, after the database is written, because
# extraction drops the router's patches
extract_corners $out/$design
report_clock_skew
report_corners "route: extracted"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end


# Foothill-ATS clock trees

source flow/config.tcl
source flow/checks.tcl
set out $build_dir/cts
file mkdir $out

# Load both corners, setup at the slow one and hold at both. A scan shift
# session (see the end of this script) loads one corner only.
set shift_corner [expr {[info exists ::env(CTS_SHIFT_CORNER)] ? $::env(CTS_SHIFT_CORNER) : ""}]
set capture [expr {[info exists ::env(CTS_CAPTURE)] && $::env(CTS_CAPTURE) eq "1"}]
set corners [expr {$shift_corner eq "" ? {slow fast} : [list $shift_corner]}]
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set pad_lib(fast) $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
set sram_lib(fast) {}
foreach master $sram_masters {
    lappend sram_lib(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $pad_lib($corner)
    foreach lib $sram_lib($corner) {
        read_liberty -corner $corner $lib
    }
}

# Read the placement, or the built trees in scan shift or capture
if {$shift_corner ne ""} {
    read_db $out/$design.odb
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
} elseif {$capture} {
    read_db $out/$design.odb
    set ::clock_tree_built 1
    read_constraints constraints/capture.sdc
} else {
    read_db $build_dir/scan/$design.odb
    read_constraints constraints/func.sdc
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Estimate wires as placement did, with each corner's capacitance
source flow/parasitics.tcl
estimate_corners $corners
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

proc report_corners {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s corner setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.1f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Find the output of a tree cell that a clock enters at the given pin:
# buffers, delay cells and clock gates
proc clock_cell_output {inst pin} {
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
        return [$inst findITerm X]
    } elseif {$master eq $::clock_gate_cell && $pin eq "CLK"} {
        return [$inst findITerm GCLK]
    }
    return NULL
}

# Find the nets of each tree below its roots, through clock buffers, delay
# cells and clock gates
proc tree_nets {roots} {
    set nets $roots
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set output [clock_cell_output [$iterm getInst] [[$iterm getMTerm] getName]]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

estimate_parasitics -placement

# In a scan shift session, report slack and the clock arrival at the
# registers below each test clock mux and below the trunk, then stop
if {$shift_corner ne ""} {
    report_corners "cts: shift"
    set tree_of {}
    foreach net [$block getNets] {
        if {![string match clock_mux_tap_*_out [$net getName]]} {
            continue
        }
        foreach tap_net [tree_nets [list $net]] {
            foreach iterm [$tap_net getITerms] {
                set mux [$iterm getInst]
                if {![$iterm isInputSignal] || [clock_cell_output $mux [[$iterm getMTerm] getName]] ne "NULL"} {
                    continue
                }
                foreach tree_net [tree_nets [list [[$mux findITerm X] getNet]]] {
                    dict set tree_of [$tree_net getName] [$mux getName]
                }
            }
        }
    }
    if {[dict size $tree_of] == 0} {
        error "no test clock mux hangs on a clock_mux_tap net in $out/$design.odb"
    }
    set trees {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
        set tree [expr {[dict exists $tree_of $net_name] ? [dict get $tree_of $net_name] : "clock_trunk"}]
        dict lappend trees $tree [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    dict for {tree arrivals} $trees {
        set early [lsort -real [lmap arrival $arrivals {lindex $arrival 0}]]
        set late [lsort -real [lmap arrival $arrivals {lindex $arrival 1}]]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        dict set spread $tree [list [lindex $early 0] [lindex $late end] $mean]
        puts [format "cts: shift %s corner, %-30s %5d registers, clock arrival %.3f to %.3f ns, late mean %.3f ns" \
            $shift_corner $tree [llength $arrivals] [lindex $early 0] [lindex $late end] $mean]
    }
    lassign [dict get $spread clock_trunk] core_early core_late core_mean
    dict for {tree figures} $spread {
        if {$tree ne "clock_trunk"} {
            lassign $figures early late mean
            puts [format "cts: shift %s corner, %s leaves against the trunk's: mean %+.3f ns, latest less earliest %+.3f ns, earliest less latest %+.3f ns" \
                $shift_corner $tree [expr {$mean - $core_mean}] [expr {$late - $core_early}] [expr {$early - $core_late}]]
        }
    }
    report_checks -path_delay min -group_path_count 3 -format end
    report_checks -path_delay max -group_path_count 1 -format end
    exit
}

# In a scan capture session, repair hold on the built trees and write the
# database again. In capture the functional paths between the link, SPI
# and core trees meet on clk_core, and the trees' skew to each other
# breaks their hold, which the functional constraints leave to the
# crossings' bounds.
if {$capture} {
    report_corners "cts: capture"
    report_checks -path_delay min -group_path_count 3 -format end
    repair_timing -hold -hold_margin 0.03
    detailed_placement
    check_placement -verbose
    global_connect
    check_supplies
    estimate_parasitics -placement
    report_corners "cts: capture repaired"
    report_checks -path_delay min -group_path_count 1 -format end
    write_db $out/$design.odb
    puts "cts: wrote $out/$design.odb after capture repair"
    exit
}

# Report the placement with ideal clocks
report_corners "cts: placed"

# Find the net that a clock pad drives into the core
proc pad_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    error "clock port $port reaches no pad"
}

# Collect the spans that the grid's straps on a layer take across the core,
# as x spans for upright straps and y spans for level ones
proc strap_spans {layer_name} {
    set spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[$box getDY] > [$box getDX]} {
                    lappend spans [list [$box xMin] [$box xMax] x]
                } else {
                    lappend spans [list [$box yMin] [$box yMax] y]
                }
            }
        }
    }
    return $spans
}

# Move a coordinate to the nearest place whose band of half width clears
# every strap of one direction by the given spacing
proc clear_of_straps {value half spans axis spacing step} {
    for {set offset 0} {$offset < 200000} {incr offset $step} {
        foreach candidate [list [expr {$value + $offset}] [expr {$value - $offset}]] {
            set clear 1
            foreach span $spans {
                lassign $span low high span_axis
                if {$span_axis eq $axis && $candidate + $half + $spacing > $low && $candidate - $half - $spacing < $high} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "no place clear of the straps near $value"
}

# Find a legal site for a cell of the given width nearest to (x, y)
proc nearest_site {x y width} {
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set x0 [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs($x0 - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x0 [$box yMin] [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "no row near ($x, $y)"
    }
    return $best
}

# Put a trunk buffer on a site and fix it there, so that legalization moves
# the cells under it instead
proc place_trunk_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [nearest_site $x $y [[$inst getMaster] getWidth]] x0 y0 orient
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    return $inst
}

# Plan the clk_core trunk. Its north run on TopMetal1 follows the pad's x in
# the nearest gap between TopMetal1 straps, and its east and west run on
# TopMetal2 lies in the gap between TopMetal2 straps nearest the core's middle.
set trunk_master sg13g2_buf_16
set tap_master sg13g2_buf_8
set tap_count 4
set core [$block getCoreArea]
set pad_clock_net [pad_net clk_core]
foreach iterm [$pad_clock_net getITerms] {
    if {[[$iterm getInst] isPad]} {
        set pad_pin $iterm
    }
}
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set trunk_width(TopMetal1) [expr {2 * [$tm1 getWidth]}]
set trunk_width(TopMetal2) [expr {2 * [$tm2 getWidth]}]
set site_step [expr {round($site_width * $dbu)}]
set trunk_x [clear_of_straps [[$pad_pin getBBox] xCenter] [expr {$trunk_width(TopMetal1) / 2}] \
    [strap_spans TopMetal1] x [expr {4 * [$tm1 getSpacing]}] $site_step]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_y [clear_of_straps $middle_y [expr {$trunk_width(TopMetal2) / 2}] \
    [strap_spans TopMetal2] y [expr {4 * [$tm2 getSpacing]}] [expr {round($row_height * $dbu)}]]
puts [format "cts: trunk north at x %.2f um, east and west at y %.2f um" [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]]

# Place the root buffer beside the pad, the middle buffer where the trunk
# turns, and pairs of taps spread along the east and west run, each in a gap
# of the TopMetal1 straps so that its via stack can reach TopMetal2. One tap
# of a pair drives the registers and the other the clock gates, whose own
# trees below them would otherwise make the gated registers late.
set root [place_trunk_buffer clock_trunk_root $trunk_master $trunk_x [$core yMin]]
set middle [place_trunk_buffer clock_trunk_middle $trunk_master $trunk_x $trunk_y]
set taps {}
set gate_taps {}
set tm1_spans [strap_spans TopMetal1]
set tm1_clearance [expr {4 * [$tm1 getSpacing]}]
set pair_offset [expr {round(20.0 * $dbu)}]
for {set index 0} {$index < $tap_count} {incr index} {
    set x [expr {[$core xMin] + round(($index + 0.5) * [$core dx] / $tap_count)}]
    set x [clear_of_straps $x [expr {$trunk_width(TopMetal1) / 2}] $tm1_spans x $tm1_clearance $site_step]
    lappend taps [place_trunk_buffer clock_tap_$index $tap_master $x $trunk_y]
    set x [clear_of_straps [expr {$x + $pair_offset}] [expr {$trunk_width(TopMetal1) / 2}] $tm1_spans x $tm1_clearance $site_step]
    lappend gate_taps [place_trunk_buffer clock_gate_tap_$index $tap_master $x $trunk_y]
}

# Wire the trunk: pad net into the root, the north run into the middle
# buffer, and the east and west run into every tap
set north [odb::dbNet_create $block clock_trunk_north]
set east_west [odb::dbNet_create $block clock_trunk_east_west]
foreach net [list $north $east_west] {
    $net setSigType CLOCK
}
[$root findITerm X] connect $north
[$middle findITerm A] connect $north
[$middle findITerm X] connect $east_west
set tap_nets {}
set gate_tap_nets {}
foreach tap [concat $taps $gate_taps] {
    [$tap findITerm A] connect $east_west
    set net [odb::dbNet_create $block "[$tap getName]_out"]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    if {$tap in $taps} {
        lappend tap_nets $net
    } else {
        lappend gate_tap_nets $net
    }
}

# Find the test clock muxes, which the link and SPI pads drive
set clock_muxes {}
foreach port {clk_link spi_sclk} {
    foreach iterm [[pad_net $port] getITerms] {
        if {![[$iterm getInst] isPad]} {
            lappend clock_muxes [$iterm getInst]
        }
    }
}

# Place a mux tap on the north run at the point nearest its mux, a row
# apart from the middle buffer and from the other mux taps
proc place_mux_tap {tap mux index} {
    set row_step [expr {round($::row_height * $::dbu)}]
    lassign [$mux getLocation] x y
    set y [expr {max([$::core yMin] + ($index + 1) * $row_step, min($y, $::trunk_y - ($index + 1) * $row_step))}]
    lassign [nearest_site $::trunk_x $y [[$tap getMaster] getWidth]] x0 y0 orient
    $tap setPlacementStatus PLACED
    $tap setOrient $orient
    $tap setLocation $x0 $y0
    $tap setPlacementStatus FIRM
}

# Move every load of the pad net to its nearest tap of its kind, then join
# the root. Registers go to register taps, and clock gates and the lockup
# latches to gate taps.
#
# Each test clock mux input gets a buffer of its own, whose net is left out
# of the tree builder, so that in scan shift the registers below the mux see
# the clock about when the trunk's registers do. Where to feed it is chosen
# once every load has its tap (see below).
set moved 0
set mux_taps {}
set tapped_muxes {}
foreach iterm [$pad_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPad]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$inst in $clock_muxes} {
        set index [llength $mux_taps]
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] clock_mux_tap_$index]
        place_mux_tap $tap $inst $index
        set net [odb::dbNet_create $block clock_mux_tap_${index}_out]
        $net setSigType CLOCK
        [$tap findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        lappend mux_taps $tap
        lappend tapped_muxes $inst
        incr moved
        continue
    }
    set best_net ""
    set best_distance inf
    set kind_taps $taps
    set kind_nets $tap_nets
    if {[[$inst getMaster] getName] eq $clock_gate_cell || [[$iterm getMTerm] getName] ne "CLK"} {
        set kind_taps $gate_taps
        set kind_nets $gate_tap_nets
    }
    foreach tap $kind_taps net $kind_nets {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    $iterm disconnect
    $iterm connect $best_net
    incr moved
}
[$root findITerm A] connect $pad_clock_net

# Measure the half perimeter of the loads of a tree, in dbu
proc tree_span {root} {
    set xs {}
    set ys {}
    foreach net [tree_nets [list $root]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Choose the feed of each mux tap. A mux whose registers spread wider than
# those of any register tap has a tree some levels deeper than a tap's, so
# its tap hangs on the north run, a level ahead of the east and west taps
# (the link mux). A mux with a smaller tree gets its tap on the output of
# the nearest gate tap once the trees are built, a level behind the taps
# (the SPI mux). The east and west run has no fanout to spare for either.
set widest_tap 0
foreach net $tap_nets {
    set widest_tap [expr {max($widest_tap, [tree_span $net])}]
}
set local_muxes {}
foreach tap $mux_taps mux $tapped_muxes {
    set span [tree_span [[$mux findITerm X] getNet]]
    if {$span > $widest_tap} {
        [$tap findITerm A] connect $north
    } else {
        lappend local_muxes $mux
    }
    puts [format "cts: registers below %s span %.0f um, against %.0f um below the widest register tap" \
        [$mux getName] [expr {$span / double($dbu)}] [expr {$widest_tap / double($dbu)}]]
}

# Drop a tap that found no load
foreach tap [concat $taps $gate_taps] net [concat $tap_nets $gate_tap_nets] {
    if {[$net getITermCount] == 1} {
        puts "cts: [$tap getName] has no load and is removed"
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
        set index [lsearch $taps $tap]
        if {$index >= 0} {
            set taps [lreplace $taps $index $index]
            set tap_nets [lreplace $tap_nets $index $index]
        } else {
            set index [lsearch $gate_taps $tap]
            set gate_taps [lreplace $gate_taps $index $index]
            set gate_tap_nets [lreplace $gate_tap_nets $index $index]
        }
    }
}
global_connect
puts "cts: moved $moved loads of [$pad_clock_net getName] onto [llength [concat $taps $gate_taps $mux_taps]] taps"
foreach tap [concat $taps $gate_taps $mux_taps] {
    lassign [$tap getLocation] x y
    puts [format "cts: %-17s at %8.2f %8.2f um, %4d loads" [$tap getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[[[$tap findITerm X] getNet] getITermCount] - 1}]]
}

# Find the nets of each tree below its roots, through the clock gates
proc gated_nets {roots} {
    set nets $roots
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
                set gated [[$inst findITerm GCLK] getNet]
                if {$gated ne "NULL" && $gated ni $nets} {
                    lappend nets $gated
                }
            }
        }
    }
    return $nets
}

# Find the cell that drives the selects of the pattern output muxes, from
# the pattern pads back. Where a cell of its own drives them from the link
# tree, it is placed at the middle of the muxes beside the east pads and its
# output gets a tree of its own there, one leaf of the link tree. Where the
# selects hang on the link tree itself, they stay leaves of it.
set pattern_muxes {}
foreach bterm [$block getBTerms] {
    if {![string match pat_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![$pad isPad] || [$pad findITerm c2p] eq "NULL" || [[$pad findITerm c2p] getNet] eq "NULL"} {
            continue
        }
        foreach driver [[[$pad findITerm c2p] getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] findITerm S] ne "NULL"} {
                lappend pattern_muxes [$driver getInst]
            }
        }
    }
}
set pattern_select_nets {}
foreach mux $pattern_muxes {
    set net [[$mux findITerm S] getNet]
    if {$net ne "NULL" && $net ni $pattern_select_nets} {
        lappend pattern_select_nets $net
    }
}
set pattern_select_roots {}
foreach net $pattern_select_nets {
    set select ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set select [$iterm getInst]
        }
    }
    if {$select eq "" || $select in $clock_muxes} {
        puts "cts: [llength $pattern_muxes] pattern muxes select on [$net getName], a net of the link tree"
        continue
    }
    set xs {}
    set ys {}
    foreach mux $pattern_muxes {
        lassign [$mux getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [nearest_site [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}] [[$select getMaster] getWidth]] x0 y0 orient
    $select setPlacementStatus PLACED
    $select setOrient $orient
    $select setLocation $x0 $y0
    lappend pattern_select_roots $net
    puts [format "cts: %s drives %d pattern mux selects on %s, placed at %.2f %.2f um" [$select getName] \
        [expr {[$net getITermCount] - 1}] [$net getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

# Take the SRAM clock pins off their gated nets, so that the tree builder
# does not put the macros on a tree of their own. Each macro hangs on its
# clock gate again once the register tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend sram_clock_pins $iterm $net
                $iterm disconnect
            }
        }
    }
}
puts "cts: took [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins off their nets"

# Build the trees below the taps and below the link and SPI clock muxes
set clock_roots [concat $tap_nets $gate_tap_nets]
foreach mux $clock_muxes {
    lappend clock_roots [[$mux findITerm X] getNet]
}
set tree_nets [concat [gated_nets $clock_roots] $pattern_select_roots]
puts "cts: building [llength $tree_nets] clock nets"
set_dont_touch [get_nets [list clock_trunk_north clock_trunk_east_west [$pad_clock_net getName]]]
set_dont_touch [get_cells [list clock_trunk_root clock_trunk_middle clock_tap_* clock_gate_tap_*]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 100 -balance_levels -obstruction_aware \
    -distance_between_buffers 200 -apply_ndr none -repair_clock_nets

# Hang the SRAMs on their clock gates again
foreach {iterm net} $sram_clock_pins {
    $iterm connect $net
}

# Move each mux tap on the north run beside its mux again, since the tree
# builder moves the muxes towards their trees (the link mux by about
# 900 um). Hang each mux tap of a local tree on the output of the gate tap
# nearest its mux, a row below that tap.
foreach tap $mux_taps mux $tapped_muxes {
    if {$mux in $local_muxes} {
        lassign [$mux getLocation] x y
        set best_distance inf
        foreach gate_tap $gate_taps {
            lassign [$gate_tap getLocation] tap_x tap_y
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set feed $gate_tap
            }
        }
        [$tap findITerm A] connect [[$feed findITerm X] getNet]
        lassign [$feed getLocation] tap_x tap_y
        $tap setPlacementStatus PLACED
        $tap setLocation $tap_x [expr {$tap_y - round($row_height * $dbu)}]
        set place "below [$feed getName]"
    } else {
        place_mux_tap $tap $mux [lsearch $mux_taps $tap]
        set place "on the north run"
    }
    lassign [$tap getLocation] x y
    puts [format "cts: %s at %.2f %.2f um %s, feeding %s" [$tap getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $place [$mux getName]]
}
set_dont_touch [get_nets clock_mux_tap_*_out]
set_dont_touch [get_cells clock_mux_tap_*]

# Split the loads of a clock buffer into the given number of groups of at
# most limit pins, halving each set across its longer side
proc fanout_groups {loads count limit} {
    if {$count == 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set first_count [expr {$count / 2}]
    set size [llength $loads]
    set first_size [expr {min($limit * $first_count, max($size - $limit * ($count - $first_count), round(double($size) * $first_count / $count)))}]
    return [concat [fanout_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count $limit] \
        [fanout_groups [lrange $sorted $first_size end] [expr {$count - $first_count}] $limit]]
}

# Split every tree buffer that drives more than the kit's fanout limit.
# With -distance_between_buffers the tree builder puts a buffer only every
# that many um and at the leaves, so the root of a tree smaller than the
# distance drives all of its leaf buffers itself (32 under the SPI mux).
# A new buffer at the middle of each group of loads adds one level to the
# whole subtree, which keeps the subtree balanced.
set max_fanout 8
set split_master sg13g2_buf_16
set pending {}
foreach net [tree_nets $clock_roots] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [$iterm getInst]
        }
    }
}
set splits 0
while {[llength $pending] > 0} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    puts "cts: [$buffer getName] drives [llength $loads] pins and is split"
    set count [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    foreach group [fanout_groups $loads $count $max_fanout] {
        set split [odb::dbInst_create $block [[ord::get_db] findMaster $split_master] clock_split_$splits]
        set split_net [odb::dbNet_create $block clock_split_${splits}_out]
        $split_net setSigType CLOCK
        set x_sum 0
        set y_sum 0
        foreach load $group {
            lassign $load x y iterm
            incr x_sum $x
            incr y_sum $y
            $iterm disconnect
            $iterm connect $split_net
        }
        $split setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $split setPlacementStatus PLACED
        [$split findITerm A] connect $net
        [$split findITerm X] connect $split_net
        incr splits
    }
    lappend pending $buffer
}
puts "cts: added $splits buffers to split clock buffers over $max_fanout pins"

# The pattern port's low half loads on the falling link edge through an
# inverting gate (u_low_clock) that the tree builder does not take for a
# tree cell, so its net got no tree: run 030 had it drive 17 flops
# unbuffered (1,384 ps clock-pin slew at typical, fanout 17 against 8).
# Given to the tree builder it was balanced as a late sink and delayed the
# whole link tree, so its net gets a tree of its own here: a buffer amid
# each group of at most 6 of its flops. It stays out of the balance, as
# its flops load half a period before the select shows them.
set low_clock [$block findInst u_core.u_pat_tx.u_low_clock]
if {$low_clock eq "NULL"} {
    error "no u_core.u_pat_tx.u_low_clock"
}
set low_clock_net [[$low_clock findITerm Y] getNet]
set loads {}
foreach iterm [$low_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }
}
set low_limit 6
set count [expr {([llength $loads] + $low_limit - 1) / $low_limit}]
set low_buffers 0
foreach group [fanout_groups $loads $count $low_limit] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_low_half_$low_buffers]
    set buffer_net [odb::dbNet_create $block clock_low_half_${low_buffers}_out]
    $buffer_net setSigType CLOCK
    set x_sum 0
    set y_sum 0
    foreach load $group {
        lassign $load x y iterm
        incr x_sum $x
        incr y_sum $y
        $iterm disconnect
        $iterm connect $buffer_net
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $low_clock_net
    [$buffer findITerm X] connect $buffer_net
    incr low_buffers
}
$low_clock_net setSigType CLOCK
puts "cts: u_low_clock drives $low_buffers buffers for its [llength $loads] flops"

# Legalize the new buffers around the fixed trunk
detailed_placement
check_placement -verbose

# Read the constraints again with propagated clocks, which also times the
# port budgets from the mean clock arrival at the port registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_corners "cts: tree built"

# Sort the loads of a clock net into tree cells and the register and SRAM
# clock pins below them. Lockup latches, pads and muxes are neither.
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sink_pins [sta::sta_to_db_pin $pin] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
        dict set sink_pins [$inst findITerm A_CLK] 1
    }
}
proc clock_fanout {net} {
    set cells {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $::sink_pins $iterm]} {
            lappend sinks $iterm
        } elseif {[clock_cell_output [$iterm getInst] [[$iterm getMTerm] getName]] ne "NULL"} {
            lappend cells $iterm
        }
    }
    return [list $cells $sinks]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Record the latest sink arrival below each tree cell, at the slow corner
proc latest_below {net} {
    lassign [clock_fanout $net] cells sinks
    set latest -inf
    foreach sink $sinks {
        set latest [expr {max($latest, [get_property [sta_pin $sink] arrival_max_rise])}]
    }
    foreach iterm $cells {
        set output [clock_cell_output [$iterm getInst] [[$iterm getMTerm] getName]]
        set below -inf
        if {[$output getNet] ne "NULL"} {
            set below [latest_below [$output getNet]]
        }
        set ::latest_of($iterm) $below
        set latest [expr {max($latest, $below)}]
    }
    return $latest
}

# Put delay cells ahead of a tree cell input, largest first, for a delay of
# about the given room. A cell goes in while the room left is at least its
# delay less the allowed overshoot.
set delay_cells {sg13g2_dlygate4sd3_1 0.66 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.15}
set delay_step 0.15
set overshoot 0.0
set delay_scale 1.0
set delays_added 0
set tree_target {}
proc pad_input {iterm room} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    set added 0.0
    foreach {master delay} $::delay_cells {
        set delay [expr {$delay * $::delay_scale}]
        while {$room - $added >= $delay - $::overshoot} {
            insert_buffer -buffer_cell $master -load_pins [list [sta_pin $iterm]] -location $location \
                -buffer_name clock_delay_ -net_name clock_delay_net_
            set added [expr {$added + $delay}]
            incr ::delays_added
        }
    }
    return $added
}

# Split sinks into groups of at most 8 that each span at most 60 um,
# halving a set across its longer side
set sink_group_span [expr {round(60 * $dbu)}]
proc sink_groups {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 8 && max($width, $height) <= $::sink_group_span || [llength $sinks] == 1} {
        return [list $sinks]
    }
    set keyed [lmap sink $sinks x $xs y $ys {list [expr {$width >= $height ? $x : $y}] $sink}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

# Put buffers between a net and those of its sinks that are early, for a
# delay of about the room of the latest of them, one chain amid each group
# of nearby sinks. One chain for all the early sinks of a net stood at the
# first of them and drove sinks up to 500 um away (run 030: up to 252 ps
# of clock-pin slew at typical). A tree buffer can drive sinks and the
# next level of its tree together.
set sink_delay_cell sg13g2_buf_4
set sink_delay 0.15
proc pad_sinks {sinks target} {
    foreach group [sink_groups $sinks] {
        set latest -inf
        foreach sink $group {
            set latest [expr {max($latest, [get_property [sta_pin $sink] arrival_max_rise])}]
        }
        pad_sink_group $group [expr {$target - $latest}]
    }
}
proc pad_sink_group {sinks room} {
    set loads [lmap sink $sinks {sta_pin $sink}]
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set location [list [expr {$x_sum / double([llength $sinks]) / $::dbu}] [expr {$y_sum / double([llength $sinks]) / $::dbu}]]
    set added 0.0
    set delay [expr {$::sink_delay * $::delay_scale}]
    while {$room - $added >= $delay - $::overshoot} {
        insert_buffer -buffer_cell $::sink_delay_cell -load_pins $loads -location $location \
            -buffer_name clock_delay_ -net_name clock_delay_net_
        foreach iterm [[[lindex $sinks 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set loads [list [sta_pin [[$iterm getInst] findITerm A]]]
            }
        }
        set added [expr {$added + $delay}]
        incr ::delays_added
    }
}

# Delay each branch whose latest sink is early, at the highest cell whose
# whole subtree has room, so that few delay cells serve many sinks
proc pad_below {net target added} {
    lassign [clock_fanout $net] cells sinks
    set early {}
    foreach sink $sinks {
        set arrival [get_property [sta_pin $sink] arrival_max_rise]
        if {$target - $arrival - $added >= 0.5 * $::sink_delay} {
            lappend early $sink
        }
    }
    if {[llength $early] > 0} {
        pad_sinks $early [expr {$target - $added}]
    }
    foreach iterm $cells {
        if {$::latest_of($iterm) == -inf} {
            continue
        }
        set room [expr {$target - $::latest_of($iterm) - $added}]
        set delay 0.0
        if {$room >= 0.5 * $::delay_step} {
            set delay [pad_input $iterm $room]
        }
        set output [clock_cell_output [$iterm getInst] [[$iterm getMTerm] getName]]
        pad_below [$output getNet] $target [expr {$added + $delay}]
    }
}

# Balance each tree to its latest sink before balancing: the clk_core tree
# below the taps, and the link and SPI trees below their test clock muxes.
# The tree builder balances neither the gated branches against the others
# nor the taps' trees against each other when the nets are named. Each pass
# times the delays of the last and fills the room left. The first pass
# takes each delay as 30% longer and only the last may overshoot, by a
# quarter of a step, because a late branch raises the skew and no pass
# takes a delay cell out again.
set balanced_trees [list clk_core [concat $tap_nets $gate_tap_nets]]
foreach mux $clock_muxes {
    lappend balanced_trees [$mux getName] [list [[$mux findITerm X] getNet]]
}
set passes 5
for {set pass 1} {$pass <= $passes} {incr pass} {
    set before $delays_added
    set delay_scale [expr {$pass == 1 ? 1.3 : 1.0}]
    set overshoot [expr {$pass == $passes ? 0.25 * $delay_step : 0.0}]
    foreach {tree roots} $balanced_trees {
        array unset latest_of
        set latest -inf
        foreach net $roots {
            set latest [expr {max($latest, [latest_below $net])}]
        }
        if {![dict exists $tree_target $tree]} {
            dict set tree_target $tree $latest
        }
        foreach net $roots {
            pad_below $net [dict get $tree_target $tree] 0.0
        }
        dict set tree_latest $tree $latest
    }
    estimate_parasitics -placement
    puts "cts: balance pass $pass added [expr {$delays_added - $before}] delay cells, latest sinks before it [join [lmap {tree latest} $tree_latest {format {%s %.3f ns} $tree $latest}] {, }]"
}

# Delay the test clock of each mux so that in scan shift its registers see
# clk_core when the trunk's registers do. The shift arrival is the arrival
# at the mux input plus the depth of the tree below the mux in functional
# mode.
foreach tap $mux_taps mux $tapped_muxes {
    set input [lindex [[[$tap findITerm X] getNet] getITerms] end]
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $mux} {
            set input $iterm
        }
    }
    set functional_input [$mux findITerm [expr {[[$input getMTerm] getName] eq "A1" ? "A0" : "A1"}]]
    set depth [expr {[dict get $tree_target [$mux getName]] - [get_property [sta_pin $functional_input] arrival_max_rise]}]
    set shift_latest [expr {[get_property [sta_pin $input] arrival_max_rise] + $depth}]
    set room [expr {[dict get $tree_target clk_core] - $shift_latest}]
    set delay 0.0
    if {$room >= 0.5 * $delay_step} {
        unset_dont_touch [get_nets [[[$tap findITerm X] getNet] getName]]
        set delay [pad_input $input $room]
    }
    puts [format "cts: %s in scan shift about %.3f ns against the trunk's %.3f ns, delayed %.2f ns" [$mux getName] \
        $shift_latest [dict get $tree_target clk_core] $delay]
}
puts "cts: $delays_added delay cells balance the trees"

# Legalize the delay cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Sharpen the clock edge at every register and SRAM clock pin whose slew
# at the slow corner is over 0.18 ns, about 110 ps at typical against
# sign-off's 150 ps: a buffer that drives such pins is swapped for the next
# larger one, and a delay cell or the largest buffer gets a buffer of its
# own ahead of those pins. Two rounds, legalized after each.
set clock_slew_limit 0.18
set buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 2} {incr round} {
    set resized 0
    set buffered 0
    set worst 0.0
    set over 0
    foreach net [tree_nets [concat $clock_roots $pattern_select_roots [list $low_clock_net]]] {
        set driver ""
        set slow_pins {}
        set net_worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [dict exists $sink_pins $iterm]} {
                set slew [get_property [sta_pin $iterm] slew_max]
                set net_worst [expr {max($net_worst, $slew)}]
                if {$slew > $clock_slew_limit} {
                    lappend slow_pins $iterm
                }
            }
        }
        set worst [expr {max($worst, $net_worst)}]
        if {$driver eq "" || [llength $slow_pins] == 0} {
            continue
        }
        incr over [llength $slow_pins]
        set master [[$driver getMaster] getName]
        set step [lsearch $buffer_steps $master]
        if {$step >= 0 && $master ne "sg13g2_buf_16"} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $buffer_steps [expr {$step + 1}]]]
            incr resized
        } else {
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [dict exists $sink_pins $iterm]} {
                    lappend sinks $iterm
                }
            }
            set x_sum 0
            set y_sum 0
            foreach sink $sinks {
                lassign [[$sink getInst] getLocation] x y
                incr x_sum $x
                incr y_sum $y
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $sinks {sta_pin $sink}] \
                -location [list [expr {$x_sum / double([llength $sinks]) / $dbu}] [expr {$y_sum / double([llength $sinks]) / $dbu}]] \
                -buffer_name clock_edge_ -net_name clock_edge_net_
            incr buffered
        }
    }
    puts [format "cts: clock-pin slew round %d: worst %.3f ns, %d pins over %.2f ns, %d drivers upsized, %d buffers added" \
        $round $worst $over $clock_slew_limit $resized $buffered]
    detailed_placement
    estimate_parasitics -placement
}

# Centre pat_clk in the pattern data window. With the output muxes at the
# pads, the pins leave within the window with 0.005 ns to spare on the
# setup side and 0.85 ns on the hold side (slow corner, estimated wires,
# one corner loaded), because the pads' rising edge is slower than their
# falling one. A delay cell ahead of the select of the pat_clk mux moves
# the clock's edges later by about a quarter of the window: 0.32 ns setup
# and 0.53 ns hold to spare at the slow corner, 0.70 and 1.08 ns at the
# fast one, on the same placement.
set clock_mux_select [get_pins u_core.u_pat_tx.u_clk_mux/S]
set clock_mux [$block findInst u_core.u_pat_tx.u_clk_mux]
lassign [$clock_mux getLocation] x y
insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $clock_mux_select \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pattern_centre_ -net_name clock_pattern_centre_net_
puts "cts: pat_clk delayed by a sg13g2_dlygate4sd2_1 ahead of u_clk_mux/S"
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_corners "cts: tree balanced"
report_checks -path_delay max -to [get_ports {pat_valid pat_data[*]}] -format end

# Leave the pattern port out of repair. With both corners loaded the
# forwarded clock's latency mixes them, and repair_timing crashes where the
# clock is the data of the output muxes. The port must be judged with one
# corner loaded, as sign-off does.
set_false_path -to [get_ports {pat_valid pat_data[*]}]

# Repair slew and capacitance with margin, then setup, then hold at both
# corners with the slow one kept
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report after repair, and free the trunk for the later stages
unset_dont_touch [get_nets [list clock_trunk_north clock_trunk_east_west clock_mux_tap_*_out [$pad_clock_net getName]]]
unset_dont_touch [get_cells [list clock_trunk_root clock_trunk_middle clock_tap_* clock_gate_tap_* clock_mux_tap_*]]
estimate_parasitics -placement
report_clock_skew
report_corners "cts: repaired"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_design_area

# Report the largest fanout of a clock buffer, the trunk's included
set worst_fanout 0
foreach net [tree_nets [concat [list $north] $clock_roots]] {
    set driver ""
    set fanout [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && $fanout > $worst_fanout} {
        set worst_fanout $fanout
        set worst_buffer [$driver getName]
    }
}
puts "cts: largest clock buffer fanout $worst_fanout pins, at $worst_buffer"

# Report the cells that this stage added for the clocks
set tree_cells 0
set tree_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clock_(trunk|tap|gate_tap|mux_tap|split|delay)_)} [$inst getName]]} {
        set master [$inst getMaster]
        incr tree_cells
        set tree_area [expr {$tree_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "cts: %d clock tree cells, %.0f um2" $tree_cells $tree_area]

write_db $out/$design.odb
puts "cts: wrote $out/$design.odb"

# Repair scan capture hold in a session of its own, since the functional
# constraints cannot be taken back in this one
puts "cts: scan capture session"
set ::env(CTS_CAPTURE) 1
exec openroad -exit -no_init -threads [thread_count] [info script] >@ stdout 2>@ stderr
unset ::env(CTS_CAPTURE)

# Time scan shift on the written trees, one corner a session, since the
# functional constraints cannot be taken back in this one
foreach corner {slow fast} {
    puts "cts: scan shift session at the $corner corner"
    set ::env(CTS_SHIFT_CORNER) $corner
    exec openroad -exit -no_init -threads [thread_count] [info script] >@ stdout 2>@ stderr
}
unset ::env(CTS_SHIFT_CORNER)

# Foothill-ATS repaired routes

source flow/config.tcl
source flow/checks.tcl
source flow/trunk.tcl
source flow/parasitics.tcl

# The fix stages (ECO_STAGE=fix1 to fix5) route only the nets that their
# repairs touched, and every other net keeps its wires
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
if {$stage ni {eco fix1 fix2 fix3 fix4 fix5}} {
    error "ECO_STAGE must be eco or fix1 to fix5, not $stage"
}
set fix [expr {$stage ne "eco"}]
set out $build_dir/$stage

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
# ECO_ANTENNA=0 routes without this step and without the rounds after the
# detailed route, for the case that repair_antennas stops the process, as
# it did after an incremental route in one session and on a database read
# back after detailed routing.
if {$fix} {
    puts "eco: antenna repair on the global routes left out in a fix stage, whose untouched nets keep their wires"
} elseif {![info exists ::env(ECO_ANTENNA)] || $::env(ECO_ANTENNA) ne "0"} {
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

# Route in detail on Metal1 to TopMetal2 with the top metals blocked outside
# the trunk's corridors, and count the router's violations
proc route_in_detail {drc_report} {
    global signal_layers
    set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2
    set top_metal_obstructions [block_top_metals]
    set pad_pin_obstructions [block_pad_pin_metal2]
    unmark_congested_guides eco
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    unblock_top_metals [concat $top_metal_obstructions $pad_pin_obstructions]
    set_routing_layers -signal $signal_layers -clock $signal_layers
    return [count_violations $drc_report]
}

# Count the violations in a detailed router's report
proc count_violations {drc_report} {
    set violations 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $report
    }
    return $violations
}

# Check the antenna rules on the routed wires and name the nets that break them
proc antenna_violators {report_file} {
    utl::teeStringBegin
    check_antennas -report_file $report_file
    set log [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $log - count]} {
        error "the antenna checker printed no count"
    }
    set names {}
    if {$count > 0} {
        set report [open $report_file]
        foreach line [split [read $report] "\n"] {
            if {[regexp {^Net: (\S+)} $line - name]} {
                lappend names $name
            }
        }
        close $report
    }
    if {[llength $names] != $count} {
        error "the antenna report names [llength $names] nets for a count of $count"
    }
    return $names
}

# In a fix stage the wide clock nets and the trunk are routed again as
# well. Read back into a new session, their wires came out of the detailed
# router open at the clock pads, muxes and taps, with short Metal2 to
# TopMetal2 pieces below the rule's width (sign-off's routing check on the
# first trial, runs/043).
if {$fix} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" && [$net getName] ni {clock_trunk_north clock_trunk_east_west}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: wires taken off $cleared wide clock and trunk nets"
}

# Route in detail with the trunk's top-metal guides again, since the
# global router replaced them. In a fix stage the trunk keeps its wires
# and guides unless a repair took them off.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route in detail"
if {!$fix || [[$block findNet clock_trunk_north] getWire] eq "NULL" || [[$block findNet clock_trunk_east_west] getWire] eq "NULL"} {
    guide_clock_trunk
}
set violations [route_in_detail $out/drc.rpt]
puts "eco: $violations violations after detailed route"
set antenna_violators [antenna_violators $out/antenna_routed.rpt]
set antenna_nets [llength $antenna_violators]
puts "eco: $antenna_nets nets break the antenna rules"

# Repair the antennas of the routed wires: diodes on the nets that break
# the rules, then a detailed route of the nets that lost their wires, for
# at most four rounds. repair_antennas takes the wires off every net that
# it changes, and it stopped the process (signal 6 in removeWireUsage) on
# the trunk's TopMetal wires while its grid ended at Metal5. Its grid
# therefore reaches TopMetal2 here, at no capacity above Metal5.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA)] && $::env(ECO_ANTENNA) eq "0" ? 0 : 4}]
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend wide_nets $net [$net getNonDefaultRule]
    }
}
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    puts "eco: antenna round $round on $antenna_nets nets: [join $antenna_violators]"
    set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
    set_global_routing_layer_adjustment TopMetal1 1.0
    set_global_routing_layer_adjustment TopMetal2 1.0
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set_routing_layers -signal $signal_layers -clock $signal_layers
    check_placement -verbose
    global_connect

    # Give back the wide clock nets' rule, and the trunk's guides if its
    # wires were taken off
    foreach {net rule} $wide_nets {
        if {[$net getNonDefaultRule] eq "NULL"} {
            $net setNonDefaultRule $rule
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
            incr unrouted
        }
    }
    puts "eco: antenna round $round routes $unrouted nets again"
    if {[[$block findNet clock_trunk_north] getWire] eq "NULL" || [[$block findNet clock_trunk_east_west] getWire] eq "NULL"} {
        guide_clock_trunk
    }

    set violations [route_in_detail $out/drc_antenna_$round.rpt]
    set antenna_violators [antenna_violators $out/antenna_$round.rpt]
    set antenna_nets [llength $antenna_violators]
    puts "eco: antenna round $round leaves $violations violations and $antenna_nets antenna nets"
}

# Decode a wire into segments and via shapes, each with its metal box
proc wire_pieces {wire} {
    set pieces {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set path_rule "NULL"
    set point {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set path_rule "NULL"
            set point {}
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
            set path_rule [[$decoder getRule] getNonDefaultRule]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $point]} {
                lassign $point x0 y0
                set half [expr {$width / 2}]
                lappend pieces [list segment [$layer getName] $width $x0 $y0 $x $y \
                    [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
            }
            set point [list $x $y]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $point x y
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING"} {
                    lappend pieces [list box [$box_layer getName] 0 $x $y $x $y \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            if {$path_rule ne "NULL" && [$path_rule getLayerRule $layer] ne "NULL"} {
                set width [[$path_rule getLayerRule $layer] getWidth]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $pieces
}

# Tell whether a box reaches any tile of the set
proc in_tiles {tiles tile x0 y0 x1 y1} {
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            if {[dict exists $tiles $tx,$ty]} {
                return 1
            }
        }
    }
    return 0
}

# Tell whether two boxes on one layer, one of them of the given width,
# stand closer than the layer's spacing table allows for their widths and
# the length over which they face each other. Boxes apart in both
# directions are held to the spacing at no facing length in each.
proc too_close {layer width rect other} {
    lassign $rect ax0 ay0 ax1 ay1
    lassign $other bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set width [expr {max($width, min($bx1 - $bx0, $by1 - $by0))}]
    if {$gap_x < 0 && $gap_y < 0} {
        return 1
    } elseif {$gap_x < 0} {
        set facing [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        return [expr {$gap_y < [$layer getSpacing $width $facing]}]
    } elseif {$gap_y < 0} {
        set facing [expr {min($ay1, $by1) - max($ay0, $by0)}]
        return [expr {$gap_x < [$layer getSpacing $width $facing]}]
    }
    set spacing [$layer getSpacing $width 0]
    return [expr {$gap_x < $spacing && $gap_y < $spacing}]
}

# The detailed router draws its pin access and the tapered ends of a net
# under a non-default rule at the layer's default width (0.20 um on Metal2
# and Metal3). Lay a segment at the rule's width over each such piece of
# the wide clock nets wherever the wider metal keeps its spacing to other
# nets, pads and the supply grid. A piece without that room stays narrow
# and is named in the log.
proc widen_pin_access {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Find the narrow pieces of the wide clock nets
    set candidates {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach piece [wire_pieces [$net getWire]] {
            lassign $piece kind layer_name width x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$kind ne "segment" || $layer_rule eq "NULL" || $width >= [$layer_rule getWidth]} {
                continue
            }
            # The wider piece ends where the narrow one ends, where it is
            # long enough, and may also lie to either side of it, as long
            # as it covers it: a pin access beside another wide net's then
            # keeps its spacing
            set half [expr {[$layer_rule getWidth] / 2}]
            set side [expr {([$layer_rule getWidth] - $width) / 2}]
            if {$x0 == $x1 && abs($y1 - $y0) >= 2 * $side} {
                lassign [list [expr {min($y0, $y1) + $side}] [expr {max($y0, $y1) - $side}]] y0 y1
            } elseif {$y0 == $y1 && abs($x1 - $x0) >= 2 * $side} {
                lassign [list [expr {min($x0, $x1) + $side}] [expr {max($x0, $x1) - $side}]] x0 x1
            }
            set wide [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
            set offsets [list {0 0}]
            if {$x0 == $x1} {
                lappend offsets [list $side 0] [list [expr {-$side}] 0]
            }
            if {$y0 == $y1} {
                lappend offsets [list 0 $side] [list 0 [expr {-$side}]]
            }
            lappend candidates [list $net $layer $layer_rule $x0 $y0 $x1 $y1 $wide {} $offsets]
        }
    }

    # Collect the metal of other nets, pads and blocks in the 20 um tiles
    # around them
    set tile [expr {round(20.0 * [$block getDefUnits])}]
    set reach [expr {round(2.0 * [$block getDefUnits])}]
    set tiles {}
    foreach candidate $candidates {
        lassign [lindex $candidate 7] x0 y0 x1 y1
        for {set tx [expr {($x0 - $reach) / $tile}]} {$tx <= ($x1 + $reach) / $tile} {incr tx} {
            for {set ty [expr {($y0 - $reach) / $tile}]} {$ty <= ($y1 + $reach) / $tile} {incr ty} {
                dict set tiles $tx,$ty 1
            }
        }
    }
    set obstacles {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![in_tiles $tiles $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                if {![$box isVia]} {
                    lappend obstacles [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                # A via of the grid by the metal of each of its layers
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] vx vy
                foreach via_box [$via getBoxes] {
                    set via_layer [$via_box getTechLayer]
                    if {$via_layer ne "NULL" && [$via_layer getType] eq "ROUTING"} {
                        lappend obstacles [list $net [$via_layer getName] [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                            [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                    }
                }
            }
        }
        if {[$net getWire] ne "NULL"} {
            foreach piece [wire_pieces [$net getWire]] {
                if {[in_tiles $tiles $tile {*}[lrange $piece 7 10]]} {
                    lappend obstacles [list $net [lindex $piece 1] {*}[lrange $piece 7 10]]
                }
            }
        }
    }
    # Pads and SRAMs by the metal of their views, the obstructions and the
    # pins, each pin owned by the net on it. Their outlines alone kept the
    # Metal3 access to each clock pad's pin narrow.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {!([$master isPad] || [$master isBlock])} {
            continue
        }
        set box [$inst getBBox]
        if {![in_tiles $tiles $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        set shapes {}
        foreach obstruction [$master getObstructions] {
            lappend shapes $inst $obstruction
        }
        foreach iterm [$inst getITerms] {
            set owner [expr {[$iterm getNet] eq "NULL" ? $inst : [$iterm getNet]}]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    lappend shapes $owner $shape
                }
            }
        }
        foreach {owner shape} $shapes {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set rect [instance_box $inst $shape]
            if {[in_tiles $tiles $tile {*}$rect]} {
                lappend obstacles [list $owner [$layer getName] {*}$rect]
            }
        }
    }

    # Test the pieces in turn against that metal, which holds the other
    # wide nets' pieces as drawn, and against the pieces of other nets
    # already taken at full width. Metal1 stays as drawn, since the cells'
    # own pins lie there. A piece that touches a narrow piece of its own net
    # stays narrow too, because a partly widened pin access left notches
    # that broke the spacing rule; the pieces are then tested again with
    # those held narrow, until no more are held.
    set held {}
    while {1} {
        set blocked {}
        set chosen {}
        set taken {}
        foreach candidate $candidates {
            lassign $candidate net layer layer_rule - - - - wide - offsets
            set rule_width [$layer_rule getWidth]
            set clear 0
            set offset {0 0}
            if {[$layer getName] ne "Metal1" && [llength $blocked] ni $held} {
                foreach offset $offsets {
                    lassign $offset dx dy
                    lassign $wide wx0 wy0 wx1 wy1
                    set wx0 [expr {$wx0 + $dx}]
                    set wx1 [expr {$wx1 + $dx}]
                    set wy0 [expr {$wy0 + $dy}]
                    set wy1 [expr {$wy1 + $dy}]
                    set clear 1
                    foreach obstacle [concat $obstacles $taken] {
                        lassign $obstacle owner layer_name ox0 oy0 ox1 oy1
                        if {$owner eq $net || ($layer_name ne "" && $layer_name ne [$layer getName])} {
                            continue
                        }
                        if {[too_close $layer $rule_width [list $wx0 $wy0 $wx1 $wy1] [list $ox0 $oy0 $ox1 $oy1]]} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        lappend taken [list $net [$layer getName] $wx0 $wy0 $wx1 $wy1]
                        break
                    }
                }
            }
            lappend blocked [expr {!$clear}]
            lappend chosen $offset
        }
        set more 0
        set changed 1
        while {$changed} {
            set changed 0
            for {set i 0} {$i < [llength $candidates]} {incr i} {
                if {[lindex $blocked $i]} {
                    continue
                }
                lassign [lindex $candidates $i] net - - - - - - wide
                lassign $wide wx0 wy0 wx1 wy1
                for {set j 0} {$j < [llength $candidates]} {incr j} {
                    lassign [lindex $candidates $j] other - - - - - - other_wide
                    lassign $other_wide ox0 oy0 ox1 oy1
                    if {[lindex $blocked $j] && $other eq $net && $wx0 <= $ox1 && $ox0 <= $wx1 && $wy0 <= $oy1 && $oy0 <= $wy1} {
                        lset blocked $i 1
                        lappend held $i
                        set changed 1
                        set more 1
                        break
                    }
                }
            }
        }
        if {!$more} {
            break
        }
    }

    # Widen the pieces with room
    set widened 0
    set narrow {}
    foreach candidate $candidates is_blocked $blocked offset $chosen {
        lassign $candidate net layer layer_rule x0 y0 x1 y1
        lassign $offset dx dy
        if {$is_blocked} {
            lappend narrow [format "%s on %s at (%.2f, %.2f)" [$net getName] [$layer getName] \
                [expr {$x0 / double([$block getDefUnits])}] [expr {$y0 / double([$block getDefUnits])}]]
            continue
        }
        set encoder [odb::new_dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED $layer_rule
        $encoder addPoint [expr {$x0 + $dx}] [expr {$y0 + $dy}]
        $encoder addPoint [expr {$x1 + $dx}] [expr {$y1 + $dy}]
        $encoder end
        odb::delete_dbWireEncoder $encoder
        incr widened
    }
    puts "eco: $widened narrow pieces of the wide clock nets widened, [llength $narrow] left narrow for want of room"
    foreach piece $narrow {
        puts "eco:   narrow $piece"
    }
}

# The signal nets, the trunk's two nets aside, with metal on TopMetal1 or
# TopMetal2
proc top_metal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
            || [$net getName] in {clock_trunk_north clock_trunk_east_west}} {
            continue
        }
        foreach piece [wire_pieces [$net getWire]] {
            if {[lindex $piece 1] in {TopMetal1 TopMetal2}} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Route again every signal net that the detailed router took onto TopMetal1
# or TopMetal2. Its route opens both layers over the trunk's corridors, and
# in one fix stage a net to the SRAMs' data pins got a TopMetal1 piece
# there (runs/052), while only the trunk and the supply may use the top
# metals. The nets lose their wires and are routed with both layers
# blocked everywhere but round the trunk's own metal, at a margin that
# leaves no track beside it: 4.0 um on TopMetal1, where a track needs
# 1.64 um of width and 1.64 um of spacing on each side, and 5.5 um on
# TopMetal2, whose spacing to wide metal is 5.0 um. Returns the router's
# violations, or -1 when no net is on the top metals and nothing is routed.
proc lower_top_metal_nets {drc_report} {
    global signal_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set nets [top_metal_nets]
    if {![llength $nets]} {
        puts "eco: no signal net but the trunk has metal on TopMetal1 or TopMetal2"
        return -1
    }
    puts "eco: [llength $nets] signal nets on the top metals routed again: [join [lmap net $nets {$net getName}]]"
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    set obstructions {}
    foreach {layer_name margin} {TopMetal1 4.0 TopMetal2 5.5} {
        set layer [$tech findLayer $layer_name]
        set margin [expr {round($margin * [$block getDefUnits])}]
        set holes {}
        foreach name {clock_trunk_north clock_trunk_east_west} {
            set wire [[$block findNet $name] getWire]
            if {$wire eq "NULL"} {
                error "the trunk net $name has no wire to keep the top metals open for"
            }
            foreach piece [wire_pieces $wire] {
                if {[lindex $piece 1] eq $layer_name} {
                    lassign [lrange $piece 7 10] x0 y0 x1 y1
                    lappend holes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                }
            }
        }
        foreach piece [die_outside $holes] {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$piece]
        }
    }
    puts "eco: [llength $obstructions] obstructions keep the top metals to the trunk's own metal"
    set obstructions [concat $obstructions [block_pad_pin_metal2]]
    set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    unblock_top_metals $obstructions
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set violations [count_violations $drc_report]
    set left [top_metal_nets]
    puts "eco: $violations violations after the top-metal nets' route, [llength $left] signal nets left on the top metals"
    if {[llength $left]} {
        puts "eco: WARNING signal nets still on the top metals: [join [lmap net $left {$net getName}]]"
    }
    return $violations
}

set top_metal_violations [lower_top_metal_nets $out/drc_top_metal.rpt]
if {$top_metal_violations >= 0} {
    set violations $top_metal_violations
}

# Widen the pin access of the wide clock nets, then count the antenna nets
# that are left. The stage goes on with them, named in the log, because
# sign-off's antenna check judges the layout and the finish stage and the
# hand-off views are still needed for the rest of sign-off.
widen_pin_access
set antenna_violators [antenna_violators $out/antenna.rpt]
set antenna_nets [llength $antenna_violators]
if {$antenna_nets > 0} {
    puts "eco: WARNING $antenna_nets nets still break the antenna rules after $antenna_rounds rounds of repair: [join $antenna_violators]"
}

# Write the database before extraction, which drops the router's patches
write_db $out/$design.odb
puts "eco: wrote $out/$design.odb with $violations violations and $antenna_nets antenna nets"

# Time the repaired layout
extract_corners $out/$design
report_corners "eco: extracted"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

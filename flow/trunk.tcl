# Foothill-ATS clock trunk guides

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_guide {net layer_name x0 y0 x1 y1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set rect [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    odb::dbGuide_create $net $layer $layer $rect 0
}

# Guide the clk_core trunk onto the top metals: the north run on TopMetal1
# from the root buffer to the middle buffer, and the east and west run on
# TopMetal2 from the middle buffer to every tap, with a via stack over each
# buffer pin. The global router's own guides for these nets are replaced.
proc guide_clock_trunk {} {
    set block [ord::get_db_block]
    set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    set reach [expr {round(4.0 * [$block getDefUnits])}]
    foreach {net_name top} {clock_trunk_north TopMetal1 clock_trunk_east_west TopMetal2} {
        set net [$block findNet $net_name]
        $net clearGuides
        set points {}
        foreach iterm [$net getITerms] {
            lassign [pin_center $iterm] x y
            lappend points $x $y
            foreach layer [lrange $stack_layers 0 [lsearch $stack_layers $top]] {
                add_guide $net $layer [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
            }
        }
        set xs [lmap {x y} $points {set x}]
        set ys [lmap {x y} $points {set y}]
        add_guide $net $top [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
        puts "trunk: $net_name guided on $top over [expr {[llength $points] / 2}] pins"
    }
}

# Take the wires off every signal net on an SRAM or pad pin. Those pins lie
# off the routing grid, and the detailed router cannot read back its own
# wires into them (DRT-1010, non-orthogonal segments at the pin edge), so a
# second detailed route draws these nets again from their guides.
proc clear_offgrid_pin_wires {} {
    set cleared 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    puts "reroute: wires taken off $cleared nets on SRAM and pad pins"
}

# Block TopMetal1 and TopMetal2 for the detailed router everywhere but along
# the trunk. The router otherwise took the wide SPI clock pad net up to
# TopMetal1 for 212 um where Metal4 had no room for its double spacing, and
# only the trunk and the supply may use the top metals. The obstructions
# are taken off again after routing.
proc block_top_metals {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set clearance [expr {round(10.0 * [$block getDefUnits])}]
    set obstructions {}
    foreach {net_name layer_name} {clock_trunk_north TopMetal1 clock_trunk_east_west TopMetal2} {
        set xs {}
        set ys {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        dict set corridor $net_name [list [expr {[tcl::mathfunc::min {*}$xs] - $clearance}] [expr {[tcl::mathfunc::min {*}$ys] - $clearance}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $clearance}] [expr {[tcl::mathfunc::max {*}$ys] + $clearance}]]
    }

    # Each layer is open over both corridors, since the east and west run's
    # via stacks pass TopMetal1 at every tap
    foreach layer_name {TopMetal1 TopMetal2} {
        set layer [$tech findLayer $layer_name]
        foreach piece [die_outside [dict values $corridor]] {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$piece]
        }
    }
    puts "trunk: [llength $obstructions] obstructions keep signals off the top metals"
    return $obstructions
}

# Cut the holes out of the die area and return the boxes that are left
proc die_outside {holes} {
    set die [[ord::get_db_block] getDieArea]
    set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set remaining {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
                lappend remaining $piece
                continue
            }
            if {$hy0 > $y0} {
                lappend remaining [list $x0 $y0 $x1 $hy0]
            }
            if {$hy1 < $y1} {
                lappend remaining [list $x0 $hy1 $x1 $y1]
            }
            if {$hx0 > $x0} {
                lappend remaining [list $x0 [expr {max($y0, $hy0)}] $hx0 [expr {min($y1, $hy1)}]]
            }
            if {$hx1 < $x1} {
                lappend remaining [list $hx1 [expr {max($y0, $hy0)}] $x1 [expr {min($y1, $hy1)}]]
            }
        }
        set pieces $remaining
    }
    return $pieces
}

proc unblock_top_metals {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# A box of a master's view placed with its instance, as {x0 y0 x1 y1}
proc instance_box {inst shape} {
    set transform [$inst getTransform]
    set corners {}
    foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        set point [odb::new_Point $x $y]
        $transform apply $point
        lappend corners [$point getX] [$point getY]
    }
    lassign $corners ax ay bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Block Metal2 over the core-side pins of the pads on wide clock nets, so
# that the detailed router reaches each of them on Metal3. In the kit's
# input pad the pin is 0.29 um wide on Metal2 inside the pad's Metal2
# obstruction, which leaves no room to widen a Metal2 access, and 0.5 um
# wide on Metal3, whose obstruction ends 2 um short of the pad's edge.
# A pin without a Metal3 shape is left as it is. The obstructions are
# taken off again after routing.
proc block_pad_pin_metal2 {} {
    set block [ord::get_db_block]
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set margin [expr {round(1.0 * [$block getDefUnits])}]
    set obstructions {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isPad]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
                continue
            }
            set shapes {}
            set layers {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne "NULL"} {
                        lappend layers [[$shape getTechLayer] getName]
                        lappend shapes $shape
                    }
                }
            }
            if {"Metal3" ni $layers} {
                continue
            }
            foreach shape $shapes {
                if {[[$shape getTechLayer] getName] ne "Metal2"} {
                    continue
                }
                lassign [instance_box $inst $shape] x0 y0 x1 y1
                lappend obstructions [odb::dbObstruction_create $block $metal2 \
                    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }
    puts "trunk: [llength $obstructions] obstructions keep the wide clock nets off their pads' Metal2 pins"
    return $obstructions
}

# Core supply pad straps

set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set top_via [$tech findVia TopVia2EWNS]

# Depth of a point from its side's die edge, and back
proc to_depth {side x y} {
    global die_side
    switch $side {
        south { return $y }
        north { return [expr {$die_side - $y}] }
        west { return $x }
        east { return [expr {$die_side - $x}] }
    }
}

proc to_box {side depth0 depth1 along0 along1} {
    global die_side
    switch $side {
        south { return [list $along0 $depth0 $along1 $depth1] }
        north { return [list $along0 [expr {$die_side - $depth1}] $along1 [expr {$die_side - $depth0}]] }
        west { return [list $depth0 $along0 $depth1 $along1] }
        east { return [list [expr {$die_side - $depth1}] $along0 [expr {$die_side - $depth0}] $along1] }
    }
}

# Shapes of the supply nets on a layer, in um
proc supply_shapes {layer_name} {
    global dbu
    set shapes {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                lappend shapes [list $net [$box getWireShapeType] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    return $shapes
}

# The ring line of a net on one side, as a depth range
proc ring_depth {net side} {
    set layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]
    set best ""
    foreach shape [supply_shapes $layer] {
        lassign $shape shape_net type x0 y0 x1 y1
        if {$shape_net ne $net || $type ne "RING"} {
            continue
        }
        set depths [lsort -real [list [to_depth $side $x0 $y0] [to_depth $side $x1 $y1]]]
        if {$best eq "" || [lindex $depths 0] < [lindex $best 0]} {
            set best $depths
        }
    }
    return [list $layer {*}$best]
}

# The widest stretch of the pad's span on a layer that no shape of the
# other net crosses between two depths
proc free_span {layer net side depth0 depth1 along0 along1} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set spacing 5.0
    set free [list [list $along0 $along1]]
    foreach shape [supply_shapes $layer] {
        lassign $shape shape_net type x0 y0 x1 y1
        if {$shape_net ne $other} {
            continue
        }
        set depths [lsort -real [list [to_depth $side $x0 $y0] [to_depth $side $x1 $y1]]]
        if {[lindex $depths 1] <= $depth0 - $spacing || [lindex $depths 0] >= $depth1 + $spacing} {
            continue
        }
        set span [expr {$side in {north south} ? [list $x0 $x1] : [list $y0 $y1]}]
        set cut0 [expr {[lindex $span 0] - $spacing}]
        set cut1 [expr {[lindex $span 1] + $spacing}]
        set remaining {}
        foreach piece $free {
            lassign $piece a b
            if {$cut1 <= $a || $cut0 >= $b} {
                lappend remaining $piece
                continue
            }
            if {$cut0 > $a} {
                lappend remaining [list $a $cut0]
            }
            if {$cut1 < $b} {
                lappend remaining [list $cut1 $b]
            }
        }
        set free $remaining
    }
    set widest {0 0}
    foreach piece $free {
        if {[lindex $piece 1] - [lindex $piece 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $piece
        }
    }
    return $widest
}

# Areas that the grid's own TopVia2 arrays take, in dbu
proc grid_top_via_areas {} {
    set areas {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $areas
}

# Fill a rectangle with TopVia2 cuts. A cut is left out where the grid has
# its own array: two arrays on different pitches overlap into cuts that
# break the width and space rules (TV2.a, TV2.b).
proc via_array {swire box} {
    global dbu top_via
    set pitch 1.96
    set clearance [expr {round(2.0 * $dbu)}]
    set areas [grid_top_via_areas]
    lassign $box x0 y0 x1 y1
    set columns [expr {int(floor(($x1 - $x0 - 1.9) / $pitch)) + 1}]
    set rows [expr {int(floor(($y1 - $y0 - 1.9) / $pitch)) + 1}]
    set start_x [expr {($x0 + $x1) / 2 - ($columns - 1) * $pitch / 2}]
    set start_y [expr {($y0 + $y1) / 2 - ($rows - 1) * $pitch / 2}]
    set cuts 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {round(($start_x + $column * $pitch) * $dbu / 10) * 10}]
            set y [expr {round(($start_y + $row * $pitch) * $dbu / 10) * 10}]
            set free 1
            foreach area $areas {
                lassign $area ax0 ay0 ax1 ay1
                if {$x > $ax0 - $clearance && $x < $ax1 + $clearance && $y > $ay0 - $clearance && $y < $ay1 + $clearance} {
                    set free 0
                    break
                }
            }
            if {$free} {
                odb::dbSBox_create $swire $top_via $x $y STRIPE
                incr cuts
            }
        }
    }
    return $cuts
}

proc draw {swire layer box} {
    global dbu
    lassign [lmap value $box {expr {round($value * $dbu / 10) * 10}}] x0 y0 x1 y1
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# Draw the straps
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 < $bond_and_seal + 1} {
        set side south
    } elseif {$y1 > $die_side - $bond_and_seal - 1} {
        set side north
    } elseif {$x0 < $bond_and_seal + 1} {
        set side west
    } else {
        set side east
    }
    set along [expr {$side in {north south} ? [list $x0 $x1] : [list $y0 $y1]}]
    lassign [ring_depth $net $side] ring_layer ring0 ring1

    # VDD leaves on its TopMetal2 pin, VSS from its TopMetal1 bar
    lassign $pad_bar($net) bar0 bar1
    set start [expr {$bond_and_seal + $bar0}]
    if {$net eq "VDD" || $side in {east west}} {
        set layer TopMetal2
    } else {
        set layer TopMetal1
    }
    lassign [free_span $layer $net $side $start $ring1 \
        [expr {[lindex $along 0] + $pad_pin_inset}] [expr {[lindex $along 1] - $pad_pin_inset}]] free0 free1
    set width [expr {min($pad_strap_width, $free1 - $free0)}]
    if {$width < $pad_strap_min_width} {
        error "no room for the supply strap of [$inst getName]"
    }
    set middle [expr {($free0 + $free1) / 2}]
    set strap_along [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]

    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    draw $swire $layer [to_box $side $start $ring1 {*}$strap_along]
    set cuts 0
    if {$layer ne $ring_layer} {
        incr cuts [via_array $swire [to_box $side $ring0 $ring1 {*}$strap_along]]
    }
    if {$layer eq "TopMetal2" && $net eq "VSS"} {
        incr cuts [via_array $swire [to_box $side $start [expr {$bond_and_seal + $bar1}] {*}$strap_along]]
    }
    # Supply port on the strap where it lies over the pad, so that the grid
    # is fed from the pad
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net] $net]
        $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
    }
    set pin [odb::dbBPin_create $bterm]
    lassign [lmap value [to_box $side $start [expr {$bond_and_seal + $pad_depth}] {*}$strap_along] \
        {expr {round($value * $dbu / 10) * 10}}] px0 py0 px1 py1
    odb::dbBox_create $pin [$tech findLayer $layer] $px0 $py0 $px1 $py1
    $pin setPlacementStatus FIRM

    puts [format "pdn: %-12s %-5s %s strap %.1f um wide on %s, %d cuts" [$inst getName] $side $net $width $layer $cuts]
}

# Block pins of the I/O supplies on the bond pads of their supply pads, so
# that IOVDD and IOVSS are fed from outside like VDD and VSS
foreach {master net} {sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net] $net]
        $bterm setSigType [expr {$net eq "IOVDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
    }
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set mterm [[$inst getMaster] findMTerm [string tolower $net]]
        set bond ""
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"
                    && [$box yMin] == 0} {
                    set bond [list [odb::new_Point [$box xMin] [$box yMin]] [odb::new_Point [$box xMax] [$box yMax]]]
                }
            }
        }
        if {$bond eq ""} {
            error "[$inst getName] has no bond pad on TopMetal2"
        }
        set transform [$inst getTransform]
        foreach point $bond {
            $transform apply $point
        }
        lassign $bond corner0 corner1
        set xs [lsort -integer [list [$corner0 getX] [$corner1 getX]]]
        set ys [lsort -integer [list [$corner0 getY] [$corner1 getY]]]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer TopMetal2] [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]
        $pin setPlacementStatus FIRM
        incr pads
    }
    puts "pdn: $net pins on $pads bond pads"
}

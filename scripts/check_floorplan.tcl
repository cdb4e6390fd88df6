# Foothill-ATS floorplan check

source flow/config.tcl
source flow/checks.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/$design.odb"}]
puts "check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set misses 0

proc result {ok message} {
    global misses
    if {$ok} {
        puts "check: pass  $message"
    } else {
        puts "check: MISS  $message"
        incr misses
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Utilization allows two points over the target for the buffers that
# placement adds on pad loads and long wires
set utilization_margin 0.02
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set keepout_area [expr {$keepout_side * $keepout_side}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area)}]
result [expr {$utilization <= $utilization_target + $utilization_margin}] \
    [format "utilization %.1f%% (%d cells, %.0f um2, SRAM %.0f um2), limit %.0f%%" \
        [expr {100 * $utilization}] $cells $cell_area $macro_area [expr {100 * ($utilization_target + $utilization_margin)}]]
result [expr {abs($macro_area - $sram_area_um2) < 1.0}] [format "SRAM area %.0f um2" $macro_area]

# Nothing of this design in the keep-out, on any layer
set kx0 [expr {round(($core_x1 - $keepout_side) * $dbu)}]
set ky0 [$core yMin]
set kx1 [$core xMax]
set ky1 [expr {round(($core_y0 + $keepout_side) * $dbu)}]
proc inside_keepout {box} {
    global kx0 ky0 kx1 ky1
    return [expr {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1}]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
result [expr {[llength $intruders] == 0}] "no instance in the keep-out [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
    if {[inside_keepout [$row getBBox]]} {
        incr rows
    }
}
result [expr {$rows == 0}] "no row in the keep-out ($rows found)"

# Wire shapes of a signal net as {layer box}
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            lappend shapes [list [[$shape getTechLayer] getName] [$shape getBox]]
        }
    }
    odb::delete_dbWirePathItr $paths
    return $shapes
}

# Count supply and signal metal in the keep-out, and signal wires above
# Metal5 other than the clk_core trunk's two nets
set supply_shapes 0
set signal_shapes 0
set high_wires {}
set wire_error ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[inside_keepout $box]} {
                incr supply_shapes
            }
        }
    }
    if {[catch {wire_shapes $net} shapes]} {
        set wire_error $shapes
        continue
    }
    foreach shape $shapes {
        lassign $shape layer box
        if {[inside_keepout $box]} {
            incr signal_shapes
        }
        if {$layer in {TopMetal1 TopMetal2} && [$net getSigType] ni {POWER GROUND}
            && [$net getName] ni {clock_trunk_north clock_trunk_east_west}} {
            lappend high_wires [$net getName]
        }
    }
}
result [expr {$wire_error eq ""}] "signal wires read $wire_error"
result [expr {$supply_shapes == 0}] "no supply metal in the keep-out ($supply_shapes shapes)"
result [expr {$signal_shapes == 0}] "no signal wire in the keep-out ($signal_shapes shapes)"

# Find the layers and the placement blockage that cover the keep-out
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered} {
        lappend open_layers [$layer getName]
    }
}
result [expr {[llength $open_layers] == 0}] "keep-out blocked on every routing and cut layer [lrange $open_layers 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set blocked 1
    }
}
result $blocked "keep-out blocked for placement"

# Pads of each interface on their side
set die_side [um [[$block getDieArea] xMax]]
proc pad_side {inst} {
    global bond_and_seal die_side
    set box [$inst getBBox]
    if {[um [$box yMin]] < $bond_and_seal + 1} {
        return south
    } elseif {[um [$box yMax]] > $die_side - $bond_and_seal - 1} {
        return north
    } elseif {[um [$box xMin]] < $bond_and_seal + 1} {
        return west
    }
    return east
}
set interface_sides {
    pat_* east
    fail_* north
    meas_* north
    fill_* west
    spi_* south
    hnd_* south
    clk_* south
    rst_* south
    test_mode south
    scan_en south
    bist_mode south
}
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            set pad [$iterm getInst]
        }
    }
    set expected ""
    foreach {pattern side} $interface_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    incr ports
    if {$pad eq "" || $expected eq "" || [pad_side $pad] ne $expected} {
        lappend wrong $name
    }
}
result [expr {[llength $wrong] == 0}] "$ports ports on their interface's side [lrange $wrong 0 4]"
set misplaced_supply {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $supply_pad_masters} {
        continue
    }
    set side [pad_side $inst]
    set box [$inst getBBox]
    set along [expr {$side in {east west} ? [um [$box yMin]] : [um [$box xMin]]}]
    if {($side eq "east" && $along < $die_side / 2) || ($side eq "south" && $along > $die_side / 2)} {
        lappend misplaced_supply [$inst getName]
    }
}
result [expr {[llength $misplaced_supply] == 0}] "supply pads in the east side's upper half and the south side's west half [lrange $misplaced_supply 0 4]"

# SRAM orientation: pins face south in R0 and north in MX
set plan {
    u_hist_ram R0 west
    u_cache_bank1 R0 west
    u_cache_bank0 MX west
    u_cache_bank3 R0 west
    u_cache_bank2 MX west
    u_param_lo_ram R0 east
    u_param_hi_ram MX east
    u_desc_ram R0 east
}
set core_middle [expr {($core_x0 + $core_x1) / 2}]
foreach {name orientation column} $plan {
    set inst [find_sram $name]
    set box [$inst getBBox]
    set placed_column [expr {[um [$box xMax]] < $core_middle ? "west" : "east"}]
    result [expr {[$inst getOrient] eq $orientation && $placed_column eq $column && [$inst isFixed]}] \
        "$name [$inst getOrient] in the $placed_column column, fixed"
}
foreach {upper lower} {u_cache_bank1 u_cache_bank0 u_cache_bank3 u_cache_bank2 u_param_lo_ram u_param_hi_ram} {
    set upper_y [[[find_sram $upper] getBBox] yMin]
    set lower_y [[[find_sram $lower] getBBox] yMax]
    result [expr {$upper_y > $lower_y}] "$upper faces $lower across a channel of [format %.1f [um [expr {$upper_y - $lower_y}]]] um"
}

# Nets across each SRAM band against the corridors beside it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set net_spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPad]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs [um $x]
        lappend ys [um $y]
    }
    if {[llength $ys]} {
        lappend net_spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}

# A net crosses a band in a corridor that its pins span, or else in the
# nearest one, so each corridor is held to its own share of the crossings
foreach macro $macros {
    lassign $macro name x0 band0 x1 band1
    set blocked {}
    foreach other $macros {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$oy1 > $band0 && $oy0 < $band1} {
            lappend blocked [list $ox0 $ox1]
        }
    }
    # A gap narrower than the halo is a macro flush with its neighbour or
    # the core's edge, not a corridor
    set corridors {}
    set edge $core_x0
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span b0 b1
        if {$b0 - $edge > $macro_halo} {
            lappend corridors [list $edge $b0]
        }
        set edge [expr {max($edge, $b1)}]
    }
    if {$core_x1 - $edge > $macro_halo} {
        lappend corridors [list $edge $core_x1]
    }
    set demand [lrepeat [llength $corridors] 0]
    set crossing 0
    foreach span $net_spans {
        lassign $span low high left right
        if {$low >= $band0 || $high <= $band1} {
            continue
        }
        incr crossing
        set best -1
        set best_cost ""
        set best_width 0.0
        set index 0
        foreach corridor $corridors {
            lassign $corridor c0 c1
            set cost [expr {max(0.0, $c0 - $right, $left - $c1)}]
            if {$best_cost eq "" || $cost < $best_cost || ($cost == $best_cost && $cost == 0.0 && $c1 - $c0 > $best_width)} {
                set best $index
                set best_cost $cost
                set best_width [expr {$c1 - $c0}]
            }
            incr index
        }
        lset demand $best [expr {[lindex $demand $best] + 1}]
    }
    set ok [expr {[llength $corridors] > 0}]
    set text {}
    foreach corridor $corridors used $demand {
        lassign $corridor c0 c1
        set capacity [expr {int(($c1 - $c0) * $vertical_tracks_per_um)}]
        if {$used > $capacity || $c1 - $c0 < $corridor_min} {
            set ok 0
        }
        lappend text [format "%.0f um %d/%d" [expr {$c1 - $c0}] $used $capacity]
    }
    result $ok [format "band of %-40s %4d nets cross, corridors %s" $name $crossing [join $text ", "]]
}

# Signal layers
set top_signal [lindex [split $signal_layers -] end]
result [expr {$top_signal in {Metal1 Metal2 Metal3 Metal4 Metal5}}] "flow routes signals up to $top_signal"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] "no port pin above Metal5 [lrange $high_pins 0 4]"
set high_wires [lsort -unique $high_wires]
result [expr {[llength $high_wires] == 0}] "no signal wire above Metal5 [lrange $high_wires 0 4]"

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"

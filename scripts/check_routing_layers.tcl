# Clock trunk width and signal layers

source flow/config.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {clk_core clk_link spi_sclk}}]
set trunk_clock clk_core
set signal_top Metal5
set trunk_top TopMetal2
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
    return [format %.2f [expr {$value / double($dbu)}]]
}

# Read the cells' timing arcs and the database
read_liberty $cell_lib(slow)
read_liberty $pad_lib(slow)
foreach lib $sram_lib(slow) {
    read_liberty $lib
}
if {![file exists $odb_file]} {
    puts "check: FAIL, $odb_file not found"
    exit 1
}
puts "check: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Routing layers in order from the bottom, and the cut layers of each via
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}

proc allowed_layers {top} {
    global routing_layers
    return [lrange $routing_layers 0 [lsearch -exact $routing_layers $top]]
}

proc via_layers {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set cuts {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                lappend cuts [$layer getName]
            }
        }
        set via_cache($name) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [lsort -unique $cuts]]
    }
    return $via_cache($name)
}

proc min_width {layer} {
    set width [$layer getMinWidth]
    if {$width <= 0} {
        set width [$layer getWidth]
    }
    return $width
}

# Metal of a segment or box as {x0 y0 x1 y1}. A segment reaches half its
# width beyond its end points.
proc item_rect {item} {
    lassign $item kind - width x0 y0 x1 y1
    set half [expr {$kind eq "segment" ? $width / 2 : 0}]
    return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

# Decode a net's wire into segments, vias and patches. A segment is
# {segment layer width x0 y0 x1 y1}, a via {via bottom top cuts x y} and a
# patch {patch layer x0 y0 x1 y1}, in database units.
proc wire_items {net} {
    set items {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $items
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set rule "NULL"
    set point {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set rule "NULL"
            set point {}
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set layer_rule [$decoder getRule]
            set width [$layer_rule getWidth]
            set rule [$layer_rule getNonDefaultRule]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $point]} {
                lappend items [list segment [$layer getName] $width {*}$point $x $y]
            }
            set point [list $x $y]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend items [list via {*}[via_layers $via] {*}$point]

            # The width on the new layer follows the net's rule, as the
            # database's own path iterator takes it
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set width [$layer_rule getWidth]
                }
            }
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            # The Tcl binding of getRect cannot return the patch's offsets,
            # so the patch is placed at the current point. Its layer is
            # what the checks below judge.
            lassign $point x y
            lappend items [list patch [$layer getName] $x $y $x $y]
        } elseif {$opcode ni [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} {
            odb::delete_dbWireDecoder $decoder
            error "net [$net getName]: wire opcode $opcode not understood"
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $items
}

# Special wires of a net as boxes and vias
proc special_items {net} {
    set items {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend items [list via {*}[via_layers $via] [$box xMin] [$box yMin]]
            } else {
                lappend items [list box [[$box getTechLayer] getName] [expr {min([$box getDX], [$box getDY])}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $items
}

# Unate combinational arcs of a master from the Liberty views, as
# input-output pairs. A clock on a mux select, as at the DDR outputs, ends
# the tree there, because that arc is not unate.
proc clock_arcs {master} {
    global arc_cache
    if {![info exists arc_cache($master)]} {
        set cell [get_lib_cells -quiet $master]
        if {$cell eq ""} {
            error "master $master has no Liberty view, so its clock arcs are unknown"
        }
        set pairs {}
        foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
            if {[$arc role] ne "combinational" || [$arc when] ne ""} {
                continue
            }
            set senses {}
            foreach edge [concat {*}[$arc timing_arcs]] {
                lappend senses [expr {[$edge from_edge_name] eq [$edge to_edge_name]}]
            }
            if {[llength [lsort -unique $senses]] == 1} {
                lappend pairs [list [get_full_name [$arc from]] [get_full_name [$arc to]]]
            }
        }
        set arc_cache($master) [lsort -unique $pairs]
    }
    return $arc_cache($master)
}

# Nets that the cells on these nets drive through such an arc, which passes
# a buffer, an inverter, a mux input or a clock gate and stops at a register
proc next_level {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ni {INPUT INOUT}} {
                continue
            }
            set inst [$iterm getInst]
            set arcs [clock_arcs [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                set driven [$output getNet]
                if {[$output getIoType] ni {OUTPUT INOUT} || $driven eq "NULL" || $driven eq $net} {
                    continue
                }
                if {[list [[$iterm getMTerm] getName] [[$output getMTerm] getName]] in $arcs} {
                    lappend found $driven
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Find each clock's pad net and its top two tree levels
set wide_nets {}
set trunk_nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "clock port $port found"
        continue
    }
    set pad_nets [next_level [list [$bterm getNet]]]
    set level1 [next_level $pad_nets]
    set level2 [next_level $level1]
    puts "check: $port: pad net [join [lmap net $pad_nets {$net getName}]], level 1 [join [lmap net $level1 {$net getName}]], level 2 [join [lmap net $level2 {$net getName}]]"
    result [expr {[llength $pad_nets] == 1 && [llength $level1] && [llength $level2]}] \
        "$port has a pad net and two tree levels"
    lappend wide_nets {*}$pad_nets {*}$level1 {*}$level2
    if {$port eq $trunk_clock} {
        lappend trunk_nets {*}$level1 {*}$level2
    }
}
set wide_nets [lsort -unique $wide_nets]
set trunk_names [lmap net $trunk_nets {$net getName}]

# Hold every segment of those nets to twice the minimum width of its layer.
# A narrow segment that lies wholly inside a wide one of the same net is
# covered. Vias and the router's patches only add metal, so they are
# counted, not judged.
foreach net $wide_nets {
    set items [concat [wire_items $net] [special_items $net]]
    set segments {}
    set vias 0
    set patches 0
    foreach item $items {
        switch [lindex $item 0] {
            via {
                incr vias
            }
            patch {
                incr patches
            }
            default {
                lappend segments $item
            }
        }
    }
    if {[llength $segments] == 0} {
        result 0 "[$net getName] has no routed segment, so its width cannot be judged"
        continue
    }
    set wide {}
    set narrow {}
    set narrowest ""
    foreach item $segments {
        lassign $item - layer_name width x0 y0
        set limit [expr {2 * [min_width [$tech findLayer $layer_name]]}]
        if {$narrowest eq "" || $width - $limit < [lindex $narrowest 0]} {
            set narrowest [list [expr {$width - $limit}] $layer_name $width $limit $x0 $y0]
        }
        if {$width < $limit} {
            lappend narrow $item
        } else {
            lappend wide [list $layer_name {*}[item_rect $item]]
        }
    }
    set uncovered {}
    foreach item $narrow {
        lassign [item_rect $item] x0 y0 x1 y1
        set covered 0
        foreach rect $wide {
            lassign $rect layer_name wx0 wy0 wx1 wy1
            if {$layer_name eq [lindex $item 1] && $wx0 <= $x0 && $wy0 <= $y0 && $wx1 >= $x1 && $wy1 >= $y1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $item
        }
    }
    lassign $narrowest - layer_name width limit x0 y0
    result [expr {[llength $uncovered] == 0}] [format "%s: %d segments, %d under twice minimum width of which %d covered, narrowest %s um on %s (limit %s um), %d vias and %d patches not judged" \
        [$net getName] [llength $segments] [llength $narrow] [expr {[llength $narrow] - [llength $uncovered]}] \
        [um $width] $layer_name [um $limit] $vias $patches]
    foreach item [lrange $uncovered 0 4] {
        lassign $item - layer_name width x0 y0 x1 y1
        puts [format "check:   %s um on %s from (%s, %s) to (%s, %s), %s um long" [um $width] $layer_name \
            [um $x0] [um $y0] [um $x1] [um $y1] [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    }
}

# Hold every signal and clock net to Metal1 to Metal5, and the clk_core
# trunk to TopMetal2
set signal_layers_allowed [allowed_layers $signal_top]
set trunk_layers_allowed [allowed_layers $trunk_top]
puts "check: signal layers $signal_layers_allowed, $trunk_clock trunk up to $trunk_top"
set routed 0
set unrouted {}
set high {}
array set trunk_used {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set allowed [expr {$name in $trunk_names ? $trunk_layers_allowed : $signal_layers_allowed}]
    set items [concat [wire_items $net] [special_items $net]]
    if {[llength $items]} {
        incr routed
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted $name
    }
    foreach item $items {
        set kind [lindex $item 0]
        if {$kind eq "via"} {
            lassign $item - bottom top cuts x y
            set layers [list $bottom $top]
        } else {
            set layers [list [lindex $item 1]]
            set x [lindex $item end-3]
            set y [lindex $item end-2]
        }
        foreach layer_name $layers {
            if {$name in $trunk_names} {
                lappend trunk_used($name) $layer_name
            }
            if {$layer_name ni $allowed} {
                lappend high [list $name $kind $layer_name $x $y]
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni $allowed} {
                    lappend high [list $name pin [$layer getName] [$box xMin] [$box yMin]]
                }
            }
        }
    }
}
result [expr {$routed > 0}] "$routed signal and clock nets have wires"
if {[llength $unrouted]} {
    puts "check: note  [llength $unrouted] nets with two or more pins have no wire here, so only their pins are judged: [join [lrange $unrouted 0 4]] ..."
}
foreach name $trunk_names {
    set used [expr {[info exists trunk_used($name)] ? [lsort -unique $trunk_used($name)] : "no layer"}]
    puts "check: $trunk_clock trunk net $name uses $used"
}
set high_nets [lsort -unique [lmap entry $high {lindex $entry 0}]]
result [expr {[llength $high] == 0}] "[llength $high_nets] nets with wires, vias or pins above their layers"
foreach entry [lrange $high 0 9] {
    lassign $entry name kind layer_name x y
    puts "check:   $name: $kind on $layer_name at ([um $x], [um $y])"
}

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"

# Foothill-ATS placement

source flow/config.tcl
source flow/checks.tcl
set out $build_dir/place
file mkdir $out

# Read the grid and time at the slow corner
read_db $build_dir/pdn/$design.odb
read_liberty $cell_lib(slow)
read_liberty $pad_lib(slow)
foreach lib $sram_lib(slow) {
    read_liberty $lib
}
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# Estimate wires on the signal layers at the slow corner
source flow/parasitics.tcl
set capacitance_scale [dict get $corner_capacitance slow]
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal2 Metal3 Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Spread the cells, the zones of the floorplan limiting what enters them
global_placement -density $place_density -timing_driven -routability_driven

# The zones guide global placement only. The legalizer would treat them as
# full blockages and push their own units out, so they are removed now and
# only the keep-out stays.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Move each pattern output mux to the core's east edge level with its own
# pad. Global placement left them in the middle of the die, about 1 mm from
# the pads, where their pad nets differed by up to 1.5 mm and the slow input
# edges stretched the pads' rising delay (run 030: 1.69 ns outside the 2 ns
# window). Moved after global placement, they draw no other cell east; the
# nets into them are buffered by the repair below, and the clock tree stage
# places their select gate amid them. Each mux is found from its port,
# through the pad's core-side input.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height_dbu [expr {round($row_height * $dbu)}]
set site_width_dbu [expr {round($site_width * $dbu)}]
set moved_muxes 0
foreach bterm [$block getBTerms] {
    if {![regexp {^pat_(clk|valid|data\[[0-9]+\])$} [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![[$iterm getInst] isPad]} {
            continue
        }
        set c2p [[$iterm getInst] findITerm c2p]
        set driver [[$c2p getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm S] eq "NULL"} {
            error "the core-side input of the [$bterm getName] pad is not driven by a mux"
        }
        set mux [$driver getInst]
        lassign [$c2p getAvgXY] - pad_x pad_y
        set row [expr {round(double($pad_y - [$core yMin]) / $row_height_dbu)}]
        set y [expr {[$core yMin] + $row * $row_height_dbu}]
        set x [expr {[$core xMax] - [[$mux getMaster] getWidth] - 4 * $site_width_dbu}]
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        incr moved_muxes
        puts [format "place: %s to %.2f %.2f um, level with the %s pad" [$mux getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$bterm getName]]
    }
}
if {$moved_muxes != 18} {
    error "found $moved_muxes pattern output muxes, not 18"
}

# Give every constant input a tie cell beside it, then let each tie cell
# take over the pins of its neighbours within 40 um, up to eight pins (the
# kit's fanout limit). One tie cell for each pin took 22,000 um2, and a
# reach of 20 um left 1,146 tie cells for 3,130 pins.
repair_tie_fanout -separation 5 */[lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 */[lindex $tie_low 0]/[lindex $tie_low 1]
proc share_tie_cells {master_name pin_name max_pins reach_um} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDefUnits])}]
    set bins {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend ties [list $x $y $inst]
        dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" $inst
    }
    set removed {}
    set kept 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ties]] {
        lassign $entry x y keeper
        if {[dict exists $removed $keeper]} {
            continue
        }
        incr kept
        set net [[$keeper findITerm $pin_name] getNet]
        set pins [expr {[llength [$net getITerms]] - 1}]
        set bx [expr {$x / $reach}]
        set by [expr {$y / $reach}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach other [dict get $bins $key] {
                    if {$other eq $keeper || [dict exists $removed $other]} {
                        continue
                    }
                    lassign [$other getLocation] ox oy
                    if {abs($ox - $x) + abs($oy - $y) > $reach} {
                        continue
                    }
                    set other_pin [$other findITerm $pin_name]
                    set other_net [$other_pin getNet]
                    if {$other_net eq "NULL" || [llength [$other_net getBTerms]]} {
                        continue
                    }
                    set loads {}
                    foreach iterm [$other_net getITerms] {
                        if {$iterm ne $other_pin} {
                            lappend loads $iterm
                        }
                    }
                    if {$pins + [llength $loads] > $max_pins} {
                        continue
                    }
                    foreach iterm $loads {
                        $iterm disconnect
                        $iterm connect $net
                    }
                    incr pins [llength $loads]
                    dict set removed $other 1
                    odb::dbInst_destroy $other
                    odb::dbNet_destroy $other_net
                }
            }
        }
    }
    puts "place: $master_name cells cut to $kept, each with at most $max_pins pins within $reach_um um"
}
share_tie_cells {*}$tie_high 8 40.0
share_tie_cells {*}$tie_low 8 40.0

# Repair slew, capacitance and fanout, then legalize. Margin is left to
# the repair after the clock tree, since the buffers that it adds here count
# against the utilization at placement.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report at the slow corner. The link clock is propagated here so that the
# forwarded pat_clk carries its pad latency like the data beside it.
estimate_parasitics -placement
set_propagated_clock [get_clocks {clk_link pat_clk}]
report_design_area
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1] {
        puts [format "place: worst setup slack %-8s %7.3f ns at %s" $name [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/$design.odb
puts "place: wrote $out/$design.odb"

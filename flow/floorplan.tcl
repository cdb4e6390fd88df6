# Foothill-ATS floorplan

source flow/config.tcl
source flow/checks.tcl
set out $build_dir/floorplan
file mkdir $out

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib(slow)
read_liberty $pad_lib(slow)
foreach lib $sram_lib(slow) {
    read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Check that synthesis kept the local stages. Equal flops are merged unless
# each is kept, which would send one BIST stage or one reset release net
# across the die again.
set bist_sources {}
foreach name {u_cache_bank0 u_cache_bank1 u_cache_bank2 u_cache_bank3 u_desc_ram u_hist_ram u_param_lo_ram u_param_hi_ram} {
    set driver [[[[find_sram $name] findITerm A_BIST_EN] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "u_core.$name.*" [[$driver getInst] getName]]} {
        error "the BIST enable of $name does not come from a flop of its own wrapper"
    }
    dict set bist_sources [[$driver getInst] getName] $name
}
set region_stages 0
foreach inst [$block getInsts] {
    if {[string match {u_core.u_core_reset.gen_regions.region_stage*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr region_stages
    }
}
if {$region_stages != 7} {
    error "the core reset has $region_stages regional release flops, not 7"
}
puts "floorplan: [dict size $bist_sources] wrappers drive their own BIST port, 7 core reset regions"

# Swap in scan flops before anything is placed
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Measure the standard cells with their scan flops
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}
puts [format "floorplan: %d standard cells, %.0f um2 with scan flops" $cell_count $cell_area]

# Find the gaps each side needs: a filler on both sides of every supply pad
proc pad_gaps {side} {
    global pad_order supply_pad_masters supply_filler_width
    set supply {}
    foreach name $pad_order($side) {
        set inst [find_instance $name]
        lappend supply [expr {[[$inst getMaster] getName] in $supply_pad_masters}]
    }
    set gaps {}
    set count [llength $supply]
    for {set gap 0} {$gap <= $count} {incr gap} {
        set before [expr {$gap > 0 && [lindex $supply $gap-1]}]
        set after [expr {$gap < $count && [lindex $supply $gap]}]
        lappend gaps [expr {$before || $after ? $supply_filler_width : 0.0}]
    }
    return $gaps
}

# Size the die from the pad ring
set ring_side 0.0
set pad_total 0
foreach side {north east south west} {
    set length [expr {[llength $pad_order($side)] * $pad_width + [tcl::mathop::+ {*}[pad_gaps $side]]}]
    set ring_side [expr {max($ring_side, $length)}]
    incr pad_total [llength $pad_order($side)]
}
set edge [expr {$bond_and_seal + $pad_depth + $core_margin}]
set ring_die [expr {$ring_side + 2 * ($bond_and_seal + $corner_size)}]
puts [format "floorplan: pad ring of %d pads needs a %.1f um die (longest side %.1f um of pads and fillers)" $pad_total $ring_die $ring_side]

# Size the die from utilization
set keepout_area [expr {$keepout_side * $keepout_side}]
set core_need [expr {sqrt(($cell_area + $sram_area_um2) / $utilization_target + $keepout_area)}]
set core_die [expr {$core_need + 2 * $edge}]
puts [format "floorplan: %.0f%% utilization needs a %.1f um core, a %.1f um die" [expr {100 * $utilization_target}] $core_need $core_die]

# Take the outline frozen at RTL freeze. It was the larger need, grown by
# the die grid until the core, once snapped to the rows and sites, met the
# utilization target with the RTL of that time.
set die_side $frozen_die_side
if {$ring_die > $die_side} {
    error [format "the pad ring needs a %.1f um die, over the frozen %.1f um" $ring_die $die_side]
}
set core_x0 [expr {ceil($edge / $site_width) * $site_width}]
set core_y0 [expr {ceil($edge / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_side - $edge) / $site_width) * $site_width}]
set core_y1 [expr {floor(($die_side - $edge) / $row_height) * $row_height}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $sram_area_um2) / ($core_width * $core_height - $keepout_area)}]
puts [format "floorplan: die %.1f x %.1f um, core %.2f x %.2f um at (%.2f, %.2f), utilization %.1f%%" \
    $die_side $die_side $core_width $core_height $core_x0 $core_y0 [expr {100 * $utilization}]]

# Check that the core holds the two SRAM columns with corridors of at least
# the minimum width
set sram_width [expr {double([[[find_sram u_cache_bank0] getMaster] getWidth]) / $dbu}]
set corridor_width [expr {($core_width - 2 * $sram_width) / 2}]
if {$corridor_width < $corridor_min} {
    error [format "the core is %.1f um wide, too narrow for two SRAM columns and two %.0f um corridors" $core_width $corridor_min]
}

# Create rows and tracks
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the pads side by side, spreading the spare length over every gap
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $bond_and_seal
set span_start [expr {$bond_and_seal + $corner_size}]
set span [expr {$die_side - 2 * $span_start}]
foreach side {north east south west} {
    set gaps [pad_gaps $side]
    set pads $pad_order($side)
    set spare [expr {$span - [llength $pads] * $pad_width - [tcl::mathop::+ {*}$gaps]}]
    set share [expr {floor($spare / [llength $gaps])}]
    set position $span_start
    foreach name $pads gap [lrange $gaps 0 end-1] {
        set position [expr {$position + $gap + $share}]
        place_pad -row IO_[string toupper $side] -location $position [[find_instance $name] getName]
        set position [expr {$position + $pad_width}]
    }
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$pad_fillers
}
connect_by_abutment
remove_io_rows

# Put each port on its pad's bond pin, on Metal5
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} {
        error "port [$bterm getName] reaches no pad"
    }
    set box [$pad_pin getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# Plan the SRAM columns: the west column flush with the core's west edge,
# and the spare width split between the middle and east corridors
set middle_corridor [expr {floor(($core_width - 2 * $sram_width) / 2 / $site_width) * $site_width}]
set east_corridor [expr {$core_width - 2 * $sram_width - $middle_corridor}]
set west_x $core_x0
set east_x [expr {$core_x0 + $sram_width + $middle_corridor}]
puts [format "floorplan: corridors %.2f um (middle) and %.2f um (east)" $middle_corridor $east_corridor]

# Stack the west column from the north edge. Each entry is an instance, the
# channel above it, and whether its pins face north.
set west_column [list \
    u_hist_ram 0.0 0 \
    u_cache_bank1 $channel(results) 0 \
    u_cache_bank0 $channel(fill) 1 \
    u_cache_bank3 $back_gap 0 \
    u_cache_bank2 $channel(cache) 1]

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_sram {name x y pins_north} {
    global macro_box sram_width dbu
    set inst [find_sram $name]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set orientation [expr {$pins_north ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    dict set macro_box $name [list $x $y [expr {$x + $sram_width}] [expr {$y + $height}]]
}

set macro_box {}
set top $core_y1
foreach {name gap_above pins_north} $west_column {
    set height [expr {double([[[find_sram $name] getMaster] getHeight]) / $dbu}]
    set y [snap_down [expr {$top - $gap_above - $height}] $core_y0 $row_height]
    place_sram $name $west_x $y $pins_north
    set top $y
}

# Stagger the east column against the west one. Where both columns block
# Metal1 to Metal4 at one height, every north-south net there must squeeze
# through the two corridors, so each east macro below the north edge stands
# level with a west channel and leaves that channel's width free for routing.
# The parametric SRAMs face each other across the summarizer channel, level
# with the result-counter channel, and the descriptor SRAM stands on the
# floor of the cache channel, facing down to the stream engine. Standing on
# the floor leaves the channel's east mouth above it about 60 um tall for the
# cache read data, where a centred SRAM left 32 um and overflowed.
set plo_height [expr {double([[[find_sram u_param_lo_ram] getMaster] getHeight]) / $dbu}]
set phi_height [expr {double([[[find_sram u_param_hi_ram] getMaster] getHeight]) / $dbu}]
set plo_y [snap_down [expr {$core_y1 - $plo_height}] $core_y0 $row_height]
place_sram u_param_lo_ram $east_x $plo_y 0
place_sram u_param_hi_ram $east_x [snap_down [expr {$plo_y - $channel(param) - $phi_height}] $core_y0 $row_height] 1
set cache_low [lindex [dict get $macro_box u_cache_bank2] 3]
set cache_high [lindex [dict get $macro_box u_cache_bank3] 1]
set desc_y [expr {$core_y0 + ceil(($cache_low - $core_y0) / $row_height - 1e-6) * $row_height}]
place_sram u_desc_ram $east_x $desc_y 0

# Fix the macros where the plan puts them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep the sensor's square free of cells, macros, wires and supply metal
set keepout [list [expr {$core_x1 - $keepout_side}] $core_y0 $core_x1 [expr {$core_y0 + $keepout_side}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1
    }
}
puts [format "floorplan: keep-out %.1f %.1f %.1f %.1f blocked on every layer" {*}$keepout]

# Remove rows under the macros and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        if {[$box xMin] < $kx0} {
            set site_dbu [[$row getSite] getWidth]
            set sites [expr {($kx0 - [$box xMin]) / $site_dbu}]
            set origin [$row getOrigin]
            odb::dbRow_create $block [$row getName]_west [$row getSite] {*}$origin [$row getOrient] HORIZONTAL $sites $site_dbu
        }
        odb::dbRow_destroy $row
    }
}

# Check the macros against the plan, the core, each other and the keep-out.
# place_macro may shift a macro by less than a track to align its pins.
foreach name [dict keys $macro_box] {
    set box [[find_sram $name] getBBox]
    set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    lassign [dict get $macro_box $name] x0 y0
    if {abs([lindex $placed 0] - $x0) > 1.0 || abs([lindex $placed 1] - $y0) > 1.0} {
        error "$name landed at $placed, not at $x0 $y0"
    }
    dict set macro_box $name $placed
}
set names [dict keys $macro_box]
foreach name $names {
    lassign [dict get $macro_box $name] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        error "$name lies outside the core"
    }
    if {$x1 > [lindex $keepout 0] && $y0 < [lindex $keepout 3]} {
        error "$name enters the keep-out"
    }
    foreach other $names {
        if {$other eq $name} {
            continue
        }
        lassign [dict get $macro_box $other] ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + $macro_halo && $ox0 < $x1 + $macro_halo && $y0 < $oy1 + $macro_halo && $oy0 < $y1 + $macro_halo} {
            error "$name is closer than the halo to $other"
        }
    }
    puts [format "floorplan: %-15s %-2s at %8.2f %8.2f" $name [[find_sram $name] getOrient] $x0 $y0]
}
set south_band [expr {[lindex [dict get $macro_box u_cache_bank2] 1] - $core_y0}]
puts [format "floorplan: south band %.1f um" $south_band]

# Size each band's corridors: the free widths beside the macros that share
# its height, at the vertical tracks that global routing leaves
foreach name [lsort [dict keys $macro_box]] {
    lassign [dict get $macro_box $name] x0 band0 x1 band1
    if {$core_y1 - $band1 < $macro_halo} {
        puts [format "floorplan: band of %-15s at the north edge, nothing crosses it" $name]
        continue
    }
    set blocked {}
    foreach other [dict values $macro_box] {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 > $band0 && $oy0 < $band1} {
            lappend blocked [list $ox0 $ox1]
        }
    }
    set widths {}
    set edge $core_x0
    foreach span [lsort -real -index 0 $blocked] {
        if {[lindex $span 0] - $edge > $macro_halo} {
            lappend widths [expr {[lindex $span 0] - $edge}]
        }
        set edge [expr {max($edge, [lindex $span 1])}]
    }
    if {$core_x1 - $edge > $macro_halo} {
        lappend widths [expr {$core_x1 - $edge}]
    }
    set capacity [expr {int([tcl::mathop::+ 0 {*}$widths] * $vertical_tracks_per_um)}]
    puts [format "floorplan: band of %-15s corridors %s um hold %d crossings" $name \
        [join [lmap width $widths {format %.0f $width}] " and "] $capacity]
    if {$capacity < $band_crossings} {
        error [format "the band of %s holds %d crossings, fewer than the %d planned" $name $capacity $band_crossings]
    }
}

# Block the gap between the back-to-back banks 3 and 0 for placement. Cells
# there can leave it only at its two ends, so their nets pile up at the west
# edge beside the fill pads.
lassign [dict get $macro_box u_cache_bank3] gap_x0 - gap_x1 gap_y0
lassign [dict get $macro_box u_cache_bank0] - gap_y1 - -
lassign [lmap value [list $gap_x0 $gap_y0 $gap_x1 $gap_y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
puts [format "floorplan: gap between u_cache_bank3 and u_cache_bank0 (%.1f um) blocked for placement" \
    [expr {$gap_y1 - $gap_y0}]]

# Keep the channel mouths light, so that the nets that turn there between
# a channel and a corridor or the core margin find tracks. The middle
# corridor is also kept light below the corner of bank 1, where it meets
# the result-counter channel across from u_param_hi_ram, and from the top
# of bank 3 down to the foot of u_desc_ram, where the read data of the
# upper banks pass the cache channel's mouth on their way to the stream
# engine (runs/065).
lassign [dict get $macro_box u_cache_bank1] - mouth_fill_y1 - corner_y0
lassign [dict get $macro_box u_cache_bank0] - - mouth_x mouth_fill_y0
lassign [dict get $macro_box u_cache_bank3] - mouth_cache_y1 - bank3_top
lassign [dict get $macro_box u_cache_bank2] - - - mouth_cache_y0
lassign [dict get $macro_box u_param_hi_ram] corner_x1 - - -
lassign [dict get $macro_box u_desc_ram] - desc_bottom - desc_top
set mouths [list \
    "fill channel, east" [list [expr {$mouth_x - $mouth_depth}] $mouth_fill_y0 [expr {$mouth_x + $mouth_reach}] $mouth_fill_y1] \
    "cache channel, east" [list [expr {$mouth_x - $mouth_depth}] $mouth_cache_y0 [expr {$mouth_x + $mouth_reach}] $mouth_cache_y1] \
    "fill channel, west" [list $core_x0 $mouth_fill_y0 [expr {$core_x0 + $mouth_depth}] $mouth_fill_y1] \
    "cache channel, west" [list $core_x0 $mouth_cache_y0 [expr {$core_x0 + $mouth_depth}] $mouth_cache_y1] \
    "middle corridor" [list $mouth_x [expr {$corner_y0 - $mouth_depth}] $corner_x1 $corner_y0] \
    "corridor over desc" [list $mouth_x $desc_top $corner_x1 $mouth_cache_y1] \
    "corridor beside desc" [list $mouth_x $desc_bottom $corner_x1 $desc_top] \
    "corridor beside bank 3" [list $mouth_x $mouth_cache_y1 $corner_x1 $bank3_top]]
foreach {mouth box} $mouths {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $mouth_density
    puts [format "floorplan: %-19s %7.1f %7.1f %7.1f %7.1f kept at %d%%" $mouth {*}$box $mouth_density]
}

# Reserve the zones of the units at the plan's edges: the result counters
# under u_hist_ram, the summarizer by the parametric SRAMs, the stream engine
# under the descriptor SRAM, the fill FIFO at the west end of the fill
# channel and the SPI, registers, BIST and clock roots in the south. Each
# zone is a partial placement blockage that admits its own units' cells and
# a margin, so that the rule engine, the tag table, the fill controller and
# the bank registers fill the middle and the west channels instead.
lassign [dict get $macro_box u_cache_bank1] - bank1_y0 west_x1 bank1_y1
lassign [dict get $macro_box u_cache_bank0] - bank0_y0 - bank0_y1
lassign [dict get $macro_box u_cache_bank3] - bank3_y0 - bank3_y1
lassign [dict get $macro_box u_cache_bank2] - bank2_y0 - bank2_y1
lassign [dict get $macro_box u_hist_ram] - hist_y0 - -
lassign [dict get $macro_box u_param_lo_ram] - plo_y0 - -
lassign [dict get $macro_box u_param_hi_ram] - phi_y0 - phi_y1
lassign [dict get $macro_box u_desc_ram] - desc_y0 - desc_y1
set keepout_y1 [lindex $keepout 3]
# The fill FIFO takes the west end of the fill channel, by its pads. Split
# over both channels, its own nets would have to pass the 400 um of banks 0
# and 3 at the west edge, where only the core margin is free.
set fill_end [expr {$core_x0 + 400.0}]
set unit_zones [list \
    results [list [list $core_x0 $bank1_y1 $east_x $hist_y0]] \
        {u_results u_link_rx.u_fail_fifo u_hist_ram} \
    summarizer [list [list $east_x $phi_y1 $core_x1 $plo_y0]] \
        {u_param u_link_rx.u_meas_fifo u_param_lo_ram u_param_hi_ram} \
    stream [list [list $west_x1 $keepout_y1 $core_x1 $desc_y0]] \
        {u_stream u_sequencer u_pat_tx u_desc_ram} \
    fill [list [list [expr {$core_x0 + $mouth_depth}] $bank0_y1 $fill_end $bank1_y0]] \
        {u_link_rx.u_fill_fifo} \
    south [list [list $core_x0 $core_y0 [lindex $keepout 0] [expr {min($keepout_y1, $bank2_y0)}]]] \
        {u_regs u_spi u_mbist u_link_tx u_link_clock_mux u_spi_clock_mux u_core_reset u_link_reset \
         u_link_reset_core u_spi_reset_core u_core_reset_link u_hnd_start_sync}]
set zone_margin 10.0

# Measure the standard cells of each unit by name, in dbu squared
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set parts [split [$inst getName] .]
    if {![$master isCore] || [lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    dict incr unit_area [lindex $parts 1] $area
    dict incr unit_area [lindex $parts 1].[lindex $parts 2] $area
}

# Block each zone down to its units' share plus the margin
foreach {zone boxes units} $unit_zones {
    set cell_area 0.0
    foreach unit $units {
        if {![dict exists $unit_area $unit]} {
            error "unit $unit of zone $zone has no cells"
        }
        set cell_area [expr {$cell_area + [dict get $unit_area $unit] / double($dbu) / $dbu}]
    }
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set density [expr {min(100.0, ceil(100.0 * $cell_area / $area + $zone_margin))}]
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity $density
    }
    puts [format "floorplan: zone %-10s %7.0f um2 of cells in %8.0f um2, density at most %.0f%%" \
        $zone $cell_area $area $density]
}

write_db $out/$design.odb
puts "floorplan: wrote $out/$design.odb"

# Foothill-ATS power grid

source flow/config.tcl
source flow/checks.tcl
set out $build_dir/pdn
file mkdir $out

# Read the floorplan
read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Move the pad ring's supply pins onto the chip's supply nets. Abutment
# joined them on nets of their own (IO_CORNER_*.vdd_RING and the like),
# which global_connect leaves alone, so the ring would not be VDD, VSS,
# IOVDD and IOVSS in the layout.
set ring_supplies {vdd VDD vss VSS iovdd IOVDD iovss IOVSS}
set moved_pins 0
foreach net [$block getNets] {
    if {![string match *_RING [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $ring_supplies $pin]} {
            error "pad ring net [$net getName] holds [[$iterm getInst] getName]/$pin, which is no supply pin"
        }
        set supply [$block findNet [dict get $ring_supplies $pin]]
        if {$supply eq "NULL"} {
            set supply [odb::dbNet_create $block [dict get $ring_supplies $pin]]
            $supply setSpecial
            $supply setSigType [expr {[string match *dd $pin] ? "POWER" : "GROUND"}]
        }
        $iterm disconnect
        $iterm connect $supply
        incr moved_pins
    }
    odb::dbNet_destroy $net
}
puts "pdn: $moved_pins pad ring pins moved onto VDD, VSS, IOVDD and IOVSS"
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring, straps and rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
# The rails stop at the core's edge and take their supply from the
# TopMetal1 straps. Rails run out to the ring would put a via stack under
# the ring on every row, and those stacks block every vertical track of the
# core margin, where the fill pads' nets run north to the fill channel.
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -spacing [expr {$strap_tm1_pitch / 2 - $strap_tm1_width}] -offset $strap_tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
    -spacing [expr {$strap_tm2_pitch / 2 - $strap_tm2_width}] -offset $strap_tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Strap each SRAM's Metal4 supply pins with Metal5, tied up to TopMetal1.
# The offset puts a VDD strap over the periphery's VDD! pins in either
# orientation as well as over VDDARRAY!.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing $sram_strap_spacing -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Draw the grid
pdngen

# Join each core supply pad to its ring line. pdngen finds no pin of these
# pads that faces the core, because their supply bars lie inside the cell,
# so the connections are drawn here.
source flow/pad_straps.tcl

# Stop on an open supply
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/$design.odb
puts "pdn: wrote $out/$design.odb"

# Foothill-ATS flow settings

set design ats_chip
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ats_chip"}]

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
}

# Liberty at the slow corner
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib(slow) $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_lib(slow) {}
foreach master $sram_masters {
    lappend sram_lib(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Synthesis
set clock_period_ps 8474
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set clock_gate_cell sg13g2_slgcp_1
set test_enable_net core_scan_en
# The pads are no buffers, and the kit's own clock gate is used only through
# the wrappers and the gating pass.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Floorplan: pad ring
set site CoreSite
set row_height 3.78
set site_width 0.48
set pad_width 80.0
set pad_depth 180.0
set corner_size 180.0
set bond_and_seal 140.0
set supply_filler_width 10.0
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pad order on each side, west to east and south to north. Supply pads sit
# in the upper half of the east side and the west half of the south side,
# away from the keep-out. The west supply pair faces the back-to-back banks
# 3 and 0, where no signal can enter the core, so that fill data pads face
# the fill channel.
set pad_order(north) {
    u_pad_vdd0 u_pad_vss0
    u_pad_fail_valid gen_pad_fail_site[0].u_pad gen_pad_fail_site[1].u_pad gen_pad_fail_site[2].u_pad gen_pad_fail_site[3].u_pad
    u_pad_iovdd0 u_pad_iovss0
    u_pad_meas_valid u_pad_meas_first
    gen_pad_meas_data[0].u_pad gen_pad_meas_data[1].u_pad gen_pad_meas_data[2].u_pad gen_pad_meas_data[3].u_pad
    gen_pad_meas_data[4].u_pad gen_pad_meas_data[5].u_pad gen_pad_meas_data[6].u_pad gen_pad_meas_data[7].u_pad
    u_pad_vdd1 u_pad_vss1
}
set pad_order(east) {
    gen_pad_pat_data[0].u_pad gen_pad_pat_data[1].u_pad gen_pad_pat_data[2].u_pad gen_pad_pat_data[3].u_pad
    gen_pad_pat_data[4].u_pad gen_pad_pat_data[5].u_pad gen_pad_pat_data[6].u_pad gen_pad_pat_data[7].u_pad
    u_pad_pat_valid u_pad_pat_clk
    gen_pad_pat_data[8].u_pad gen_pad_pat_data[9].u_pad
    u_pad_vdd2 u_pad_vss2
    gen_pad_pat_data[10].u_pad gen_pad_pat_data[11].u_pad gen_pad_pat_data[12].u_pad
    u_pad_iovdd1 u_pad_iovss1
    gen_pad_pat_data[13].u_pad gen_pad_pat_data[14].u_pad gen_pad_pat_data[15].u_pad
}
set pad_order(south) {
    u_pad_test_mode u_pad_scan_en u_pad_bist_mode
    u_pad_vdd3 u_pad_vss3
    u_pad_rst_core_n u_pad_rst_link_n
    u_pad_iovdd2 u_pad_iovss2
    u_pad_clk_link u_pad_clk_core u_pad_rst_spi_n
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
    u_pad_hnd_start u_pad_hnd_done
    gen_pad_hnd_pass[0].u_pad gen_pad_hnd_pass[1].u_pad gen_pad_hnd_pass[2].u_pad gen_pad_hnd_pass[3].u_pad
}
set pad_order(west) {
    u_pad_iovdd3 u_pad_iovss3
    u_pad_fill_req u_pad_fill_valid
    gen_pad_fill_data[0].u_pad gen_pad_fill_data[1].u_pad gen_pad_fill_data[2].u_pad gen_pad_fill_data[3].u_pad
    gen_pad_fill_data[4].u_pad
    u_pad_vdd4 u_pad_vss4
    gen_pad_fill_data[5].u_pad gen_pad_fill_data[6].u_pad gen_pad_fill_data[7].u_pad
    gen_pad_fill_data[8].u_pad gen_pad_fill_data[9].u_pad gen_pad_fill_data[10].u_pad gen_pad_fill_data[11].u_pad
    gen_pad_fill_data[12].u_pad gen_pad_fill_data[13].u_pad gen_pad_fill_data[14].u_pad gen_pad_fill_data[15].u_pad
}
set supply_pad_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}

# Floorplan: core
set utilization_target 0.53
set sram_area_um2 973132.0
set keepout_side 250.0
# Space from the pad ring's inner edge to the core, for the core ring
set core_margin 60.0
set die_grid 10.0
# The outline frozen at RTL freeze, which the specification's limits hold.
# Later RTL changes keep it, and the floorplan prints the utilization that
# results.
set frozen_die_side 2540.0

# Floorplan: SRAM bands, heights of the logic channels in um. The
# result-counter channel is tall enough that bank 1 stands below
# u_param_hi_ram, so that no band is blocked in both columns.
set macro_halo 5.0
set channel(results) 330.0
set channel(fill) 180.0
set channel(cache) 180.0
set channel(param) 150.0
set back_gap 20.0
set corridor_min 60.0

# Soft blockages at the mouths of the fill and cache channels and in the
# middle corridor beside bank 1 and above u_desc_ram: depth into the channel
# and into the corridor in um, and the density that placement may reach
# there. At 30% the crossing above u_desc_ram overflowed by 26 after the
# changes of run 029, and 15% left one.
set mouth_depth 40.0
set mouth_reach 20.0
set mouth_density 15

# Global-route derating of each signal layer, after the kit's notes for
# IHP at this size, with the horizontal layers eased by 0.05 (Metal3 0.45,
# Metal5 0.10). At 0.5 and 0.15 the east mouth of the cache channel, where
# it meets the middle corridor, overflowed by 14 once the pattern muxes'
# data nets crossed it to the east pads (run 033). A corridor's crossings
# can use the vertical layers (Metal2 and Metal4) at 0.48 um pitch, each
# less its derating, so 2.5 tracks an um of corridor.
set layer_adjustment {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.10}
set vertical_layers {Metal2 Metal4}
set vertical_pitch 0.48
set vertical_tracks_per_um 0.0
foreach layer $vertical_layers {
    set vertical_tracks_per_um [expr {$vertical_tracks_per_um + (1.0 - [dict get $layer_adjustment $layer]) / $vertical_pitch}]
}

# Nets that cross the busiest SRAM band on the placed design, rounded up.
# The floorplan stops if a band's corridors hold fewer.
set band_crossings 850

# Power grid, widths from electromigration at 1.25 times peak power
set ring_width 20.0
set ring_spacing 6.0
set ring_offset 8.0
set strap_tm1_width 6.0
set strap_tm1_pitch 100.0
set strap_tm1_offset 25.0
set strap_tm2_width 4.8
set strap_tm2_pitch 100.0
set strap_tm2_offset 25.0
set rail_width 0.44
set sram_strap_width 4.0
set sram_strap_pitch 40.0
set sram_strap_offset 10.0
set sram_strap_spacing 6.0

# Core supply pads: depth of each net's bar from the pad's outer edge (kit
# pad LEF), and the straps that join the bars to the ring
set pad_bar(VDD) {141.5 156.5}
set pad_bar(VSS) {160.0 178.0}
set pad_pin_inset 7.5
set pad_strap_width 30.0
set pad_strap_min_width 12.0

# Placement
set place_density 0.60
set signal_layers Metal2-Metal5

# Global route. A placement that routes clears its overflow well inside
# this; one that needs all of them needs a floorplan change (runs/064).
set groute_iterations 100

# Layer resistance (kohm/um) and capacitance (pF/um) for estimates, fitted
# by least squares to the kit's OpenRCX extraction of run 028's routed
# layout (nominal SPEF). Fitted on 15,421 signal nets of 20 um or more, the
# values give the total capacitance of 3,887 held-aside nets 1.3% low (17%
# rms on one net) and their resistance 0.2% low (0.4% rms). The top-metal
# values rest on the two clock trunk nets alone. Capacitance is nominal.
# Placement, clock tree and global route scale it for their corner as
# sign-off does. Via resistance is the technology LEF's.
set layer_rc {
    Metal1 7.17E-04 2.17E-04
    Metal2 4.45E-04 1.61E-04
    Metal3 4.44E-04 1.67E-04
    Metal4 4.39E-04 1.79E-04
    Metal5 4.41E-04 1.73E-04
    TopMetal1 1.2E-05 1.21E-04
    TopMetal2 6.8E-06 7.4E-05
}
set via_resistance {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}

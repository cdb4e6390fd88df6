# SDF from the final layout

set corner $::env(SDF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set pad_corner slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set pad_corner fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "sdf: FAIL, unknown corner $corner"
        exit 1
    }
}

# Read the corner's Liberty and the layout
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(SDF_ODB)

# Read the sign-off parasitics with the SPEF's own divider
set spef $::env(SDF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Write delays with a slash as divider. The netlist is flat, and Icarus
# splits a path at every dot, even an escaped one inside an instance name.
write_sdf -divider / -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
puts "sdf: wrote $::env(SDF_OUT) at the $corner corner ($cell_corner)"

include = "signoff/ats_chip.limits.toml"
design = "design.json"

[files]
synth = "build/ats_chip/synth/ats_chip.v"
odb = "build/ats_chip/final/ats_chip.odb"
gds = "build/ats_chip/final/ats_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pad views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Output pads drive the board's 10 pF, above their Liberty limit of 2.1 to
# 2.6 pF but inside their tables
[[timing.macro_pin]]
name = [
    "u_pad_pat_clk/pad",
    "u_pad_pat_valid/pad",
    "gen_pad_pat_data[0].u_pad/pad",
    "gen_pad_pat_data[1].u_pad/pad",
    "gen_pad_pat_data[2].u_pad/pad",
    "gen_pad_pat_data[3].u_pad/pad",
    "gen_pad_pat_data[4].u_pad/pad",
    "gen_pad_pat_data[5].u_pad/pad",
    "gen_pad_pat_data[6].u_pad/pad",
    "gen_pad_pat_data[7].u_pad/pad",
    "gen_pad_pat_data[8].u_pad/pad",
    "gen_pad_pat_data[9].u_pad/pad",
    "gen_pad_pat_data[10].u_pad/pad",
    "gen_pad_pat_data[11].u_pad/pad",
    "gen_pad_pat_data[12].u_pad/pad",
    "gen_pad_pat_data[13].u_pad/pad",
    "gen_pad_pat_data[14].u_pad/pad",
    "gen_pad_pat_data[15].u_pad/pad",
    "u_pad_fill_req/pad",
    "u_pad_hnd_done/pad",
    "gen_pad_hnd_pass[0].u_pad/pad",
    "gen_pad_hnd_pass[1].u_pad/pad",
    "gen_pad_hnd_pass[2].u_pad/pad",
    "gen_pad_hnd_pass[3].u_pad/pad",
    "u_pad_spi_miso/pad",
]
reason = "the board load of 10 pF that the specification gives for every output lies above the pad's max_capacitance and within its delay tables, which reach 10 to 30 pF"

# Scan chains are stitched after placement. With scan_en low every scan flop
# takes its functional input and the scan output selects pass the vector.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan stage joins the four chains from fill_data[3:0] to the A1 inputs of the scan output selects of pat_data[3:0], which the RTL ties low"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain has a lockup latch where it passes from one clock tree to another, open while the launching clock is low, so that clock skew between the trees cannot break shift hold"

include = "signoff/ats_chip.limits.toml"
design = "design.json"

# The final stage by default; an earlier database can be judged with
# -D stage=cts while the flow runs
[vars]
stage = "final"

[files]
synth = "build/ats_chip/synth/ats_chip.v"
odb = "build/ats_chip/$stage/ats_chip.odb"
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

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# Clock-domain crossings, as the specification's Clocks and Resets sections
# give them. Register names are those of the synthesized netlist.
[[crossing]]
scheme = "synchroniser"
from = ["hnd_start"]
to = ["u_core.u_hnd_start_sync.stage1_sg13g2_dfrbpq_1_Q"]
reason = "the handler's start is asynchronous and enters the core through a two-flop synchronizer, whose output is edge-detected"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_link_rx.u_fail_fifo.rd_gray[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_fail_fifo.rd_bin[3]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_fail_fifo.u_wr_gray_sync.async_in[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_meas_fifo.rd_gray[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_meas_fifo.rd_bin[3]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_meas_fifo.u_wr_gray_sync.async_in[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_fill_fifo.rd_gray[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_fill_fifo.rd_bin[4]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_fill_fifo.u_wr_gray_sync.async_in[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_tx.u_freq_fifo.rd_gray[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_tx.u_freq_fifo.rd_bin[2]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_tx.u_freq_fifo.u_wr_gray_sync.async_in[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_pat_tx.u_pat_fifo.rd_gray[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_pat_tx.u_pat_fifo.rd_bin[4]_sg13g2_dfrbpq_1_Q",
    "u_core.u_pat_tx.u_pat_fifo.u_wr_gray_sync.async_in[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_tx.u_result_xfer.request_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_tx.u_result_xfer.acknowledge_sg13g2_dfrbpq_1_Q",
    "u_core.spi_req_toggle_sg13g2_dfrbpq_1_Q",
]
reason = "Gray-coded FIFO pointers, whose top bit is the binary pointer's, and the request and acknowledge toggles of the result and SPI handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = [
    "u_core.u_link_rx.u_fail_fifo.gen_entry[*].word[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_meas_fifo.gen_entry[*].word[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_rx.u_fill_fifo.gen_entry[*].word[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_link_tx.u_freq_fifo.gen_entry[*].word[*]_sg13g2_dfrbpq_1_Q",
    "u_core.u_pat_tx.u_pat_fifo.gen_entry[*].word[*]_sg13g2_dfrbpq_1_Q",
]
reason = "FIFO words are read only below the synchronized write pointer, and a word is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_tx.u_result_xfer.held_word[*]_sg13g2_dfrbpq_1_Q"]
reason = "held data: the sender holds the word from its request toggle until the synchronized acknowledge, and the receiver takes it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = [
    "u_core.spi_req_addr[*]_sg13g2_dfrbpq_1_Q",
    "u_core.spi_req_wdata[*]_sg13g2_dfrbpq_1_Q",
    "u_core.spi_req_write_sg13g2_dfrbpq_1_Q",
]
reason = "held SPI request: loaded only on the SPI edge that changes the request toggle and held until the next frame's request, at least 16 SPI periods later. These flops have no reset, so an SPI reset never changes them. The core loads them only on a change of the synchronized toggle, within a few core cycles of the request, and not while spi_rst_sync_data shows the SPI reset"

[[crossing]]
scheme = "other"
from = ["u_core.spi_rdata[*]_sg13g2_dfrbpq_1_Q"]
to = ["u_core.u_spi.shift_reg[*]_sg13g2_dfrbpq_1_Q"]
reason = "read data: the SPI half loads it on the 24th rising edge of the frame, eight SPI periods (400 ns) after the read request. The core writes it at most 19 core edges after the first edge that samples the request toggle (a parametric read waits for at most two measurement updates, and a descriptor read that has waited eight cycles goes ahead of every SRAM user but a burst start), which is at most 186 ns after the request with the toggle and data paths held to one core period each, and holds it until the next request. The SPI clock stops between frames, so no synchronizer can serve on the SPI side"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func", "bist"]
reason = "release: each reset clears its flops asynchronously and is released through a two-flop reset synchronizer in each domain that it clears, the core reset with a third stage for each region. Logic that reads a synchronizer output as data either is cleared by the same reset or reads a copy in one more flop on its own clock (link_rst_core_sync_data for the sequencer and the fill controller), so no data input sees the assertion but through a register of the using clock. make check-reset-data holds the synthesized netlist to this"

[[crossing]]
scheme = "reset"
from = ["rst_spi_n"]
to = ["u_core.u_spi_reset_core.stage1_sg13g2_dfrbpq_1_Q", "u_core.u_spi_reset_core.stage2_sg13g2_dfrbpq_1_Q"]
modes = ["func", "bist"]
reason = "release: the SPI reset enters the core through a two-flop reset synchronizer, which clears no flop. Its output is read only by the copy spi_rst_sync_data, one more flop on clk_core, which blocks the take of an SPI request, so the assertion reaches the take only through a register of the core clock"

[[crossing]]
scheme = "other"
from = ["rst_spi_n"]
modes = ["func", "bist"]
reason = "the SPI clock stops between frames and idles low, so rst_spi_n clears the SPI frame state and the request toggle with no synchronizer. No SPI edge may come while rst_spi_n or spi_cs_n is active, so the release meets no clock edge. The held request has no reset and does not change. The toggle's fall crosses to the core as a request toggle would, and the core does not take it because spi_rst_sync_data is low by the edge at which it leaves the synchronizer"

# The three VSS pads on the north and south sides leave on TopMetal1, where
# the grid has no pin, so each of the five VSS pads is named as a feed point
# on its strap at the pad's inner edge. Power is averaged over the
# workload's peak window, which the bench prints.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VSS = [
    ["TopMetal1", 482.83, 2230.0],
    ["TopMetal1", 2129.83, 2230.0],
    ["TopMetal2", 2230.0, 1479.34],
    ["TopMetal1", 714.83, 310.0],
    ["TopMetal2", 310.0, 1229.94],
]

# Foothill-ATS chip: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 31,000 standard cells, since synthesis settings
# alone move the count by half. The planned size is set by RULE_SLOTS.
cells = 62000

# Setup at the slow corner, hold at the fast corner too
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Static drop must stay under 2% at 1.25 times peak power. The workload run is
# the peak, and static drop scales with current, so 1.6% at the workload.
[limits]
ir_drop_pct = 1.6

# Crossings and asynchronous inputs are bound to one core period
[timing]
max_delay_ns = 8.474

# Core clock, 118 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# Scan shift at 20 MHz on the core clock pin
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan capture at 20 MHz on the core clock pin, where every clock tree runs
# from clk_core; binds a mode named capture wherever one is timed
[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]
optional = true

# Link clock from the tester's system clock, 50 MHz
[[timing.clock]]
name = ["clk_link"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Forwarded pattern clock
[[timing.clock]]
name = ["pat_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SPI clock, 20 MHz
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Pattern out: DDR, data within 2 ns of each forwarded clock edge
[[timing.port]]
name = ["pat_data*", "pat_valid"]
modes = ["func", "bist"]
output_ns = [2.0, -2.0]
against = "pin"
both_edges = true

# System-synchronous inputs on the link clock: 10 ns input delay, 2 ns hold
[[timing.port]]
name = ["fail_*", "meas_*", "fill_valid", "fill_data*"]
modes = ["func", "bist"]
input_ns = [2.0, 10.0]

# Other link outputs: 12 ns clock-to-out in a 20 ns period
[[timing.port]]
name = ["fill_req", "hnd_done", "hnd_pass*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]

# SPI inputs: 20 ns
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

# SPI output: 25 ns
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# Scan shift keeps the tester's I/O timing: 10 ns in, 2 ns hold, 12 ns clock-to-out of 50 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 38.0]

# Scan capture keeps the same tester I/O timing
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 38.0]
optional = true

# Board: tester drivers, 10 pF on every output
[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000.0

# Filled chip
[decks]
density = true

# Pattern throughput: one 32-bit vector per link cycle in the workload
[[goal]]
figure = "bench_vectors_per_link_cycle"
min = 1.0

# Re-targeting: at most 11 core cycles, worst over every run
[[goal]]
figure = "bench_max_retarget_cycles"
max = 11

# Outline at RTL freeze: a square die of 2,540 um, the larger of the pad
# ring's need and 53% core utilization
[[goal]]
figure = "die_area_um2"
max = 6451600.0

# Foothill-ATS scan clock and tester pins

# Resets held inactive
# The tester keeps the three reset pins high for the whole of shift mode,
# through shift and capture cycles alike (specification, Modes). Through the
# test-mode bypass they reach every flop's reset pin directly, so they are
# constants here rather than inputs bound to a core period.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_spi_n}]

# Scan clock. The link and SPI roots select it through their test clock muxes.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/common.sdc

# Tester pins on the scan clock: 10 ns in, 2 ns hold, 12 ns clock-to-out
set scan_clock [list -clock clk_core]
set tester_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core rst_core_n rst_link_n rst_spi_n hnd_start}} {
        lappend tester_inputs $port
    }
}
set_input_delay {*}$scan_clock -max 10.0 $tester_inputs
set_input_delay {*}$scan_clock -min 2.0 $tester_inputs
set_output_delay {*}$scan_clock -max 38.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]

# Foothill-ATS scan capture mode

# Capture cycles run with test_mode high, scan_en low and the BIST off.
# Every tree then runs from clk_core, so the functional paths between the
# link, SPI and core trees are timed on one clock, hold included.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/scan.sdc

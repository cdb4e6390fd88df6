# Foothill-ATS scan shift mode

# Shift is entered with test_mode and scan_en high and the BIST off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/scan.sdc

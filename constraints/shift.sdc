# Scan shift mode at 25 MHz on both clocks
set core_period 40.0
set pix_period 40.0
set scan_budget 10.0
set mode_case {test_mode 1 scan_en 1 mbist_en 0}
source constraints/common.tcl

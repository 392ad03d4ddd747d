# Memory BIST mode
set core_period 7.692
set pix_period 10.0
set scan_budget 2.0
set mode_case {test_mode 0 scan_en 0 mbist_en 1}
source constraints/common.tcl

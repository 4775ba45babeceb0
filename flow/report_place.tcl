source flow/common.tcl
source flow/cell_classes.tcl
source flow/report_paths.tcl
load_stage 6_place
estimate_parasitics -placement

report_path_depth clk_core 20
report_path_depth clk_fe 5
report_cell_classes placed
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -path_group clk_core -group_path_count 3 -fields {fanout cap slew} -digits 3

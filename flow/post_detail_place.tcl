write_def $::env(RESULTS_DIR)/3_5_place_dp.def

source $::env(FLOW_DIR)/checks.tcl
check_constrained
check_macros 40

# Timing at placement
source $::env(FLOW_DIR)/report_place.tcl
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_path_table $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/3_place_worst.rpt

# Netlist of the placed design, the last of this flow
write_verilog $::env(RESULTS_DIR)/3_place.v

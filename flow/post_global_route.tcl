# Hold and setup in every mode
source $::env(FLOW_DIR)/mode_timing.tcl
repair_modes 5_grt -global_routing
report_modes 5_grt -global_routing

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/5_grt_slack.rpt
report_tns >> $reports/5_grt_slack.rpt
report_worst_slack -min >> $reports/5_grt_slack.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/5_grt_worst.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/5_grt_hold.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def

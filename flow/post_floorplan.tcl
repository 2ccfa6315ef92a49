# Scan flops replace the plain ones before the grid is built
source $::env(FLOW_DIR)/scan.tcl
scan_swap_flops
write_def $::env(RESULTS_DIR)/2_1_floorplan.def

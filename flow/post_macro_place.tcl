source $::env(FLOW_DIR)/regions.tcl
read_register_regions 40 30
write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def

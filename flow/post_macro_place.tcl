source $::env(FLOW_DIR)/regions.tcl
read_register_regions 40 30
clock_unit_region 120 45
write_def $::env(RESULTS_DIR)/2_2_floorplan_macro.def

# A first global placement, then scan chains stitched by location
global_placement -density [place_density_with_lb_addon] -overflow 0.3
source $::env(FLOW_DIR)/scan.tcl
scan_stitch 8
write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def

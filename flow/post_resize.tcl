source $::env(FLOW_DIR)/port_buffers.tcl
keep_port_buffers 50
write_def $::env(RESULTS_DIR)/3_4_place_resized.def

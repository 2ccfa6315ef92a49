# Layout flow constraints, mode full with the scan enable left free so that
# the shift paths between chained flops get hold repair

source constraints/ifp_full.sdc

# Scan enable free in the flow
# Its delay only gives the enable tree a constraint, since shift timing
# belongs to mode shift.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0.0 [get_ports scan_en]

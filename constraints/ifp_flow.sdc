# Layout flow constraints, mode full with the scan enable left free so that
# the shift paths between chained flops get hold repair

source constraints/ifp_full.sdc

# Scan enable free in the flow
# Its delay only gives the enable tree a constraint, since shift timing
# belongs to mode shift.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0.0 [get_ports scan_en]

# SRAM hold margin
# Where the flow sets a hold uncertainty of their own for the SRAM clock
# pins, hold repair keeps that much more margin at every SRAM input, because
# the flow read 0.1 ns of hold there where sign-off read 0.027 ns.
if {[info exists ::env(IFP_SRAM_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -hold $::env(IFP_SRAM_HOLD_UNCERTAINTY) [get_pins {u_*.u_macro/A_CLK u_*.u_macro/B_CLK}]
}

# Mode shift: every scan flop runs on clk_scan through the test clock muxes

source constraints/ifp_clocks.sdc

# Scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test mode selects clk_scan ahead of both clock trees. scan_en stays free and
# is timed as a scan input.
set_case_analysis 1 [get_ports test_mode]

# The timer's clock network does not follow the constant on the mux select,
# so it would also carry clk_ref, clk_half and clk_fab to every register. The
# functional clock input of each test mux is cut to keep one clock a register.
set_disable_timing -from A -to Y [get_cells u_clocks.u_tmux_core.u_nand_func]
set_disable_timing -from A -to Y [get_cells u_clocks.u_tmux_fab.u_nand_func]

source constraints/ifp_boundary.sdc
source constraints/ifp_scan.sdc
source constraints/ifp_resets.sdc

# Clocks common to every mode

source constraints/ifp_period.sdc

# Reference and fabric clocks
create_clock -name clk_ref -period $::ifp_ref_period [get_ports clk_ref]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

# Divided clock
# Defined on the buffer behind the divider register, because a clock created on
# the register's own output stops the clock tree builder.
create_generated_clock -name clk_half -source [get_ports clk_ref] -divide_by 2 \
  [get_pins u_clocks.u_half_buf.u_cell/X]

# Uncertainty: 3% of each period for setup (0.25, 0.5 and 0.3 ns at 120 MHz)
set_clock_uncertainty -setup [ifp_setup_uncertainty $::ifp_ref_period] [get_clocks clk_ref]
set_clock_uncertainty -setup [ifp_setup_uncertainty $::ifp_half_period] [get_clocks clk_half]
set_clock_uncertainty -setup [ifp_setup_uncertainty 10.0] [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_ref clk_half clk_fab}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

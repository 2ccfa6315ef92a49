# Mode low: clk_core runs from clk_half (60 MHz, or 66.7 MHz at the faster grade)

source constraints/ifp_clocks.sdc

# Core clock
# Defined on the combining gate of the glitch-free mux with clk_half as master,
# because case analysis on the rate select cannot pass its synchronizers.
create_generated_clock -name clk_core -combinational -master_clock clk_half \
  -source [get_pins u_clocks.u_half_buf.u_cell/X] [get_pins u_clocks.u_combine.u_cell/Y]
set_clock_uncertainty -setup [ifp_setup_uncertainty $::ifp_half_period] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Both phases of clk_core must last 4.1 ns at every sink at 120 MHz (3.690 ns at
# 133 MHz, scaled by the period), which leaves 67 ps (60 ps) for duty-cycle
# distortion
set_min_pulse_width $::ifp_min_pulse [get_clocks clk_core]

# Functional mode, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chip holds the scan clock and scan inputs low outside test
set_case_analysis 0 [get_ports {clk_scan scan_in[*]}]

# The clk_ref gate of the glitch-free mux is closed at low rate
set_case_analysis 0 [get_pins u_clocks.u_gate_ref.u_cell/GCLK]

source constraints/ifp_boundary.sdc
source constraints/ifp_ports.sdc
source constraints/ifp_crossings.sdc
source constraints/ifp_resets.sdc

# Scan outputs
# Outside test the last flop of each chain drives its scan output, which the
# chip does not read. A 1 ns budget keeps these outputs constrained without
# binding the layout.
set core_arrival [at_mean_arrival clk_core]
set_output_delay {*}$core_arrival -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

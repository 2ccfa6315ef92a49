# Core reset pin in every mode

# rst_ref_n is asynchronous. It reaches two-register synchronizers on clk_ref
# and clk_fab and, in test mode, the clears of the scan flops. Its delay is
# bounded by one clk_ref period like the crossings, and hold is not checked.
# The input delay only gives its paths a start.
set_input_delay -clock clk_ref 0.0 [get_ports rst_ref_n]
set_max_delay $::ifp_max_delay -ignore_clock_latency -from [get_ports rst_ref_n]
set_false_path -hold -from [get_ports rst_ref_n]

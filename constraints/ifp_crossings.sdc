# Crossings between clk_fab and the clk_ref family in the functional modes

# Gray-coded FIFO pointers, two-register synchronizers and held data with a
# synchronized enable. Each path is bounded by one clk_ref period so that the
# word settles before its qualifier arrives, and hold is not checked between
# asynchronous clocks.
set reference_family [get_clocks {clk_ref clk_half clk_core}]
set_max_delay $::ifp_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to $reference_family
set_false_path -hold -from [get_clocks clk_fab] -to $reference_family
set_max_delay $::ifp_max_delay -ignore_clock_latency -from $reference_family -to [get_clocks clk_fab]
set_false_path -hold -from $reference_family -to [get_clocks clk_fab]

# Ports in scan shift, all strobed by the tester on clk_scan

set tester [at_mean_arrival clk_scan]

# Scan chains and enable
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, held or observed by the tester
set functional_inputs [get_ports -filter "direction == input" {frm_* spc_* ahb_* rst_fab_n}]
set functional_outputs [get_ports -filter "direction == output" {frm_* spc_* ahb_* irq}]
set_input_delay {*}$tester -max 10.0 $functional_inputs
set_input_delay {*}$tester -min 0.0 $functional_inputs
set_output_delay {*}$tester -max 10.0 $functional_outputs
set_output_delay {*}$tester -min 0.0 $functional_outputs

# Crossings into the clock unit
# The rate select reaches the clock unit's synchronizers on clk_ref and
# clk_half from a scan flop. These paths are bounded by one clk_ref period and
# hold is not checked, as in the functional modes.
set reference_family [get_clocks {clk_ref clk_half}]
set_max_delay $::ifp_max_delay -ignore_clock_latency -from [get_clocks clk_scan] -to $reference_family
set_false_path -hold -from [get_clocks clk_scan] -to $reference_family

# The rate in use leaves the clock unit's clk_half register for a
# two-register synchronizer of the register file, which runs on clk_scan in
# shift. It is bounded and left without hold like every other crossing.
set_max_delay $::ifp_max_delay -ignore_clock_latency -from $reference_family -to [get_clocks clk_scan]
set_false_path -hold -from $reference_family -to [get_clocks clk_scan]

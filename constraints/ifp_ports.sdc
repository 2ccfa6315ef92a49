# Port budgets of the functional modes, all on clk_fab

set fabric [at_mean_arrival clk_fab]

# Frame stream, west edge
set frame_inputs [get_ports -filter "direction == input" frm_*]
set_input_delay {*}$fabric -max 4.5 $frame_inputs
set_input_delay {*}$fabric -min 0.0 $frame_inputs
set_output_delay {*}$fabric -max 4.5 [get_ports frm_tready]
set_output_delay {*}$fabric -min 0.0 [get_ports frm_tready]

# Spectrum stream, east edge
set spectrum_outputs [get_ports -filter "direction == output" spc_*]
set_input_delay {*}$fabric -max 4.0 [get_ports spc_tready]
set_input_delay {*}$fabric -min 0.0 [get_ports spc_tready]
set_output_delay {*}$fabric -max 4.0 $spectrum_outputs
set_output_delay {*}$fabric -min 0.0 $spectrum_outputs

# AHB-Lite and interrupt, north edge
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 5.5 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set_output_delay {*}$fabric -max 5.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# Fabric reset
# rst_fab_n is the bus's HRESETn, released on a clk_fab edge by the same
# bridge, so it gets the bus input budget.
set_input_delay {*}$fabric -max 5.5 [get_ports rst_fab_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fab_n]

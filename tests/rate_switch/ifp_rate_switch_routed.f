tests/rate_switch/ifp_pulse_probe.sv
tests/rate_switch/ifp_rate_switch_routed_tb.sv

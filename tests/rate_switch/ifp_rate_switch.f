tests/rate_switch/ifp_rate_switch_tb.sv

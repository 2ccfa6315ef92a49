tests/four_state/ifp_four_state_tb.sv

tests/scan_shift/ifp_scan_shift_tb.sv

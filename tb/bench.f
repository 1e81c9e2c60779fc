tb/hrf_fault_pkg.sv
tb/hrf_ref_pkg.sv
tb/hailstone_rf_tb.sv

tb/hrf_fault_pkg.sv
tb/hrf_cell_models.sv
models/fakeram_256x128.sv
models/fakeregfile_128x64.sv
-f rtl/hrf_quad.f
-f rtl/hailstone_rf.f
tb/hrf_ref_pkg.sv
tb/hailstone_rf_tb.sv
tb/hrf_quad_checks.sv

tb/hrf_fault_pkg.sv
tb/hrf_cell_models.sv
models/fakeram_256x128.sv
-f rtl/hrf_quad.f
tb/hrf_quad_pair_tb.sv

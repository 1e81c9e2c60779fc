rtl/hrf_clock_gate.sv
rtl/hrf_sram_256x128.sv
rtl/hrf_quad_slot.sv
rtl/hrf_quad_entry.sv
rtl/hrf_quad_wbuf.sv
rtl/hrf_quad_arbiter.sv
rtl/hrf_quad_collect.sv
rtl/hrf_quad_issue.sv
rtl/hrf_quad_banks.sv
rtl/hrf_quad.sv

rtl/hrf_sync.sv
rtl/hrf_clock_mux.sv
rtl/hrf_sram_128x64_2p.sv
rtl/hrf_top_reset.sv
rtl/hrf_top_gated_register.sv
rtl/hrf_top_input_buffer.sv
rtl/hrf_top_staging_queue.sv
rtl/hrf_top_credits.sv
rtl/hrf_top_return_pipeline.sv
rtl/hrf_top_load_return.sv
rtl/hrf_fill_station.sv
rtl/hrf_mbist_controller.sv
rtl/hrf_ring_forward.sv
rtl/hrf_ring_command.sv
rtl/hrf_ring_request.sv
rtl/hrf_ring_publish.sv
rtl/hrf_ring_node.sv
rtl/hailstone_rf.sv

# Top level settings, by stage

set design(top) hailstone_rf
set design(netlist) $::env(NETLIST)
set design(sdc_dir) $::env(SDC_DIR)
set design(quad) hrf_quad
set design(quad_views) $::env(QUAD_VIEWS)
set design(stage_sram) fakeregfile_128x64
set design(macro_lefs) [list $kit/lef/fakeregfile_128x64.lef $::env(QUAD_VIEWS)/hrf_quad.lef]
set design(macro_libs) [list \
  fakeregfile_128x64 [dict create \
    slow $kit/lib/NLDM/fakeregfile_128x64.lib \
    typical $kit/lib/NLDM/fakeregfile_128x64.lib \
    fast $kit/lib/NLDM/fakeregfile_128x64.lib] \
  hrf_quad [dict create \
    slow $::env(QUAD_VIEWS)/hrf_quad_slow.lib \
    typical $::env(QUAD_VIEWS)/hrf_quad_typical.lib \
    fast $::env(QUAD_VIEWS)/hrf_quad_fast.lib]]
set design(vts) {RVT LVT SLVT}
set design(corners) {slow fast}
set design(timing_modes) {func shift}
set design(tap) TAPCELL_ASAP7_75t_R
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
set design(scan_chains) 8
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_enable) scan_en
# Long wires of the top run on M6 and M7, the top signal layers; estimates
# take their values, as global routing showed.
set design(estimate_layers) {M6 M7}
set design(dont_use) {*xp33_ASAP7* HB* DFFHQx4_* DFFL* DFFASRH* DHL* DLL* SDF* ICG*}
# Delay cell, hold margin, setup kept in hand and rounds for the wires from
# the top's ports into the quadrants
set design(block_input_hold) {BUFx2_ASAP7_75t_R 10 60 4}

# Quadrants sit flush with the die's north and south edges. The channel
# between two quadrants of a side is a whole step of the quadrant's own
# grid, so that mirrored copies keep their pins on the top's tracks.
set floorplan(strip) 15.0
set floorplan(channel) 8.64
set floorplan(spine) 129.6
set floorplan(step_x) 1.728

set macros(quad_pattern) {u_quad(\d)}
set macros(stage_pattern) {g_stage\W*(\d+)\W}
set macros(halo_x) 0.5
set macros(halo_y) 4.5
set macros(stage_bottom) 20.0
set macros(stage_channel) 10.0
set macros(pin_track_pitch) 0.048
set macros(pin_track_offset) 0.024
set macros(fill_pattern) {^u_fill\.}
set macros(fill_height) 24.0

set grid(rail_width) 0.018
set grid(m7_width) 0.544
set grid(m7_pitch) 10.8
set grid(m7_offset) 2.7
set grid(m8_width) 1.6
set grid(m8_pitch) 10.8
set grid(m8_offset) 5.4
set grid(m9_width) 1.6
set grid(m9_pitch) 10.8
set grid(m9_offset) 5.4
set grid(stage_m7_pitch) 2.7
set grid(stage_m7_offset) 0.4
set grid(m6_m7_cut_pitch) 0.078
set grid(m8_m9_cut_pitch) 0.114

set pins(edge_margin) 1.0
set pins(return_layer) M5
set pins(fill_layer) M7
set pins(fill_pitch) 0.128
set pins(control_half_width) 8.0
set pins(port_buffer) BUFx4_ASAP7_75t_SL
set pins(unbuffered_ports) {clk ring_clk scan_en}

set scan_swap(map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set global_place(density) 0.60
set global_place(padding) 1

set scan_stitch(sync_stages) {{first_stage(\$_DFF_P_)?$} {second_stage\1}}
set scan_stitch(segment_clock) ring_clk
set scan_stitch(segment_chain) 7
set scan_stitch(strip_axis) x
set scan_stitch(entry_side) high
set scan_stitch(lane_pair_width) 6.0
set scan_stitch(first_port) 64
set scan_stitch(lockup) DLLx1_ASAP7_75t_R
set scan_stitch(out_buffer) BUFx2_ASAP7_75t_R
set scan_stitch(enable_buffer) BUFx4_ASAP7_75t_R
set scan_stitch(enable_fanout) 40

set place(setup_margin) 0
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(buffered_inputs) {}

set cts(detached_masters) {fakeregfile_128x64}
set cts(detached_pins) {wclk rclk}
set cts(wire_layer) M5
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(tree_cell_pattern) {^(BUF|INV|HB|CKINV)}
set cts(cluster_size) 12
set cts(cluster_diameter) 20
set cts(max_skew) 25
set cts(macro_clock_buffer) BUFx8_ASAP7_75t_SL
set cts(macro_clock_offset) 2.0
set cts(gate_masters) {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

set cts_repair(setup_margin) 20
set cts_repair(hold_margin) 10
set cts_repair(block_buffer) BUFx4_ASAP7_75t_SL
set cts_repair(block_max_buffers) 12
set cts_repair(gate_cells) {ICGx*_ASAP7_75t_*}
set cts_repair(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set global_route(adjustment) 0.25
set global_route(setup_margin) 40
set global_route(hold_margin) 10
set global_route(gate_cells) {ICGx*_ASAP7_75t_*}
set global_route(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set route(end_iteration) 64
set route(seed) 1
set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route(physical_cells) {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set final(setup_target) 0
# The flat reference's offset as the final stage estimates it was within
# 0.6 ps of flat timing's on layout run 024; setup is held that much above it.
set final(flat_margin) 1.0
set final(hold_target) 0
set final(setup_margin) 5
set final(hold_margin) 5
# The specification allows 32% SLVT cells; the final stage aims lower.
set final(slvt_aim) 0.30
set final(vt_margin) 40
set final(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set final(gate_cells) {ICGx*_ASAP7_75t_*}
# A BUFx4 delay cell in front of a quadrant's clock pin, at SS
set final(block_clock_step) 21.7
# Each quadrant's registers within 6 ps of the top's own mean clock arrival
# at SS, so that the flat session's mean, which the quadrants' registers
# make, stays where the top's budgets count from. The last delay cell's
# masters leave no gap wider than the 9.1 ps between none and one BUFx12f.
set final(block_clock_scene) func_slow
set final(block_clock_window) 6.0
set final(block_max_buffers) 12
set final(hold_recovery_margin) 10
set final(eco_rounds) 4
set final(block_buffer) BUFx4_ASAP7_75t_SL
# Masters that a clock buffer driving clock gates may take, fastest first
set final(gate_clock_cells) {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Masters that the last delay cell before a quadrant's clock pin may take,
# all of the same pins: from BUFx12f to BUFx2 they put quadrant 0's registers
# 0.1 to 14.9 ps after the top's own on layout run 024
set final(block_trim_cells) {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
# and how far each moves them from BUFx4 there (ps), for a cell not yet
# routed; a routed one is tried on its wires
set final(block_trim_steps) {BUFx12f_ASAP7_75t_SL -12.6 BUFx6f_ASAP7_75t_SL -11.1 BUFx8_ASAP7_75t_SL -5.9 BUFx4f_ASAP7_75t_SL -7.5 BUFx5_ASAP7_75t_SL -4.8 BUFx3_ASAP7_75t_SL -4.5 BUFx4_ASAP7_75t_SL 0.0 BUFx2_ASAP7_75t_SL 2.2}
# A buffer at each port that still meets logic, as at the pin stage; the
# clocks and scan_en have trees of their own
# BUFx6f: l1_ret_valid's buffer drives 5 fF of wire to the return buffer's
# clock gate enables; on layout run 015 BUFx4 took 27.5 ps there and left
# +0.7 ps, BUFx6f gave +7.7 ps in the same session (BUFx8 and BUFx12f +3.5,
# their larger input slows the port's own driver).
set final(port_buffer) BUFx6f_ASAP7_75t_SL
set final(unbuffered_ports) {clk ring_clk scan_en}

# Quadrant partition settings, by stage

set design(top) hrf_quad
set design(netlist) $::env(NETLIST)
set design(sdc_dir) $::env(SDC_DIR)
set design(sram) fakeram_256x128
set design(macro_lefs) [list $kit/lef/fakeram_256x128.lef]
set design(macro_libs) [list fakeram_256x128 [dict create \
  slow $kit/lib/NLDM/fakeram_256x128.lib \
  typical $kit/lib/NLDM/fakeram_256x128.lib \
  fast $kit/lib/NLDM/fakeram_256x128.lib]]
set design(vts) {RVT LVT SLVT}
set design(corners) {slow fast}
set design(timing_modes) {func shift}
set design(tap) TAPCELL_ASAP7_75t_R
set design(signal_layers) M2-M6
set design(clock_layers) M4-M6
set design(scan_chains) 16
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_enable) scan_en

# Weakest drives are left out for routability, the hold buffers for speed,
# and flops without a scan twin or with a reset because the swap cannot
# map them.
set design(dont_use) {*xp33_ASAP7* HB* DFFHQx4_* DFFL* DFFASRH* DHL* DLL* SDF* ICG*}

# The height is fixed by the die plan (two quadrants and a channel), and
# both sides are whole steps of a grid that keeps every routing track and
# row in step when the block is mirrored at the top.
set floorplan(utilization) 0.63
set floorplan(height) 259.2
set floorplan(step_x) 1.728

set macros(index_pattern) {g_macro\W*(\d+)\W}
set macros(outer_column) 10.0
set macros(inner_column) 10.0
set macros(back_gap) 0.0
set macros(halo) 1.0
set macros(pin_track_pitch) 0.048
set macros(pin_track_offset) 0.024

set grid(rail_width) 0.018
set grid(m5_width) 0.12
set grid(m5_pitch) 5.472
set grid(m5_spacing) 2.616
set grid(m5_offset) 1.368
set grid(m6_width) 0.288
set grid(m6_pitch) 5.4
set grid(m6_offset) 2.7
set grid(macro_halo) 1.0

set pins(edge_margin) 1.0
set pins(outer_layers) {M4 M6}
set pins(inner_layers) {M4 M6}
# The link and BIST run must end below the quadrant's mid-height, which the
# top turns toward the die's middle: 590 pins over about 70 um of M4 and M6.
set pins(link_density) 8.4

set scan_swap(map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set global_place(density) 0.70
set global_place(padding) 1

set scan_stitch(sync_stages) {}
set scan_stitch(segment_clock) {}
set scan_stitch(segment_chain) -1
set scan_stitch(strip_axis) y
set scan_stitch(entry_side) high
set scan_stitch(lane_pair_width) 6.0
set scan_stitch(first_port) 0
set scan_stitch(lockup) DLLx1_ASAP7_75t_R
set scan_stitch(out_buffer) BUFx2_ASAP7_75t_R
set scan_stitch(enable_buffer) BUFx4_ASAP7_75t_R
set scan_stitch(enable_fanout) 40

set place(setup_margin) 0
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(buffered_inputs) {bist_clear bist_run bist_hold}
# Placed utilization band, macros, taps and buffers included, over the die:
# we start at 63% and expect taps, scan flops and repair to add up to about
# eight points; above 72% the band between the macro rows stops routing well.
set place(utilization) {0.63 0.72}
set place(output_transition) 120

set cts(detached_masters) {fakeram_256x128}
set cts(detached_pins) {clk}
set cts(wire_layer) M5
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(tree_cell_pattern) {^(BUF|INV|HB|CKINV)}
set cts(cluster_size) 24
set cts(cluster_diameter) 30
set cts(max_skew) 25
set cts(macro_clock_buffer) BUFx8_ASAP7_75t_SL
set cts(macro_clock_offset) 2.0
set cts(gate_masters) {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

set cts_repair(setup_margin) 20
set cts_repair(hold_margin) 10
set cts_repair(gate_cells) {ICGx*_ASAP7_75t_*}
set cts_repair(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set global_route(adjustment) 0.25
set global_route(setup_margin) 40
set global_route(hold_margin) 10
set global_route(gate_cells) {ICGx*_ASAP7_75t_*}
set global_route(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set views(source) final
# Input transitions (ps) at which the partition's clock latency is measured
# for the top's final stage, around the 25 to 37 ps that its pins saw at SS
set clock_latency(slews) {0 10 20 30 40 50 60 80}

set route(end_iteration) 64
set route(seed) 1
set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route(physical_cells) {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set final(setup_target) 0
set final(hold_target) 0
set final(setup_margin) 5
set final(hold_margin) 5
set final(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set final(gate_cells) {ICGx*_ASAP7_75t_*}
set final(port_buffer) BUFx4_ASAP7_75t_R
set final(unbuffered_ports) {clk}

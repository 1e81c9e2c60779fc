# Top settings of the floorplan check's test layout, under the keys of the
# top's own settings

set design(top) hailstone_rf
set design(macro_lefs) [list $kit/lef/fakeregfile_128x64.lef [file join [file dirname [info script]] hrf_quad.lef]]
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
set design(scan_chains) 8
set design(scan_enable) scan_en

set macros(halo_x) 1.0
set macros(halo_y) 1.0

set pins(outer_layers) {M4 M6}
set pins(inner_layers) {M5 M7}

set scan_stitch(first_port) 64
set scan_stitch(segment_chain) 7
set scan_stitch(segment_clock) ring_clk

# Detailed routing, antennas, fillers, and the timing of the extracted layout

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
open_stage global_route
read_timing

# guides again from the same global route
set_global_routing_layer_adjustment $design(signal_layers) $global_route(adjustment)
global_route -congestion_report_file $flow(build)/route/congestion.rpt

lassign [split $design(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc $flow(build)/route/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route(end_iteration) -or_seed $route(seed) -verbose 0

# antennas
set antenna_count [check_antennas -report_file $flow(build)/route/antenna.rpt]
puts "antenna violations: $antenna_count"

# fillers
filler_placement $route(fillers)
check_placement

# timing on extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $flow(build)/route/$flow(level).spef
read_spef $flow(build)/route/$flow(level).spef
report_stage route
report_sram_paths route
report_vt_mix route
report_clock_skew -digits 1

write_def $flow(build)/route/$flow(level).def
write_verilog -remove_cells $route(physical_cells) $flow(build)/route/$flow(level).v
save_stage

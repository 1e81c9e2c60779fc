# Global route, its timing on routed wires, and repair against it

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1

open_stage cts_repair
read_timing

set_global_routing_layer_adjustment $design(signal_layers) $global_route(adjustment)
global_route -allow_congestion -congestion_report_file $flow(build)/global_route/congestion.rpt

# timing on the routes as placed
estimate_parasitics -global_routing
puts "before repair on routed wires:"
report_wns -digits 1
report_tns -digits 1
report_sram_paths global_route.placed

# repair on routed wires
unset_dont_use $global_route(gate_cells)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $global_route(setup_margin)
unset_dont_use $global_route(hold_cells)
repair_timing -hold -hold_margin $global_route(hold_margin)
if {[info exists design(block_input_hold)]} {
  repair_block_input_hold {*}$design(block_input_hold)
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement
report_stage global_route
report_sram_paths global_route
report_vt_mix global_route
write_guides $flow(build)/global_route/$flow(level).guide
save_stage

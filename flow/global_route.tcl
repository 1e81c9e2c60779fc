# Global route, to judge congestion and wire timing of the placement

source $::env(FLOW_DIR)/common.tcl

open_stage place
read_timing

set_global_routing_layer_adjustment $design(signal_layers) $global_route(adjustment)
global_route -allow_congestion -congestion_report_file $flow(build)/global_route/congestion.rpt \
  -guide_file $flow(build)/global_route/$flow(level).guide

estimate_parasitics -global_routing
report_stage global_route
report_sram_paths global_route
save_stage

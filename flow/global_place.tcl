# First global placement, before the scan chains exist

source $::env(FLOW_DIR)/common.tcl

open_stage scan_swap
read_timing

global_placement -timing_driven -routability_driven -density $global_place(density) \
  -pad_left $global_place(padding) -pad_right $global_place(padding)

estimate_parasitics -placement
report_stage global_place
save_stage

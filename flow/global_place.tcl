# First global placement, before the scan chains exist

source $::env(FLOW_DIR)/common.tcl

# The scan enable has no tree until the stitch, so shift timing would only
# weight its one huge net; functional timing alone steers this placement.
open_stage scan_swap
read_timing func

global_placement -timing_driven -routability_driven -density $global_place(density) \
  -pad_left $global_place(padding) -pad_right $global_place(padding)

estimate_parasitics -placement
report_stage global_place
save_stage

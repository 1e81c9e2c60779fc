# Detailed placement and timing repair at the slow corner

source $::env(FLOW_DIR)/common.tcl

open_stage scan_stitch
read_timing

# A limit on the outputs' transition, for repair alone, so that each output
# register drives its pin hard enough for the parent's wire beyond it.
if {[info exists place(output_transition)]} {
  set_max_transition $place(output_transition) [all_outputs]
}

# legal places for the stitch's new cells
detailed_placement

# slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage place
report_sram_paths place
report_vt_mix place

write_def $flow(build)/place/$flow(level).def
save_stage

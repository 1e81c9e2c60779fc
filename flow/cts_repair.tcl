# Timing repair behind the clock tree, port budgets from the tree's mean arrival

source $::env(FLOW_DIR)/common.tcl

# The constraints place their port budgets at the mean arrival of the port
# registers once the tree stands, so they are read again from here on.
set ::clock_tree_built 1
open_stage cts
read_timing

if {[info exists place(output_transition)]} {
  set_max_transition $place(output_transition) [all_outputs]
}

# level's own step in the layout tool's commands, where the tools have one
if {[info exists ::env(HOOKS)] && [file exists $::env(HOOKS)/$flow(level)/cts_repair.tcl]} {
  estimate_parasitics -placement
  source $::env(HOOKS)/$flow(level)/cts_repair.tcl
}

estimate_parasitics -placement
puts "behind the tree, before repair:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# slew, load and fanout of the data nets
repair_design
detailed_placement

# setup, then hold with the delay cells free
# The clock gates may change size and threshold: the gates sit early in the
# tree, so a gate's enable has about 200 ps less than a register's input.
unset_dont_use $cts_repair(gate_cells)
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_repair(setup_margin)
unset_dont_use $cts_repair(hold_cells)
repair_timing -hold -hold_margin $cts_repair(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts_repair
report_sram_paths cts_repair
report_vt_mix cts_repair
save_stage

# Detailed placement and timing repair at the slow corner

source $::env(FLOW_DIR)/common.tcl

open_stage scan_stitch
read_timing

# A limit on the outputs' transition, for repair alone, so that each output
# register drives its pin hard enough for the parent's wire beyond it.
if {[info exists place(output_transition)]} {
  set_max_transition $place(output_transition) [all_outputs]
}

# Port buffers on the inputs that sign-off found meeting logic with no
# buffer between (synthesis buffers the rest). The repairs would take a
# buffer out again unless it is kept.
foreach port $place(buffered_inputs) {
  set buffer [insert_buffer -buffer_cell $place(port_buffer) -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch [get_cells [$buffer getName]]
}

# Synthesis's own buffers at the input ports are kept too: a repair that
# took a port buffer out would leave that port meeting logic directly.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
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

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

# Partition clock pins
# The tree builder balances a partition's clock pin against the longest
# path of the partition's own tree, which leaves its registers clocked
# earlier than the top's, so the inputs that run from the top's ports
# straight into a partition miss setup, while its outputs to the top's
# ports gain. Delay cells go in front of each partition's clock pin one at
# a time, for as long as the worse of the two setup slacks improves. Paths
# through the top's own registers are left out, since repair mends them,
# and hold on the ports' wires gets delay cells of its own later.
proc block_port_setup {name} {
  set inputs [get_pins $name/* -filter "direction == input"]
  set outputs [get_pins $name/* -filter "direction == output"]
  set into [find_timing_paths -path_delay max -from [all_inputs] -to $inputs -group_path_count 1]
  set out [find_timing_paths -path_delay max -through $outputs -to [all_outputs] -group_path_count 1]
  return [expr {min([get_property [lindex $into 0] slack], [get_property [lindex $out 0] slack])}]
}

proc remove_clock_delay {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      set buffer [$driver getInst]
    }
  }
  foreach input [$buffer getITerms] {
    if {[$input getIoType] eq "INPUT"} {
      set upstream [$input getNet]
    }
  }
  $iterm disconnect
  $iterm connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

if {[info exists cts_repair(block_buffer)]} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  foreach inst [get_cells -filter "ref_name == $design(quad)"] {
    set name [get_full_name $inst]
    set iterm [$block findITerm $name/clk]
    set worst [block_port_setup $name]
    set start $worst
    set cells 0
    while {$cells < $cts_repair(block_max_buffers)} {
      set box [$iterm getBBox]
      set buffer [insert_buffer -buffer_cell $cts_repair(block_buffer) -load_pins [get_pins $name/clk] \
        -buffer_name block_clock_delay -net_name block_clock_delay_net \
        -location [list [um [$box xMin]] [um [$box yMin]]]]
      estimate_parasitics -placement
      set next [block_port_setup $name]
      if {$next <= $worst} {
        remove_clock_delay $iterm
        estimate_parasitics -placement
        break
      }
      set_dont_touch [get_cells [$buffer getName]]
      set worst $next
      incr cells
    }
    puts [format "%s/clk: %d delay cells, worst port setup %.1f ps, %.1f ps before" $name $cells $worst $start]
  }
  detailed_placement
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
if {[info exists design(block_input_hold)]} {
  repair_block_input_hold {*}$design(block_input_hold)
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts_repair
report_sram_paths cts_repair
report_vt_mix cts_repair
save_stage

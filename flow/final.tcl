# Repair of the last misses on the routed database, then the level's outputs

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
open_stage route
read_timing
read_spef $flow(build)/route/$flow(level).spef

if {[info exists place(output_transition)]} {
  set_max_transition $place(output_transition) [all_outputs]
}

puts "routed, before repair:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ECO round
# Only when the extracted layout misses: the repair moves and adds cells,
# whose nets are then routed again around the standing wires.
set setup_miss [expr {[worst_slack -max] < $final(setup_target)}]
set hold_miss [expr {[worst_slack -min] < $final(hold_target)}]
if {$setup_miss || $hold_miss} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  unset_dont_use $final(hold_cells)
  unset_dont_use $final(gate_cells)
  if {$setup_miss} {
    repair_timing -setup -setup_margin $final(setup_margin)
  }
  repair_timing -hold -hold_margin $final(hold_margin)
  if {[info exists design(block_input_hold)]} {
    repair_block_input_hold {*}$design(block_input_hold) {}
  }
  detailed_placement

  # wires of every net whose cells changed, moved or are new
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
          lappend touched [$net getName]
        }
      }
    }
  }
  puts "ECO: [llength $touched] nets to route again"
  foreach name $touched {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  lassign [split $design(signal_layers) -] bottom_layer top_layer
  detailed_route -output_drc $flow(build)/final/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route(end_iteration) -or_seed $route(seed) -verbose 0
  filler_placement $route(fillers)
  check_placement

  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $flow(build)/final/$flow(level).spef
  read_spef $flow(build)/final/$flow(level).spef
} else {
  file copy -force $flow(build)/route/$flow(level).spef $flow(build)/final/$flow(level).spef
}

set antenna_count [check_antennas -report_file $flow(build)/final/antenna.rpt]
puts "antenna violations: $antenna_count"
report_stage final
report_sram_paths final
report_vt_mix final
report_clock_skew -digits 1

write_def $flow(build)/final/$flow(level).def
write_verilog -remove_cells $route(physical_cells) $flow(build)/final/$flow(level).v
save_stage

# Repair of the last misses on the extracted layout, then the level's outputs

source $::env(FLOW_DIR)/common.tcl
source $flow(dir)/extraction.tcl
source $flow(dir)/eco.tcl

set ::clock_tree_built 1
open_stage route
read_timing_by_corner [constraint_modes]
file mkdir $flow(build)/final

proc report_scenes {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "  %-12s setup %8.1f ps  hold %6.1f ps" $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

extract_layout routed
puts "routed, before repair:"
report_scenes

# ECO rounds
# Only while the extracted layout misses: the repair moves and adds cells,
# whose nets are then routed again around the standing wires.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_miss [expr {[worst_slack -max] < $final(setup_target)}]
  set hold_miss [expr {[worst_slack -min] < $final(hold_target)}]
  set ports_bare [llength [bare_ports $final(unbuffered_ports)]]
  set electrical [electrical_misses]
  if {!$setup_miss && !$hold_miss && !$ports_bare && !$electrical} {
    break
  }
  puts "ECO round $round: setup miss $setup_miss, hold miss $hold_miss, bare ports $ports_bare, slew and capacitance misses $electrical"
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$ports_bare} {
    buffer_bare_ports $final(port_buffer) $final(unbuffered_ports)
  }
  unset_dont_use $final(hold_cells)
  unset_dont_use $final(gate_cells)
  if {$setup_miss} {
    repair_timing -setup -setup_margin $final(setup_margin)
  }
  repair_timing -hold -hold_margin $final(hold_margin)
  repair_design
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

  extract_layout eco_$round
  puts "after ECO round $round:"
  report_scenes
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

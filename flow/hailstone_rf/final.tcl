# Top: repair of the last misses on the routed database, then the level's outputs

source $::env(FLOW_DIR)/common.tcl
source $flow(dir)/extraction.tcl
source $flow(dir)/eco.tcl
source $flow(dir)/vt.tcl
source $flow(dir)/block_clock.tcl

set ::clock_tree_built 1
open_stage route
read_timing_by_corner [constraint_modes]
file mkdir $flow(build)/final

extract_layout routed

puts "routed, before repair:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Quadrant clock pins on the routed wires
# The tree stage set each quadrant's clock delay cells on estimated wires.
# On the extracted layout the cells are counted again, so that the worse of
# the quadrant's input and output setup gains most. Paths through the top's
# registers count too, since the ECO's repair has little room left.
proc port_setup {name} {
  set inputs [get_pins $name/* -filter "direction == input"]
  set outputs [get_pins $name/* -filter "direction == output"]
  set into [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
  set out [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
  list [get_property [lindex $into 0] slack] [get_property [lindex $out 0] slack]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc block_delay_cells {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match block_clock_delay* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each delay cell in front of a quadrant's clock pin moves its input setup
# by one step one way and its output setup the other. Of the counts that
# keep the quadrant's registers within the window of the top's own mean at
# SS, the one that leaves the better of the two worst setups is taken; if
# no count does, the one nearest the window.
proc retune_block_clocks {target step} {
  set block [ord::get_db_block]
  lassign [block_clock_offsets $::final(block_clock_scene) slow] offsets top_mean flat
  set_mode $::final(block_clock_scene)
  set window $::final(block_clock_window)
  foreach inst [get_cells -filter "ref_name == $::design(quad)"] {
    set name [get_full_name $inst]
    set offset [dict get $offsets $name]
    set iterm [$block findITerm $name/clk]
    lassign [port_setup $name] into out
    set have [block_delay_cells $iterm]
    set best ""
    set nearest ""
    for {set shift [expr {-$have}]} {$shift <= $::final(block_max_buffers) - $have} {incr shift} {
      set moved [expr {$offset + $shift * $step}]
      set worst [expr {min($into + $shift * $step, $out - $shift * $step)}]
      set distance [expr {abs($moved) > $window ? abs($moved) - $window : 0.0}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $shift $distance]
      }
      if {$distance == 0.0 && ($best eq "" || $worst > [lindex $best 1])} {
        set best [list $shift $worst]
      }
    }
    set shift [lindex [expr {$best ne "" ? $best : $nearest}] 0]
    if {$shift == 0} {
      puts [format "%s/clk: input setup %.1f ps, output setup %.1f ps, registers %+.1f ps from the top's, %d delay cells kept" \
        $name $into $out $offset $have]
      continue
    }
    for {set count 0} {$count < abs($shift)} {incr count} {
      if {$shift > 0} {
        set box [$iterm getBBox]
        set buffer [insert_buffer -buffer_cell $::final(block_buffer) -load_pins [get_pins $name/clk] \
          -buffer_name block_clock_delay -net_name block_clock_delay_net \
          -location [list [um [$box xMin]] [um [$box yMin]]]]
        set_dont_touch [get_cells [$buffer getName]]
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL" || ![string match block_clock_delay* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      set upstream [[$cell findITerm A] getNet]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $upstream
      lappend ::eco_nets [$upstream getName]
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    lassign [port_setup $name] now_into now_out
    puts [format "%s/clk: input setup %.1f ps, output setup %.1f ps, registers %+.1f ps from the top's, %+d delay cells, now %.1f and %.1f ps" \
      $name $into $out $offset [expr {$shift > 0 ? $count : -$count}] $now_into $now_out]
  }
  report_block_clocks $::final(block_clock_scene) slow
  set_mode [lindex $::timing_by_corner 0 0]
}

# Whether a quadrant's registers lie outside the window of the top's own
proc block_clocks_off {} {
  lassign [block_clock_offsets $::final(block_clock_scene) slow] offsets
  set_mode [lindex $::timing_by_corner 0 0]
  foreach {name offset} $offsets {
    if {abs($offset) > $::final(block_clock_window)} {
      return 1
    }
  }
  return 0
}

# Hold cells on paths that miss setup
# Hold repair on estimated wires gave some paths more delay than their hold
# needs (three cells on an operand output with 32 ps of hold to spare at FF
# without them). On each path that misses setup, the hold cells after the
# path's last fork give up cells while that path's hold keeps the margin,
# and those before it while the worst hold path through any of them, in
# every mode, does. A run that shares a cell with one already taken waits
# for the next round.
proc is_hold_cell {inst} {
  set name [$inst getName]
  expr {[regexp {^(hold|port_hold)\d+$} $name] || [string match HB* [[$inst getMaster] getName]]}
}

proc hold_through {cells} {
  set worst [dict create]
  set delay [dict create]
  set modes [lmap entry $::timing_by_corner { lindex $entry 0 }]
  foreach mode $modes {
    set_mode $mode
    foreach cell $cells {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y] -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $worst $cell] || $slack < [dict get $worst $cell]} {
        dict set worst $cell $slack
      }
      set arrival [dict create]
      foreach point [get_property $path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      if {[dict exists $arrival $cell/A] && [dict exists $arrival $cell/Y]} {
        set cell_delay [expr {[dict get $arrival $cell/Y] - [dict get $arrival $cell/A]}]
        if {![dict exists $delay $cell] || $cell_delay > [dict get $delay $cell]} {
          dict set delay $cell $cell_delay
        }
      }
    }
  }
  set_mode [lindex $modes 0]
  list $worst $delay
}

proc merge_nets {keep drop skip} {
  foreach iterm [$drop getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $keep
      $inst setDoNotTouch $held
    }
  }
  foreach bterm [$drop getBTerms] {
    $bterm disconnect
    $bterm connect $keep
  }
}

proc remove_hold_cell {inst} {
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  if {([llength [$upstream getBTerms]] && [llength [$downstream getBTerms]])
      || [$upstream isDoNotTouch] || [$downstream isDoNotTouch]} {
    return 0
  }
  if {[llength [$downstream getBTerms]]} {
    merge_nets $downstream $upstream $inst
    set keep $downstream
    set drop $upstream
  } else {
    merge_nets $upstream $downstream $inst
    set keep $upstream
    set drop $downstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  lappend ::eco_nets [$keep getName]
  return 1
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc min_of {values keys} {
  tcl::mathfunc::min {*}[lmap key $keys { dict get $values $key }]
}

# Takes out the cells of the longest delay first while the budget lasts;
# returns the count and the delay taken out.
proc remove_within {cells budget delay} {
  set count 0
  set cut 0.0
  if {![llength $cells]} {
    return [list 0 0.0]
  }
  set block [ord::get_db_block]
  foreach entry [lsort -real -decreasing -index 0 [lmap cell $cells { list [dict get $delay $cell] $cell }]] {
    lassign $entry cell_delay cell
    if {$cell_delay > $budget - $cut} {
      continue
    }
    if {[remove_hold_cell [$block findInst $cell]]} {
      set cut [expr {$cut + $cell_delay}]
      incr count
    }
  }
  list $count $cut
}

proc recover_hold_cells {target margin} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
  set runs {}
  set cells {}
  foreach path $paths {
    set run {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(.*)/Y$} $name -> cell]} {
        set inst [$block findInst $cell]
        if {$inst ne "NULL" && [is_hold_cell $inst]} {
          lappend run $cell
          if {$cell ni $cells} {
            lappend cells $cell
          }
        }
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
  }
  lassign [hold_through $cells] worst delay

  set touched {}
  set removed 0
  foreach run $runs {
    set known 1
    foreach cell $run {
      if {![dict exists $worst $cell] || ![dict exists $delay $cell] || $cell in $touched} {
        set known 0
      }
    }
    if {!$known} {
      continue
    }
    lappend touched {*}$run
    # The cells after the run's last fork serve this path alone.
    set tail {}
    foreach cell [lreverse $run] {
      if {[net_loads [[[$block findInst $cell] findITerm Y] getNet]] > 1} {
        break
      }
      set tail [linsert $tail 0 $cell]
    }
    set shared [lrange $run 0 end-[llength $tail]]
    set cut 0.0
    if {[llength $tail]} {
      lassign [remove_within $tail [expr {[min_of $worst $tail] - $margin}] $delay] count cut
      incr removed $count
    }
    if {[llength $shared]} {
      lassign [remove_within $shared [expr {[min_of $worst $run] - $margin - $cut}] $delay] count
      incr removed $count
    }
  }
  puts "hold cells on [llength $paths] paths under $target ps: [llength $cells] on [llength $runs] runs, $removed taken out"
}

# Output port buffers
# A port buffer drives the port's load alone, and the repair leaves it as
# the pin stage placed it. Where an output still misses the margin after a
# round of repair, its buffer becomes the stronger port buffer of the
# bare-port repair.
proc worst_of {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc upsize_output_buffers {margin cell} {
  set master [[ord::get_db] findMaster $cell]
  set resized {}
  foreach port [all_outputs] {
    if {[worst_of [find_timing_paths -path_delay max -to $port -group_path_count 1]] >= $margin} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set old [[$inst getMaster] getName]
    if {![string match port_buffer* [$inst getName]] || ![regexp {^BUFx[234]_} $old]} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $touch
    lappend resized [get_full_name $port]
  }
  puts "output port buffers made $cell here: [llength $resized] ([join $resized {, }])"
}

# Buffers at bare ports
# Sign-off wants a buffer at each port that switches. The pin stage buffers
# the ports at a quadrant pin and synthesis most of the others, but on
# layout run 010 ring_rst_n and sfu_ret_valid still met logic. Each input
# whose loads are not all buffers, and each output whose driver is not one,
# gets a buffer of its own here, kept through the repairs.
# ECO rounds
# Only while the extracted layout misses: the repair moves and adds cells,
# whose nets are then routed again around the standing wires.
for {set round 1} {$round <= $final(eco_rounds)} {incr round} {
  set setup_miss [expr {[worst_slack -max] < $final(setup_target)}]
  set hold_miss [expr {[worst_slack -min] < $final(hold_target)}]
  set ports_bare [llength [bare_ports $final(unbuffered_ports)]]
  set electrical [electrical_misses]
  set clocks_off [block_clocks_off]
  if {!$setup_miss && !$hold_miss && !$ports_bare && !$electrical && !$clocks_off} {
    break
  }
  puts "ECO round $round: setup miss $setup_miss, hold miss $hold_miss, bare ports $ports_bare, slew and capacitance misses $electrical, quadrant clocks off $clocks_off"
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  set ::eco_nets {}
  if {$ports_bare} {
    buffer_bare_ports $final(port_buffer) $final(unbuffered_ports)
  }
  if {$setup_miss || $clocks_off} {
    retune_block_clocks $final(setup_target) $final(block_clock_step)
  }
  if {$setup_miss && $round > 1} {
    upsize_output_buffers $final(setup_margin) $final(port_buffer)
  }
  if {$setup_miss} {
    recover_hold_cells $final(setup_target) $final(hold_recovery_margin)
  }
  unset_dont_use $final(hold_cells)
  unset_dont_use $final(gate_cells)
  if {$setup_miss} {
    repair_timing -setup -setup_margin $final(setup_margin)
  }
  repair_timing -hold -hold_margin $final(hold_margin)
  if {[info exists design(block_input_hold)]} {
    repair_block_input_hold {*}$design(block_input_hold) {}
  }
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
  foreach name $::eco_nets {
    if {[[ord::get_db_block] findNet $name] ne "NULL" && $name ni $touched} {
      lappend touched $name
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

  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

set antenna_count [check_antennas -report_file $flow(build)/final/antenna.rpt]
puts "antenna violations: $antenna_count"
recover_vt $final(slvt_aim) $final(vt_margin) $final(setup_target) 1
report_stage final
report_sram_paths final
report_vt_mix final
report_clock_skew -digits 1

write_def $flow(build)/final/$flow(level).def
write_verilog -remove_cells $route(physical_cells) $flow(build)/final/$flow(level).v
save_stage

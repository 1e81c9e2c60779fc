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
# by one step one way and its output setup the other, and the master of the
# last one moves them by less (final(block_trim_steps), from BUFx4). Of the
# counts and last masters that keep the quadrant's registers within the
# window of the top's own mean at SS, choose_block_clock takes one; if none
# is in the window, the one nearest it. A new cell gets its master at once.
proc last_delay_master {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || ![string match block_clock_delay* [[$driver getInst] getName]]} {
    return ""
  }
  [[$driver getInst] getMaster] getName
}

proc trim_step {master} {
  if {![dict exists $::final(block_trim_steps) $master]} {
    error "no trim step for $master in final(block_trim_steps)"
  }
  dict get $::final(block_trim_steps) $master
}

# Of the candidates whose worst port setup keeps the margin, the one whose
# registers lie nearest the top's own mean; if none keeps it, the one with
# the best worst setup. $at and $worst index a candidate's offset and setup.
proc choose_block_clock {candidates at worst} {
  set best ""
  foreach entry $candidates {
    if {[lindex $entry $worst] >= $::final(setup_margin) &&
        ($best eq "" || abs([lindex $entry $at]) < abs([lindex $best $at]))} {
      set best $entry
    }
  }
  if {$best ne ""} {
    return $best
  }
  foreach entry $candidates {
    if {$best eq "" || [lindex $entry $worst] > [lindex $best $worst]} {
      set best $entry
    }
  }
  return $best
}

proc retune_block_clocks {target step} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [block_clock_offsets $::final(block_clock_scene) slow] offsets top_mean flat
  set_mode $::final(block_clock_scene)
  set window $::final(block_clock_window)
  foreach inst [get_cells -filter "ref_name == $::design(quad)"] {
    set name [get_full_name $inst]
    set offset [dict get $offsets $name]
    set iterm [$block findITerm $name/clk]
    lassign [port_setup $name] into out
    set have [block_delay_cells $iterm]
    set last [last_delay_master $iterm]
    # the offset with no delay cell
    set base [expr {$offset - $have * $step - ($have > 0 ? [trim_step $last] : 0.0)}]
    set fits {}
    set nearest ""
    for {set count 0} {$count <= $::final(block_max_buffers)} {incr count} {
      foreach master [expr {$count > 0 ? $::final(block_trim_cells) : [list ""]}] {
        set moved [expr {$base + $count * $step + ($count > 0 ? [trim_step $master] : 0.0)}]
        set change [expr {$moved - $offset}]
        set worst [expr {min($into + $change, $out - $change)}]
        set distance [expr {abs($moved) > $window ? abs($moved) - $window : 0.0}]
        set candidate [list $count $master $moved $worst]
        if {$nearest eq "" || $distance < [lindex $nearest 4]} {
          set nearest [concat $candidate $distance]
        }
        if {$distance == 0.0} {
          lappend fits $candidate
        }
      }
    }
    set best [choose_block_clock $fits 2 3]
    lassign [expr {$best ne "" ? $best : [lrange $nearest 0 3]}] count master moved worst
    if {$count == $have && ($count == 0 || $master eq $last)} {
      puts [format "%s/clk: input setup %.1f ps, output setup %.1f ps, registers %+.1f ps from the top's, %d delay cells kept" \
        $name $into $out $offset $have]
      continue
    }
    # cells added or taken out nearest the pin, then the last one's master
    for {set n $have} {$n < $count} {incr n} {
      set box [$iterm getBBox]
      set buffer [insert_buffer -buffer_cell $::final(block_buffer) -load_pins [get_pins $name/clk] \
        -buffer_name block_clock_delay -net_name block_clock_delay_net \
        -location [list [um [$box xMin]] [um [$box yMin]]]]
      set_dont_touch [get_cells [$buffer getName]]
    }
    for {set n $have} {$n > $count} {incr n -1} {
      set driver [driver_of [$iterm getNet]]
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
    if {$count > 0} {
      swap_kept [[driver_of [$iterm getNet]] getInst] [$db findMaster $master]
    }
    lassign [port_setup $name] now_into now_out
    puts [format "%s/clk: input setup %.1f ps, output setup %.1f ps, registers %+.1f ps from the top's, %d delay cells, last %s, was %d; now %.1f and %.1f ps, registers %+.1f ps expected" \
      $name $into $out $offset $count [expr {$count > 0 ? $master : "none"}] $have $now_into $now_out $moved]
  }
  report_block_clocks $::final(block_clock_scene) slow
  set_mode [lindex $::timing_by_corner 0 0]
}

# Trim of each quadrant's last delay cell
# A delay cell moves a quadrant's registers by a whole cell, 21.7 ps for
# BUFx4 at SS. On layout run 024 that left quadrants 0 and 1 some 12 ps
# after the top's own registers, and the flat reference, which the
# quadrants' registers make, 5.4 ps after the top's own, so that flat timing
# missed the top's return inputs by 5.1 ps. The last cell before each
# quadrant's clock pin therefore tries each master listed, on the extracted
# wires, which the swap keeps, since the masters share their pins, and
# choose_block_clock takes one, within the window if any master is. The
# cell's two nets are routed again.
proc trim_block_clocks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scene $::final(block_clock_scene)
  # The top's own registers keep their clock through the trials.
  lassign [block_clock_offsets $scene slow] offsets top_mean
  set_mode $scene
  foreach inst [get_cells -filter "ref_name == $::design(quad)"] {
    set name [get_full_name $inst]
    set pin [get_pins $name/clk]
    set iterm [$block findITerm $name/clk]
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![string match block_clock_delay* [[$driver getInst] getName]]} {
      continue
    }
    set cell [$driver getInst]
    set from [[$cell getMaster] getName]
    set tried {}
    foreach master $::final(block_trim_cells) {
      set found [$db findMaster $master]
      if {$found eq "NULL"} {
        error "no master $master for the quadrant clock trim"
      }
      swap_kept $cell $found
      set latency [lindex [block_clock_latency slow [clock_pin_slew $pin $scene]] 0]
      set offset [expr {[clock_pin_arrival $pin $scene] + $latency - $top_mean}]
      lassign [port_setup $name] into out
      lappend tried [list $master $offset [expr {min($into, $out)}]]
      puts [format "%s/clk trim %s: registers %+.1f ps from the top's, worst port setup %.1f ps" \
        $name $master $offset [expr {min($into, $out)}]]
    }
    set fits [lmap entry $tried {
      if {abs([lindex $entry 1]) > $::final(block_clock_window)} {
        continue
      }
      set entry
    }]
    lassign [choose_block_clock [expr {[llength $fits] ? $fits : $tried}] 1 2] master offset worst
    swap_kept $cell [$db findMaster $master]
    puts [format "%s/clk: last delay cell %s, was %s; registers %+.1f ps from the top's, worst port setup %.1f ps" \
      $name $master $from $offset $worst]
  }
  report_block_clocks $scene slow
  set_mode [lindex $::timing_by_corner 0 0]
}

# Clock gates whose enables miss
# The return input buffer's clock gates take their clock early in the tree:
# on layout run 024 at 383 ps at SS, where the budgets' reference register
# took it at 524 ps, so that their enables from l1_ret_valid kept no more
# than the repair reached (0.0 ps; -1.6 ps on the trial layout 025), while
# the data inputs of the registers behind them kept 39.5 ps of hold at FF.
# For each clock gate whose enable misses the target, the buffer that drives
# its clock pin tries the masters listed, on its extracted wires, which the
# swap keeps. A master is kept where the worst enable slack of the gates on
# that buffer improves, while the worst setup over the slow scenes gets no
# worse than it was, or than the target, their total negative slack no
# worse, and the worst hold over the fast scenes keeps the hold margin.
proc scenes_at {corner} {
  lmap entry $::timing_by_corner {
    if {[lindex $entry 2] ne $corner} {
      continue
    }
    lindex $entry 0
  }
}

proc worst_over {scenes kind} {
  set worst 1e9
  foreach scene $scenes {
    set worst [expr {min($worst, [worst_slack -$kind -scene $scene])}]
  }
  return $worst
}

proc negative_over {scenes} {
  set sum 0.0
  foreach scene $scenes {
    set sum [expr {$sum + [total_negative_slack -max -scene $scene]}]
  }
  return $sum
}

proc gate_enables {driver} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $driver] -filter "direction == output"]]
  set enables {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend enables [get_pins [get_full_name $cell]/ENA]
    }
  }
  return $enables
}

proc worst_pin_setup {pins} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF"} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

proc trim_gate_clocks {target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set slow [scenes_at slow]
  set fast [scenes_at fast]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 \
                  -endpoint_path_count 1 -scenes $slow] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {$name ni $drivers} {
      lappend drivers $name
    }
  }
  puts "clock gates under $target ps: [llength $drivers] clock buffers drive them"
  set hold_floor [expr {$::final(hold_target) + $::final(hold_margin)}]
  foreach name $drivers {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    if {$from ni $::final(gate_clock_cells)} {
      puts "$name: $from is not among the gate clock masters, left"
      continue
    }
    set enables [gate_enables $name]
    set global [worst_over $slow max]
    set hold [worst_over $fast min]
    set negative [negative_over $slow]
    set best [list $from [worst_pin_setup $enables] $global $hold $negative]
    foreach master $::final(gate_clock_cells) {
      if {$master eq $from} {
        continue
      }
      swap_kept $inst [$db findMaster $master]
      set local [worst_pin_setup $enables]
      set now [worst_over $slow max]
      set now_hold [worst_over $fast min]
      set now_negative [negative_over $slow]
      if {$local > [lindex $best 1] + 0.05 && $now >= min($global, $target) - 0.001
          && $now_negative >= $negative - 0.1 && $now_hold >= min($hold, $hold_floor)} {
        set best [list $master $local $now $now_hold $now_negative]
      }
    }
    swap_kept $inst [$db findMaster [lindex $best 0]]
    puts [format "%s (%d clock gates): %s, was %s; gate enables %.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
      $name [llength $enables] [lindex $best 0] $from [lindex $best 1] [lindex $best 2] [lindex $best 3]]
  }
  set_mode [lindex $::timing_by_corner 0 0]
}

# The flat reference's offset from the top's own, which the input paths of
# the top's registers lose when timed flat
proc flat_offset {} {
  lassign [block_clock_offsets $::final(block_clock_scene) slow] offsets top_mean flat
  set_mode [lindex $::timing_by_corner 0 0]
  return $flat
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
  # The top's setup is held to the flat reference too: the top's input
  # paths lose its offset where it lies later, the output paths where
  # earlier. The margin covers the offset's own error.
  set flat [flat_offset]
  set target [expr {$final(setup_target) + abs($flat) + $final(flat_margin)}]
  set setup_miss [expr {[worst_slack -max] < $target}]
  set hold_miss [expr {[worst_slack -min] < $final(hold_target)}]
  set ports_bare [llength [bare_ports $final(unbuffered_ports)]]
  set electrical [electrical_misses]
  set clocks_off [block_clocks_off]
  if {!$setup_miss && !$hold_miss && !$ports_bare && !$electrical && !$clocks_off} {
    break
  }
  puts [format "ECO round %d: setup miss %d (flat reference %+.1f ps), hold miss %d, bare ports %d, slew and capacitance misses %d, quadrant clocks off %d" \
    $round $setup_miss $flat $hold_miss $ports_bare $electrical $clocks_off]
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
    trim_block_clocks
    retune_block_clocks $final(setup_target) $final(block_clock_step)
  }
  if {$setup_miss && $round > 1} {
    upsize_output_buffers $final(setup_margin) $final(port_buffer)
  }
  if {$setup_miss} {
    trim_gate_clocks $target
    recover_hold_cells $target $final(hold_recovery_margin)
  }
  unset_dont_use $final(hold_cells)
  unset_dont_use $final(gate_cells)
  if {$setup_miss} {
    repair_timing -setup -setup_margin [expr {max($final(setup_margin), $target + 1.0)}]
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
recover_vt $final(slvt_aim) $final(vt_margin) [expr {$final(setup_target) + abs([flat_offset]) + $final(flat_margin)}] 1
report_block_clocks $final(block_clock_scene) slow
set_mode [lindex $::timing_by_corner 0 0]
report_stage final
report_sram_paths final
report_vt_mix final
report_clock_skew -digits 1

write_def $flow(build)/final/$flow(level).def
write_verilog -remove_cells $route(physical_cells) $flow(build)/final/$flow(level).v
save_stage

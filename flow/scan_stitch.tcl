# Scan chains stitched by location, and the scan enable tree
#
# The level is cut into strips of equal flop count, one a chain, and each
# chain snakes through its strip in an even number of lanes, so that it
# starts and ends at the edge that carries the scan pins. The two stages of
# a synchronizer move as one unit, first stage then second, so no chain can
# end on a first stage. Flops of the segment clock (the ring domain at the
# top) form one run inside one chain, with a lockup latch at each end.

source $::env(FLOW_DIR)/common.tcl

open_stage global_place
read_timing
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# scan flops and synchronizer pairs
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set second_of [dict create]
foreach name [dict keys $flops] {
  foreach {first second} $scan_stitch(sync_stages) {
    if {[regexp $first $name]} {
      set partner [regsub $first $name $second]
      if {![dict exists $flops $partner]} {
        error "synchronizer stage $name has no second stage $partner"
      }
      dict set second_of $name $partner
    }
  }
}
set seconds [dict values $second_of]

# units: {x y size names}
set segment_names {}
if {$scan_stitch(segment_clock) ne ""} {
  foreach inst [all_registers -clock [get_clocks $scan_stitch(segment_clock)] -cells] {
    lappend segment_names [[sta::sta_to_db_inst $inst] getName]
  }
}
set units {}
set segment_units {}
dict for {name inst} $flops {
  if {$name in $seconds} {
    continue
  }
  set members [list $name]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  set unit [concat [center $inst] [llength $members] [list $members]]
  if {$name in $segment_names} {
    lappend segment_units $unit
  } else {
    lappend units $unit
  }
}

set flop_count [dict size $flops]
set segment_count [llength $segment_names]
puts "scan: $flop_count flops, [dict size $second_of] synchronizers, $segment_count on $scan_stitch(segment_clock)"

# Order units in lanes: split into an even number of lanes across the
# strip, each run along the strip, turning at its ends.
proc snake {units across along lanes toward_high} {
  set units [lsort -real -index $across $units]
  set count [llength $units]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set run [lsort -real -index $along [lrange $units $first $last]]
    if {($lane % 2 == 0) != $toward_high} {
      set run [lreverse $run]
    }
    set order [concat $order $run]
  }
  return $order
}

set across [expr {$scan_stitch(strip_axis) eq "y" ? 1 : 0}]
set along [expr {1 - $across}]
set entry_high [expr {$scan_stitch(entry_side) eq "high"}]
set chains $design(scan_chains)
set target [expr {double($flop_count) / $chains}]

# strips of equal flop count
set units [lsort -real -index $across $units]
set chain_units [dict create]
set chain 0
set filled 0
foreach unit $units {
  set room [expr {$chain == $scan_stitch(segment_chain) ? $target - $segment_count : $target}]
  if {$filled + [lindex $unit 2] / 2.0 > $room && $chain < $chains - 1} {
    incr chain
    set filled 0
  }
  dict lappend chain_units $chain $unit
  set filled [expr {$filled + [lindex $unit 2]}]
}

# lane count from the strip's extent, about six microns a lane pair
set orders [dict create]
dict for {chain members} $chain_units {
  set low [lindex [lindex $members 0] $across]
  set high [lindex [lindex $members end] $across]
  set lanes [expr {2 * max(1, round(($high - $low) / $scan_stitch(lane_pair_width)))}]
  dict set orders $chain [snake $members $across $along $lanes [expr {!$entry_high}]]
}

# The segment goes where it adds the least wire to its chain, between
# a lockup latch clocked by the main clock and one clocked by its own.
set segment_at -1
if {$segment_count > 0} {
  set segment_order [snake $segment_units $across $along 2 [expr {!$entry_high}]]
  set order [dict get $orders $scan_stitch(segment_chain)]
  set enter [lrange [lindex $segment_order 0] 0 1]
  set leave [lrange [lindex $segment_order end] 0 1]
  set best ""
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    set a [lrange [lindex $order $i] 0 1]
    set b [lrange [lindex $order [expr {$i + 1}]] 0 1]
    set cost [expr {[distance $a $enter] + [distance $leave $b] - [distance $a $b]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set segment_at $i
    }
  }
}

# connections
set latch_master [$db findMaster $scan_stitch(lockup)]
set buffer_master [$db findMaster $scan_stitch(out_buffer)]
set lengths {}

proc flop_output {name} {
  return [[[$::block findInst $name] findITerm QN] getNet]
}

proc lockup_latch {name data_net clock_net} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set output [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  return $latch
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [expr {$scan_stitch(first_port) + $chain}]
  set scan_in [[$block findBTerm "$design(scan_in)\[$port_index\]"] getNet]
  set scan_out [[$block findBTerm "$design(scan_out)\[$port_index\]"] getNet]

  set sequence {}
  set units [dict get $orders $chain]
  for {set i 0} {$i < [llength $units]} {incr i} {
    foreach name [lindex [lindex $units $i] 3] {
      lappend sequence $name
    }
    if {$chain == $scan_stitch(segment_chain) && $i == $segment_at} {
      lappend sequence lockup_enter
      foreach unit $segment_order {
        foreach name [lindex $unit 3] {
          lappend sequence $name
        }
      }
      lappend sequence lockup_leave
    }
  }

  set net $scan_in
  set previous ""
  set length 0
  foreach name $sequence {
    if {[string match lockup_* $name]} {
      set clock [[[$block findInst $previous] findITerm CLK] getNet]
      set latch [lockup_latch scan_${name}_$port_index $net $clock]
      set location [[$block findInst $previous] getLocation]
      $latch setLocation {*}$location
      $latch setPlacementStatus PLACED
      set net [[$latch findITerm Q] getNet]
      continue
    }
    [[$block findInst $name] findITerm SI] connect $net
    set net [flop_output $name]
    set previous $name
    incr length
  }

  # The scan output was tied low in the netlist: drop its driver and take
  # the chain through a buffer, as the last QN also has functional loads.
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port_index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $scan_out
  $buffer setLocation {*}[[$block findInst $previous] getLocation]
  $buffer setPlacementStatus PLACED
  lappend lengths $length
}

# chain balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $lengths"
puts [format "scan chains: %d to %d flops, %.1f%% apart" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.1 * $shortest} {
  error "scan chains differ by more than 10%"
}

# scan enable tree
# Loads are cut in halves across their longer side until a group fits one
# buffer, each buffer stands at its group's centre, and the buffers are
# grouped the same way level by level up to the port. The nets are left
# free afterwards, so that repairs size the buffers for slew.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

set enable_net [[$block findBTerm $design(scan_enable)] getNet]
$enable_net setDoNotTouch 0
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [center [$iterm getInst]] [list $iterm]]
  }
}
set tree_master [$db findMaster $scan_stitch(enable_buffer)]
set depth 0
set buffers 0
while {[llength $loads] > $scan_stitch(enable_fanout)} {
  set next {}
  set group_index 0
  foreach group [load_groups $loads $scan_stitch(enable_fanout)] {
    set name scan_enable_${depth}_$group_index
    set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 0] / [llength $group]}]
      set y [expr {$y + [lindex $load 1] / [llength $group]}]
    }
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  foreach load $next {
    [lindex $load 2] connect $enable_net
  }
  set loads $next
  incr depth
}
puts "scan enable: $buffers buffers in $depth levels"

global_connect
estimate_parasitics -placement
report_stage scan_stitch
save_stage

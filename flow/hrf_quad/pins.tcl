# Quadrant pins
#
# The outer (west) edge faces the lane ALUs and the scheduler. Its pins
# are grouped by bit slice beside the macros of that slice, with the
# dispatch, tag and writeback control between the two rows. The inner (east)
# edge faces the spine: return link and BIST at the south end, which the
# top mirrors to the die's mid-height, scan pins beside their chains and the
# clock and reset at the middle.

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db grid]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

set track_pitch {M4 0.048 M6 0.064}
set track_offset {M4 0.024 M6 0.032}
set used [dict create]

# Tracks that the supply straps take at the edges, with the spacing that
# wide metal needs.
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $track_pitch $layer]} {
        continue
      }
      set pitch [dict get $track_pitch $layer]
      set offset [dict get $track_offset $layer]
      set reach [expr {$pins(wide_spacing) + $pitch / 4.0}]
      set low [expr {ceil(([um [$box yMin]] - $reach - $offset) / $pitch)}]
      set high [expr {floor(([um [$box yMax]] + $reach - $offset) / $pitch)}]
      foreach {edge at_edge} [list west [expr {[$box xMin] == [$die xMin]}] \
          east [expr {[$box xMax] == [$die xMax]}]] {
        if {$at_edge} {
          for {set track [expr {int($low)}]} {$track <= $high} {incr track} {
            dict set used $edge,$layer,$track 1
          }
        }
      }
    }
  }
}

# Put a pin on the free track of its layer nearest to y.
proc place_edge_pin {name edge y layer} {
  global track_pitch track_offset used width
  set pitch [dict get $track_pitch $layer]
  set offset [dict get $track_offset $layer]
  set track [expr {round(($y - $offset) / $pitch)}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {![dict exists $used $edge,$layer,$candidate]} {
        dict set used $edge,$layer,$candidate 1
        set x [expr {$edge eq "west" ? 0 : $width}]
        set y [expr {$offset + $candidate * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        return
      }
    }
  }
  error "no free $layer track for $name"
}

# Spread pins evenly from y0 to y1, alternating layers.
proc place_pin_run {names edge y0 y1 layers} {
  set count [llength $names]
  set step [expr {($y1 - $y0) / $count}]
  set layer_count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$y0 + ($i + 0.5) * $step}]
    place_edge_pin [lindex $names $i] $edge $y [lindex $layers [expr {$i % $layer_count}]]
  }
}

proc bus {name from to} {
  set bits {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set i $from} {$i != $to + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins of one bit slice, bit by bit: the three operand sources and the
# writeback data, with the lane mask at the start of each lane.
proc slice_pins {slice ascending} {
  set names {}
  for {set k 0} {$k < 128} {incr k} {
    set bit [expr {$ascending ? $k : 127 - $k}]
    set data_bit [expr {128 * $slice + $bit}]
    if {$data_bit % 32 == ($ascending ? 0 : 31)} {
      lappend names "wb_mask\[[expr {$data_bit / 32}]\]"
    }
    foreach source {0 1 2} {
      lappend names "opnd_data\[[expr {512 * $source + $data_bit}]\]"
    }
    lappend names "wb_data\[$data_bit\]"
  }
  return $names
}

# outer edge, north to south
# North-row macros are mirrored, so their bit 0 is at the north end; south
# row macros have bit 0 at the south end.
set control [concat disp_valid disp_ready [bus disp_desc 0 63] opnd_valid [bus opnd_tag 0 23] \
  wb_valid wb_ready [bus wb_addr 0 9] ldone_valid [bus ldone_addr 0 9]]
set outer [concat [slice_pins 0 1] [slice_pins 1 1] $control [slice_pins 2 0] [slice_pins 3 0]]
set outer [lreverse $outer]
place_pin_run $outer west $pins(edge_margin) [expr {$height - $pins(edge_margin)}] $pins(outer_layers)
puts [format "pins: %d on the outer edge, %.2f a micron" [llength $outer] \
  [expr {[llength $outer] / ($height - 2 * $pins(edge_margin))}]]

# inner edge, south to north
set link [concat bist_hold bist_run bist_clear bist_ce bist_we bist_cmp bist_data [bus bist_addr 0 7] \
  [bus bist_fail 0 15] bist_idle lret_credit lret_valid [bus lret_addr 0 9] [bus lret_mask 0 15] \
  [bus lret_data 0 511]]
set link_top [expr {$pins(edge_margin) + [llength $link] / $pins(link_density)}]
place_pin_run $link east $pins(edge_margin) $link_top $pins(inner_layers)

# One pair of scan pins a chain, at the height of the strip the chain
# covers, on M6 between the link pins.
for {set chain 0} {$chain < $design(scan_chains)} {incr chain} {
  set y [expr {($chain + 0.5) * $height / $design(scan_chains)}]
  place_edge_pin "$design(scan_in)\[$chain\]" east [expr {$y - 0.5}] M6
  place_edge_pin "$design(scan_out)\[$chain\]" east [expr {$y + 0.5}] M6
}

set middle [expr {$height / 2}]
place_pin_run {scan_en test_mode clk rst_n} east [expr {$middle - 2}] [expr {$middle + 2}] {M6}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage

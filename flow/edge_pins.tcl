# Pins on the die's edges, one to a free routing track

# Pitch and offset of each pin layer, as tracks.tcl lays them.
set pin_tracks {M4 {0.048 0.024} M5 {0.048 0.024} M6 {0.064 0.032} M7 {0.064 0.032}}
set used_tracks [dict create]
set wide_spacing 0.072

proc edge_of_box {box die} {
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return $edges
}

# Supply straps that reach an edge take their tracks there, with the spacing
# of wide metal. On the south and north edges the rails run along the edge,
# so the via stacks under each strap take the lower pin layers as well.
proc reserve_supply_tracks {} {
  global pin_tracks used_tracks wide_spacing
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set strap_layer [[$box getTechLayer] getName]
        if {![dict exists $pin_tracks $strap_layer]} {
          continue
        }
        foreach edge [edge_of_box $box $die] {
          if {$edge in {west east}} {
            set span [list [um [$box yMin]] [um [$box yMax]]]
            set layers [list $strap_layer]
          } else {
            set span [list [um [$box xMin]] [um [$box xMax]]]
            set layers {}
            foreach {layer grid} $pin_tracks {
              lappend layers $layer
              if {$layer eq $strap_layer} {
                break
              }
            }
          }
          foreach layer $layers {
            lassign [dict get $pin_tracks $layer] pitch offset
            set reach [expr {$wide_spacing + $pitch / 4.0}]
            set low [expr {int(ceil(([lindex $span 0] - $reach - $offset) / $pitch))}]
            set high [expr {int(floor(([lindex $span 1] + $reach - $offset) / $pitch))}]
            for {set track $low} {$track <= $high} {incr track} {
              dict set used_tracks $edge,$layer,$track 1
            }
          }
        }
      }
    }
  }
}

# Put a pin on the free track of its layer nearest to the given position
# along the edge.
proc edge_pin {name edge position layer} {
  global pin_tracks used_tracks
  set die [[ord::get_db_block] getDieArea]
  lassign [dict get $pin_tracks $layer] pitch offset
  set track [expr {round(($position - $offset) / $pitch)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {[dict exists $used_tracks $edge,$layer,$candidate]} {
        continue
      }
      dict set used_tracks $edge,$layer,$candidate 1
      set along [expr {$offset + $candidate * $pitch}]
      switch $edge {
        west { set location [list [um [$die xMin]] $along] }
        east { set location [list [um [$die xMax]] $along] }
        south { set location [list $along [um [$die yMin]]] }
        north { set location [list $along [um [$die yMax]]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      return $along
    }
  }
  error "no free $layer track on the $edge edge for $name"
}

# Spread pins evenly from one position to another, alternating layers.
proc edge_pin_run {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set layer_count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$from + ($i + 0.5) * $step}]
    edge_pin [lindex $names $i] $edge $position [lindex $layers [expr {$i % $layer_count}]]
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

proc check_all_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin"
    }
  }
}

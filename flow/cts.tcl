# Clock trees, with the SRAMs' clock pins hung on the register tree

source $::env(FLOW_DIR)/common.tcl

open_stage place
read_timing

# SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops around them, which costs hold buffers on every
# SRAM input. They go back onto the nearest leaf of the register tree.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $cts(detached_masters)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $cts(detached_pins) && [$iterm getNet] ne "NULL"} {
      lappend detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock pins taken off for the tree: [llength $detached]"

# Clock gates in the fastest threshold: a gate sits about 200 ps early in
# the tree, which its enable loses, and the SLVT gate's setup is 20 ps
# shorter at the slow corner.
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $cts(gate_masters) $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $cts(gate_masters) $name]]
    incr gates
  }
}
puts "clock gates swapped: $gates"

# tree
set_wire_rc -clock -layer $cts(wire_layer)
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  -max_skew $cts(max_skew) -no_inverters
detailed_placement

# leaves of each tree
proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}]
}

proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[$current getName] in $seen} {
      continue
    }
    lappend seen [$current getName]
    set drives_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp $::cts(tree_cell_pattern) $cell]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[is_clock_pin $iterm]} {
        set drives_sink 1
      }
    }
    if {$drives_sink} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# SRAM clock pins back, each on the nearest leaf of its own clock's tree
# The leaves are listed once, before any pin goes back. Listed afresh for
# each pin, they took in the clock buffers of the SRAMs already hung, and
# on layout run 011 six of the sixteen macros were clocked through another
# macro's buffer.
set tree_leaves_of {}
foreach entry $detached {
  set name [lindex $entry 1]
  if {![dict exists $tree_leaves_of $name]} {
    set leaves [tree_leaves [$block findNet $name]]
    if {![llength $leaves]} {
      set leaves [list [$block findNet $name]]
    }
    dict set tree_leaves_of $name $leaves
  }
}
foreach entry $detached {
  lassign $entry iterm name
  set leaves [dict get $tree_leaves_of $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best

  # A buffer of its own at each SRAM clock pin: the pin's load on a shared
  # leaf slowed that leaf's edge to 110 ps at TT and made its flops late.
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -buffer_cell $cts(macro_clock_buffer) -load_pins [get_pins $pin_name] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net \
    -location [list [expr {[um $x] - $cts(macro_clock_offset)}] [um $y]]]
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "  %s on %s, %.1f um from its driver" $pin_name [$best getName] [um $best_distance]]
}
detailed_placement

# clock wires of the detached pins get their estimate too
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $flow(build)/cts/latency.rpt
report_stage cts
save_stage

# Threshold mix of the top
# The repairs reach for SLVT wherever a path is short, and the kept buffers
# at the quadrant pins are SLVT, so on layout run 014 the top held 31.9%
# SLVT cells against the 32% of the specification. Cells off the clock
# trees whose every setup path keeps a wide margin go back to LVT, which has
# the same footprint and pins, so nothing moves and no wire changes. A swap
# that leaves a path under the setup target is undone. The same step at
# placement, on estimated wires and ideal clocks, moved the later tree and
# repairs so far that the final stage ended at -19.0 ps, so it runs on the
# extracted layout only.
proc slvt_share {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $total
}

proc slow_modes {} {
  if {![info exists ::timing_by_corner]} {
    return $::design(timing_modes)
  }
  lmap entry $::timing_by_corner {
    if {[lindex $entry 2] ne "slow"} {
      continue
    }
    lindex $entry 0
  }
}

proc worst_setup {modes} {
  set worst 1e9
  foreach mode $modes {
    set_mode $mode
    set worst [expr {min($worst, [worst_slack -max])}]
  }
  return $worst
}

# The kept cells keep their flag; only the threshold changes.
proc swap_kept {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

proc recover_vt {aim margin target kept_cells} {
  lassign [slvt_share] slvt total
  set excess [expr {$slvt - int(floor($aim * $total))}]
  puts [format "threshold mix: SLVT %d of %d cells (%.1f%%), aim %.0f%%" $slvt $total \
    [expr {100.0 * $slvt / $total}] [expr {100.0 * $aim}]]
  if {$excess <= 0} {
    return
  }
  set db [ord::get_db]
  set modes [slow_modes]

  # worst setup slack at each candidate's output in every slow scene
  set slack [dict create]
  foreach mode $modes {
    set_mode $mode
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1 || [sta::is_clock [lindex $outputs 0]]} {
        continue
      }
      set value [get_property [lindex $outputs 0] slack_max]
      if {$value eq "" || $value eq "INF"} {
        continue
      }
      set name [get_full_name $cell]
      if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
      }
    }
  }

  # widest margins first
  set ranked [lsort -real -decreasing -index 1 [lmap {name value} $slack { list $name $value }]]
  set block [ord::get_db_block]
  set swapped {}
  foreach entry $ranked {
    lassign $entry name value
    if {$value < $margin || [llength $swapped] >= $excess} {
      break
    }
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    if {$kept && !$kept_cells} {
      continue
    }
    set from [[$inst getMaster] getName]
    set to [$db findMaster [regsub {_SL$} $from _L]]
    if {$to eq "NULL"} {
      continue
    }
    swap_kept $inst $to
    lappend swapped [list $name $from]
  }

  # undo the swaps on any path that now misses the target
  for {set pass 0} {$pass < 3 && [worst_setup $modes] < $target} {incr pass} {
    set on_paths {}
    foreach mode $modes {
      set_mode $mode
      foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {![$pin is_top_level_port]} {
            dict set on_paths [get_full_name [$pin instance]] 1
          }
        }
      }
    }
    set kept {}
    foreach entry $swapped {
      lassign $entry name from
      if {[dict exists $on_paths $name]} {
        swap_kept [$block findInst $name] [$db findMaster $from]
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  set_mode [lindex $modes 0]
  lassign [slvt_share] slvt total
  puts [format "threshold mix: %d cells back to LVT, SLVT now %d of %d (%.1f%%), worst setup %.1f ps" \
    [llength $swapped] $slvt $total [expr {100.0 * $slvt / $total}] [worst_setup $modes]]
}

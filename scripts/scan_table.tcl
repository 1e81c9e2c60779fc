# Scan chain table: tclsh scan_table.tcl SHIFT_LOG QUAD_TRACE_LOG TOP_TRACE_LOG

lassign $argv shift_log quad_log top_log
foreach file [list $shift_log $quad_log $top_log] {
  if {$file eq "" || ![file exists $file]} {
    puts "FAIL scan table: [expr {$file eq "" ? "a log is not named" : "$file does not exist"}]"
    exit 1
  }
}

proc lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  split $text \n
}

# Shift run: one line a chain
set chains [dict create]
set verdict ""
foreach line [lines $shift_log] {
  if {[regexp {^chain (\d+): (\d+) flops, (inverting|not inverting), (\d+) bits shifted through} $line -> chain flops sense bits]} {
    dict set chains $chain [list $flops $sense "$bits bits compared"]
  } elseif {[regexp {^ERROR chain (\d+): (.*)$} $line -> chain message]} {
    dict set chains $chain [list - - "FAIL, $message"]
  } elseif {[regexp {^SCAN SHIFT (PASS|FAIL)$} $line -> verdict]} {
  }
}
if {[dict size $chains] != 72 || $verdict eq ""} {
  puts "FAIL scan table: $shift_log holds [dict size $chains] of 72 chains and [expr {$verdict eq "" ? "no" : "a"}] verdict"
  exit 1
}

# Traces of the final DEF files
set traces {}
foreach {level file} [list hrf_quad $quad_log hailstone_rf $top_log] {
  set found 0
  foreach line [lines $file] {
    if {[regexp {^chains: (\d+) chains traced, (\d+) to (\d+) flops \(([\d.]+)% apart\), (\d+) flops on chains of (\d+)} $line \
          -> count low high spread on total]} {
      lappend traces $level $count $low $high $spread $on $total
      set found 1
    }
  }
  if {!$found} {
    puts "FAIL scan table: $file has no chain trace"
    exit 1
  }
}

# Runs of chains with the same figures, by level
proc range {first last} {
  expr {$first == $last ? $first : "$first to $last"}
}
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - chains"
puts "     - level"
puts "     - flops each"
puts "     - inverting"
puts "     - shift simulation"
foreach {level first last} {hrf_quad 0 63 hailstone_rf 64 71} {
  # Quadrant chains that agree in all four quadrants are listed once.
  set merged [dict create]
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict lappend merged [dict get $chains $chain] $chain
  }
  dict for {figures members} $merged {
    lassign $figures flops sense result
    set locals [lsort -integer -unique [lmap chain $members { expr {$chain % 16} }]]
    set each [expr {$level eq "hrf_quad" && [llength $members] == 4 * [llength $locals]}]
    set numbers [expr {$each ? $locals : $members}]
    set runs {}
    set start [lindex $numbers 0]
    set previous $start
    foreach value [lrange $numbers 1 end] {
      if {$value != $previous + 1} {
        lappend runs [range $start $previous]
        set start $value
      }
      set previous $value
    }
    lappend runs [range $start $previous]
    set label [join $runs ", "]
    if {$each} {
      set label "$label of each quadrant"
    }
    puts "   * - $label"
    puts "     - ``$level``"
    puts "     - $flops"
    puts "     - [expr {$sense eq "inverting" ? "yes" : "no"}]"
    puts "     - $result"
  }
}
puts ""
foreach {level count low high spread on total} $traces {
  puts "``$level``: $count chains traced in the final DEF, $low to $high flops ($spread% apart), $on of $total scan flops on a chain."
}
puts "Scan shift simulation: SCAN SHIFT $verdict."

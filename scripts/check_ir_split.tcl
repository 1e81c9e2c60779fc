# Static IR drop of each level against its share of the block's 3%

package require json

# The specification's split: the quadrant's drop and the top's add up.
set shares [dict create hrf_quad 1.0 hailstone_rf 2.0]
set total_limit 3.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL IR split: $message"
}

if {[llength $argv] != 2} {
  puts "FAIL IR split: give the quadrant's and the top's sign-off run folders"
  exit 1
}

# Worst static drop of a run, in percent of the supply, from its report
proc worst_drop {folder} {
  set file [file join $folder report.json]
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    error "$file is not readable JSON"
  }
  if {![dict exists $report checks ir]} {
    error "$file has no ir check"
  }
  set check [dict get $report checks ir]
  if {![dict exists $check figures ir_drop_pct]} {
    set status [expr {[dict exists $check status] ? [dict get $check status] : "unknown"}]
    error "the ir check of $file gives no ir_drop_pct (status $status)"
  }
  # A figure is an object whose value is the number.
  set figure [dict get $check figures ir_drop_pct]
  if {[catch {dict get $figure value} value]} {
    error "the ir_drop_pct of $file has no value: $figure"
  }
  if {![string is double -strict $value] || $value < 0} {
    error "the ir_drop_pct of $file is not a drop: $value"
  }
  set name [expr {[dict exists $report name] ? [dict get $report name] : ""}]
  return [list $value $name [dict get $check status]]
}

set total 0.0
set read 0
foreach level {hrf_quad hailstone_rf} folder $argv {
  if {[catch {worst_drop $folder} result]} {
    fail "$level: $result"
    continue
  }
  lassign $result drop name status
  if {$name ne "" && $name ne $level} {
    fail "$folder is a run of $name, not of $level"
    continue
  }
  set share [dict get $shares $level]
  puts [format "IR split: %s worst static drop %.3f%% (share %.1f%%, sign-off ir check %s) from %s" \
    $level $drop $share $status $folder]
  if {$drop > $share} {
    fail [format "%s drops %.3f%%, over its share of %.1f%%" $level $drop $share]
  }
  set total [expr {$total + $drop}]
  incr read
}

# The drops add, since the top feeds each quadrant's supply pins.
if {$read == 2} {
  puts [format "IR split: quadrant and top together %.3f%% of %.1f%%" $total $total_limit]
  if {$total > $total_limit} {
    fail [format "the levels together drop %.3f%%, over %.1f%%" $total $total_limit]
  }
}

if {$failures > 0} {
  puts "IR split: FAIL"
  exit 1
}
puts "IR split: PASS"
exit 0

# Rows of the port budget table, from the budget sessions in DIR

set dir [lindex $argv 0]
set modes {func mbist shift}
set groups {disp opnd wb ldone lret bist scan}
set failed 0

proc read_figures {file} {
  set figures [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+) (in|out) (.*)$} $line -> group direction rest]} {
      dict set figures "$group $direction" [dict create {*}[lrange $rest 0 end]]
    }
  }
  close $channel
  return $figures
}

foreach mode $modes {
  foreach side {quadrant top} {
    set file $dir/budgets_${side}_$mode.txt
    set result $dir/budgets_${side}_$mode.result
    if {![file exists $file] || ![file exists $result]} {
      puts "FAIL budget table: $file or its result does not exist"
      set failed 1
      continue
    }
    set channel [open $result]
    set verdict [gets $channel]
    close $channel
    if {$verdict ne "PASS"} {
      puts "FAIL budget table: the $side session of $mode says $verdict"
      set failed 1
    }
    set figures($side,$mode) [read_figures $file]
  }
}
if {$failed} {
  exit 1
}

proc figure {side mode key name} {
  set figures $::figures($side,$mode)
  if {![dict exists $figures $key $name]} {
    return -
  }
  dict get $figures $key $name
}

# A budget that changes in shift is given as "func (shift)".
proc per_mode {values} {
  lassign $values func mbist shift
  if {$func eq $mbist && $func eq $shift} {
    return $func
  }
  if {$func eq $mbist} {
    return "$func ($shift)"
  }
  return [join $values " / "]
}

proc slack_difference {budget_top budget_quad share} {
  if {![string is double -strict $share] || ![string is double -strict $budget_quad]} {
    return -
  }
  format %.1f [expr {$budget_quad - $budget_top - $share}]
}

puts "   * - group"
puts "     - dir"
puts "     - top budget"
puts "     - top's share (budget, measured)"
puts "     - quadrant budget"
puts "     - top side slack"
puts "     - quadrant side slack"
puts "     - flat slack"
foreach group $groups {
  foreach direction {in out} {
    set key "$group $direction"
    if {![dict exists $figures(quadrant,func) $key] && ![dict exists $figures(top,func) $key]} {
      continue
    }
    set top_budgets {}
    set quad_budgets {}
    set share_budgets {}
    set shares {}
    set top_slacks {}
    set quad_slacks {}
    set flat_slacks {}
    foreach mode $modes {
      set top_budget [figure top $mode $key top_budget]
      set quad_budget [figure quadrant $mode $key quadrant_budget]
      set share [figure top $mode $key top_share]
      lappend top_budgets $top_budget
      lappend quad_budgets $quad_budget
      if {[string is double -strict $top_budget] && [string is double -strict $quad_budget]} {
        lappend share_budgets [format %.1f [expr {$quad_budget - $top_budget}]]
      } else {
        lappend share_budgets -
      }
      lappend shares $share
      lappend top_slacks [slack_difference $top_budget $quad_budget $share]
      lappend quad_slacks [figure quadrant $mode $key quadrant_slack]
      lappend flat_slacks [figure top $mode $key flat_slack]
    }
    set top_budget [lindex $top_budgets 0]
    puts "   * - ``$group``"
    puts "     - $direction"
    puts "     - [expr {$top_budget eq "0.0" ? "register" : [per_mode $top_budgets]}]"
    puts "     - [per_mode $share_budgets], [lindex $shares 0]"
    puts "     - [per_mode $quad_budgets]"
    puts "     - [join $top_slacks { / }]"
    puts "     - [join $quad_slacks { / }]"
    puts "     - [join $flat_slacks { / }]"
  }
}

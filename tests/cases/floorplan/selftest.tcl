# Runs the floorplan check on each test layout of cases.txt, or writes the
# layouts: tclsh selftest.tcl run|generate OPENROAD CHECK OUT_DIR

lassign $argv mode openroad check out_dir
set here [file dirname [file normalize [info script]]]
set root [file normalize $here/../../..]

proc read_cases {} {
  set cases {}
  set channel [open $::here/cases.txt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set options [dict create]
    foreach option [lrange $line 4 end] {
      regexp {^(\w+)=(.*)$} $option -> key value
      dict set options $key $value
    }
    lappend cases [list {*}[lrange $line 0 3] $options]
  }
  close $channel
  return $cases
}

set cases [read_cases]
file mkdir $out_dir

# layouts
if {$mode eq "generate"} {
  set names {}
  foreach item $cases {
    lassign $item name level expect pattern options
    if {![dict exists $options def]} {
      lappend names $name
    }
    if {[dict exists $options routed]} {
      lappend names [dict get $options routed]
    }
  }
  foreach name [lsort -unique $names] {
    set ::env(CASE) $name
    set ::env(OUT_DIR) $here
    if {[catch {exec $openroad -no_init -exit $here/make_cases.tcl > $out_dir/$name.generate.log 2>@1}]} {
      puts "layout $name: FAILED, see $out_dir/$name.generate.log"
      exit 1
    }
    puts "layout $name written"
  }
  exit 0
}

# checks
set passed 0
set failed 0
foreach item $cases {
  lassign $item name level expect pattern options
  foreach key {DEF SETTINGS NETLIST ROUTED_DEF RTL_DIR CHECKS} {
    unset -nocomplain ::env($key)
  }
  set ::env(LEVEL) $level
  set layout [expr {[dict exists $options def] ? [dict get $options def] : $name}]
  set ::env(DEF) $here/$layout.def.gz
  if {$level eq "hrf_quad"} {
    set ::env(NETLIST) $here/quad_netlist.v.gz
    set ::env(CHECKS) "keepouts pins macros chains layers vt"
  } else {
    set ::env(SETTINGS) $here/hailstone_rf.tcl
    set ::env(RTL_DIR) $here/rtl
  }
  dict for {key value} $options {
    switch $key {
      settings { set ::env(SETTINGS) $here/$value }
      routed { set ::env(ROUTED_DEF) $here/$value.def.gz }
      rtl { set ::env(RTL_DIR) [file normalize $here/$value] }
      checks { set ::env(CHECKS) $value }
    }
  }

  set log $out_dir/$name.log
  set status [catch {exec $openroad -no_init -exit $check > $log 2>@1}]
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel

  # The failing checks must be exactly the expected one, and its line
  # must be there.
  set failing {}
  foreach line $lines {
    if {[regexp {^(\w+)\s+FAIL \(\d+\)$} $line -> group]} {
      lappend failing $group
    }
    if {[regexp {^FAIL input:} $line]} {
      lappend failing input
    }
  }
  set problems {}
  if {$expect eq "pass"} {
    if {$status != 0 || [llength $failing] > 0} {
      lappend problems "expected to pass, failed [join $failing {, }]"
    }
  } else {
    if {$status == 0} {
      lappend problems "the check passed"
    }
    if {$failing ne [list $expect]} {
      lappend problems "failing checks are {$failing}, expected {$expect}"
    }
    if {[lsearch -regexp $lines $pattern] < 0} {
      lappend problems "no line matches {$pattern}"
    }
  }
  if {[llength $problems] == 0} {
    puts [format "%-24s %s" $name [expr {$expect eq "pass" ? "passes" : "fails in $expect, as it must"}]]
    incr passed
  } else {
    puts [format "%-24s WRONG: %s (log %s)" $name [join $problems {; }] $log]
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

# Clock arrival at the port registers of both levels, read in the flat timing session

set port_clock_failures {}
proc port_clock_fail {message} {
  lappend ::port_clock_failures $message
  puts "FAIL port clocks $::label: $message"
}
proc port_clocks_passed {} {
  return [expr {[llength $::port_clock_failures] == 0}]
}
proc port_clock_verdict {} {
  set file [open $::out/port_clocks.result w]
  if {[port_clocks_passed]} {
    puts $file "PASS"
    puts "port clocks $::label: PASS"
  } else {
    puts $file "FAIL [llength $::port_clock_failures] misses, such as [lindex $::port_clock_failures 0]"
    puts $file [join $::port_clock_failures \n]
    puts "port clocks $::label: FAIL"
  }
  close $file
}

# Early and late arrival of the rising main clock at a register's clock pin,
# taken from the timer's own arrival report.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc is_flop {cell} {
  set master [get_property $cell ref_name]
  return [expr {[regexp {^S?DFF|^SDF} $master] && ![get_property $cell is_hierarchical]}]
}

proc flop_clock_pin {cell} {
  return [get_pins -quiet -of_objects $cell -filter "name == CLK"]
}

# The registers at one end of a port path: the startpoints ahead of a pin or
# the endpoints behind it. Ports, macros and clock gates are left out.
proc path_ends {pin side} {
  if {$side eq "launch"} {
    set ends [get_fanin -to $pin -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pin -endpoints_only -flat]
  }
  set flops {}
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[is_flop $cell]} {
      lappend flops [get_full_name [flop_clock_pin $cell]]
    }
  }
  return [lsort -unique $flops]
}

if {!$::clock_tree_built} {
  port_clock_fail "the clocks are ideal, so there is no arrival to judge before the tree is built"
  port_clock_verdict
  return
}

# Limit
# Port registers must lie within 5% of the period or 30 ps of the mean
# arrival, whichever is wider, as the sign-off clocks check reports its bound.
set clock [get_clocks clk]
set period [get_property $clock period]
set limit [expr {max(0.05 * $period, 30.0)}]

# Mean over every rising-edge register of the main clock, macros and clock
# gates left out, as for the port budgets
set arrival [dict create]
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![is_flop $cell]} {
    continue
  }
  set time [clock_arrival $pin]
  if {$time eq ""} {
    continue
  }
  dict set arrival [get_full_name $pin] $time
  set sum [expr {$sum + $time}]
  incr count
}
if {$count == 0} {
  port_clock_fail "no register of clk has a clock arrival"
  port_clock_verdict
  return
}
set mean [expr {$sum / $count}]

# Port paths, grouped by interface
# Links between the top and each quadrant come first, then the top's own
# ports. An index is dropped from a name to give its interface. The ring
# ports belong to ring_clk, and scan_en and test_mode load every scan flop
# or the clock mux, so these are left out.
set groups [dict create]
proc add_pin {group pin} {
  dict lappend ::groups $group $pin
}
foreach quad $quads {
  foreach pin [get_pins $quad/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk scan_en test_mode}} {
      continue
    }
    add_pin "$quad [regsub {\[\d+\]$} $name {}] ([get_property $pin direction])" $pin
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|ring_.*|q\d_.*|scan_.*|test_mode)$} $name]} {
    continue
  }
  add_pin "top [regsub {\[\d+\]$} $name {}] ([get_property $port direction])" $port
}

set report [open $out/port_clocks.rpt w]
puts $report [format "clk at %s: period %.1f ps, mean arrival %.1f ps over %d registers, limit %.1f ps" \
  $label $period $mean $count $limit]
puts $report [format "%-40s %-14s %6s %9s %9s %9s %9s" group side flops earliest latest offset spread]
set worst_offset 0.0
set worst_group ""
dict for {group pins} $groups {
  set sides [dict create]
  foreach pin $pins {
    foreach end {launch capture} {
      foreach flop [path_ends $pin $end] {
        set side [expr {[regexp {^(u_quad\d)/} $flop -> quad] ? "$quad side" : "top side"}]
        dict lappend sides $side $flop
      }
    }
  }
  set group_times {}
  set lines {}
  dict for {side flops} $sides {
    set times {}
    foreach flop [lsort -unique $flops] {
      if {![dict exists $arrival $flop]} {
        port_clock_fail "$flop on $group has no arrival of clk"
        continue
      }
      lappend times [dict get $arrival $flop]
    }
    if {[llength $times] == 0} {
      continue
    }
    set group_times [concat $group_times $times]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set offset [expr {max($latest - $mean, $mean - $earliest)}]
    lappend lines [list $side [llength $times] $earliest $latest $offset]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_group "$group, $side"
    }
    if {$offset > $limit} {
      port_clock_fail [format "%s, %s: arrivals %.1f to %.1f ps lie up to %.1f ps from the mean %.1f ps, over %.1f ps" \
        $group $side $earliest $latest $offset $mean $limit]
    }
  }
  if {[llength $group_times] == 0} {
    continue
  }
  # spread between the two ends of the link, for the record
  set spread [expr {[tcl::mathfunc::max {*}$group_times] - [tcl::mathfunc::min {*}$group_times]}]
  foreach line $lines {
    puts $report [format "%-40s %-14s %6d %9.1f %9.1f %9.1f %9.1f" $group {*}$line $spread]
  }
}
close $report

puts [format "port clocks %s: mean arrival %.1f ps, worst offset %.1f ps (%s), limit %.1f ps" \
  $label $mean $worst_offset $worst_group $limit]
port_clock_verdict

# Partition clocks against the top's own registers
#
# The constraints count every port budget from the mean clock arrival of
# the rising-edge registers. At the top alone that mean is the top's own
# registers; timed flat, with each partition resolved to its netlist, it is
# mostly the partitions' registers, which are 89% of the block's. A
# partition whose registers are clocked later than the top's therefore moves
# the flat reference later, and every input path of the top's own registers
# loses that much setup. The partition's timing view has no register, so its
# registers' mean arrival is its clock pin's arrival plus the mean latency
# that the partition's latency step measured inside it
# (views/<level>_<corner>.latency), at the input transition that the top's
# wiring gives its clock pin.

# Midway between the early and late arrival of the clock's rising edge at a
# pin, in the given scene, as the constraints' mean takes it
proc clock_pin_arrival {pin scene} {
  set clock [lindex [get_clocks clk] 0]
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of clk at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Midway between the least and greatest rising transition at a pin, in the
# given scene
proc clock_pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 6 $pin]
  if {![regexp {\^\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> least greatest]} {
    error "no rising transition at [get_full_name $pin] in $scene: $text"
  }
  return [expr {($least + $greatest) / 2.0}]
}

# Mean latency and register count of the partition at a corner, for an
# input transition at its clock pin, interpolated in the partition's table
proc block_clock_latency {corner slew} {
  set name $::env(QUAD_VIEWS)/$::design(quad)_$corner.latency
  if {![file exists $name]} {
    error "$name does not exist: the partition's clock latency was not measured"
  }
  set file [open $name]
  set table {}
  set registers ""
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^slew\s+(\S+)\s+latency\s+(\S+)\s+registers\s+(\d+)$} $line -> at latency count]} {
      close $file
      error "$name: line not understood: $line"
    }
    lappend table [list $at $latency]
    set registers $count
  }
  close $file
  set table [lsort -real -index 0 $table]
  if {[llength $table] < 2} {
    error "$name holds fewer than two transitions"
  }
  if {$slew < [lindex $table 0 0] || $slew > [lindex $table end 0]} {
    error [format "%s: input transition %.1f ps lies outside the table (%s to %s ps)" \
      $name $slew [lindex $table 0 0] [lindex $table end 0]]
  }
  for {set i 1} {$i < [llength $table]} {incr i} {
    lassign [lindex $table [expr {$i - 1}]] x0 y0
    lassign [lindex $table $i] x1 y1
    if {$slew <= $x1} {
      return [list [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}] $registers]
    }
  }
}

# {quadrant offset ...}: each partition's register mean minus the top's own,
# the top's mean, and the flat mean's offset from it, in one scene
proc block_clock_offsets {scene corner} {
  # The constraints' helper lists the session's scenes; it is narrowed to
  # this one, in its own mode, as the final stage narrows it for the budgets.
  set_mode $scene
  set ::block_clock_scene $scene
  rename ::sta::scenes ::sta::scenes_of_session
  proc ::sta::scenes {} {
    lmap item [::sta::scenes_of_session] {
      if {[$item name] ne $::block_clock_scene} {
        continue
      }
      set item
    }
  }
  set failed [catch {::clock_arrival::sinks clk} sinks]
  rename ::sta::scenes {}
  rename ::sta::scenes_of_session ::sta::scenes
  if {$failed} {
    error $sinks
  }
  if {![dict exists $sinks $scene]} {
    error "no register of clk is timed in $scene"
  }
  set own [dict get $sinks $scene]
  set top_mean [::clock_arrival::mean $own]
  set top_count [dict size $own]
  set offsets [dict create]
  set weighted 0.0
  set count $top_count
  foreach inst [get_cells -filter "ref_name == $::design(quad)"] {
    set name [get_full_name $inst]
    set pin [get_pins $name/clk]
    lassign [block_clock_latency $corner [clock_pin_slew $pin $scene]] latency registers
    set offset [expr {[clock_pin_arrival $pin $scene] + $latency - $top_mean}]
    dict set offsets $name $offset
    set weighted [expr {$weighted + $offset * $registers}]
    incr count $registers
  }
  return [list $offsets $top_mean [expr {$weighted / $count}]]
}

proc report_block_clocks {scene corner} {
  lassign [block_clock_offsets $scene $corner] offsets top_mean flat
  foreach {name offset} $offsets {
    puts [format "%s registers %+.1f ps from the top's mean of %.1f ps (%s)" $name $offset $top_mean $scene]
  }
  puts [format "flat mean %+.1f ps from the top's mean (%s)" $flat $scene]
  return $offsets
}

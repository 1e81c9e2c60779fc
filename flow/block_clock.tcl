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
# that the view step measured inside the partition (views/<level>_<corner>.clock).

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

# Mean latency and register count of the partition at a corner
proc block_clock_latency {corner} {
  set name $::env(QUAD_VIEWS)/$::design(quad)_$corner.clock
  if {![file exists $name]} {
    error "$name does not exist: the partition's views hold no clock latency"
  }
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {mean_latency\s+(\S+)} $text -> latency] || ![regexp {registers\s+(\d+)} $text -> registers]} {
    error "$name cannot be read"
  }
  return [list $latency $registers]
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
  lassign [block_clock_latency $corner] latency registers
  set offsets [dict create]
  set weighted 0.0
  set count $top_count
  foreach inst [get_cells -filter "ref_name == $::design(quad)"] {
    set name [get_full_name $inst]
    set offset [expr {[clock_pin_arrival [get_pins $name/clk] $scene] + $latency - $top_mean}]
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

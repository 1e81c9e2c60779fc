# Checks and repairs shared by the final stages of both levels

# Ports
# A port must meet a buffer or an inverter before any logic. Repair can
# take out the buffer that the pin stage put there, as it did at wb_valid
# of the quadrant on layout run 013, so each round looks again.
proc is_buffer_master {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc bare_ports {skip} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $skip} {
      continue
    }
    foreach iterm [$net getITerms] {
      set wanted [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
      if {[$iterm getIoType] eq $wanted && ![is_buffer_master [[$iterm getInst] getMaster]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}

proc buffer_bare_ports {cell skip} {
  set bare [bare_ports $skip]
  foreach port $bare {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name bare_port_buffer -net_name bare_port_net]
    set_dont_touch [get_cells [$buffer getName]]
  }
  puts "ports buffered here: [llength $bare] ([join $bare {, }])"
}

# Slew and capacitance
# A hold cell that the repair puts in front of a far macro pin can drive
# the whole wire alone: on layout run 013 one HB1 reached a slew of 402 ps
# at SS against the limit of 320 ps. Each round counts the misses in every
# scene and repairs them after the timing repair.
proc electrical_misses {} {
  set modes [lmap entry $::timing_by_corner { lindex $entry 0 }]
  set count 0
  foreach mode $modes {
    set_mode $mode
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
  }
  set_mode [lindex $modes 0]
  return $count
}

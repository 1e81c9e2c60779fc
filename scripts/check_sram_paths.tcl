# Setup slack of the functional SRAM paths of a level, in the functional mode at SS

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set ::env(KIT) $::env(FLOW_HOME)/platforms/asap7
set ::env(STAGE) check
set ::env(BUILD_DIR) $root/build/$level
set ::env(FLOW_DIR) $root/flow
set ::env(SDC_DIR) [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$root/constraints/$level"}]
foreach {name value} [list NETLIST "" QUAD_VIEWS $root/build/hrf_quad/views THREADS 2] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set limit_ps 40.0
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "place"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$root/build/$level/$stage/$level.def"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# From the clock tree on, the constraints take the clocks as propagated.
if {$stage ni {floorplan macros grid pins scan_swap global_place scan_stitch place}} {
  set ::clock_tree_built 1
}

source $::env(FLOW_DIR)/common.tcl
if {![file exists $def_file]} {
  puts "FAIL sram: $def_file does not exist"
  exit 1
}
read_kit_liberty
read_kit_lefs
read_def $def_file
read_timing func

# Extracted parasitics where the layout has them, else placement estimates.
if {$spef_file ne ""} {
  read_spef $spef_file
  set source "$stage stage, extracted parasitics $spef_file"
} else {
  estimate_parasitics -placement
  set source "$stage stage, placement estimates (estimate)"
}
if {[info exists ::clock_tree_built]} {
  append source ", propagated clocks"
} else {
  append source ", ideal clocks"
}

# Address, enables and write data in, read data out; clocks left out.
set sram_cells [get_cells -filter "ref_name =~ fake*"]
if {[llength $sram_cells] == 0} {
  puts "FAIL sram: no SRAM macros in $def_file"
  exit 1
}
set worst [dict create]
set count 0
set tied_pins 0
foreach pin [get_pins -of_objects $sram_cells] {
  set name [get_property $pin lib_pin_name]
  if {[regexp {^(clk|rclk|wclk)$} $name]} {
    continue
  }
  set direction [get_property $pin direction]
  set kind [expr {$direction eq "output" ? "read data" : "inputs"}]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string is alpha $slack]} {
    # Pins tied to a constant (the staging macros' write mask) carry no path.
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    set tied [expr {[llength $drivers] > 0}]
    foreach driver $drivers {
      if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 0
      }
    }
    if {$tied} {
      incr tied_pins
    } else {
      puts "FAIL sram: [get_full_name $pin] has no timed path"
      incr count
    }
    continue
  }
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slack [get_full_name $pin]]
  }
}

# slack is in the library's time unit, ps
set failed $count
dict for {kind item} $worst {
  lassign $item slack pin
  puts [format "sram: worst setup slack of the SRAM %s %.1f ps at %s" $kind $slack $pin]
  if {$slack < $limit_ps} {
    puts [format "FAIL sram: %s slack %.1f ps is under %.0f ps" $kind $slack $limit_ps]
    incr failed
  }
}
puts "sram: $level, functional mode, [llength $sram_cells] macros, $tied_pins pins tied to constants, $source"
if {$failed > 0} {
  puts "SRAM path check of $level: FAIL"
  exit 1
}
puts "SRAM path check of $level: PASS"
exit 0

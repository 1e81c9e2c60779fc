# Targets of both levels' final layouts that the floorplan check does not judge

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7
set quad_def $::env(QUAD_DEF)
set top_def $::env(TOP_DEF)
set quad_views [expr {[info exists ::env(QUAD_VIEWS)] ? $::env(QUAD_VIEWS) : "$root/build/hrf_quad/views"}]

set slvt_limit 0.32
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL targets: $message"
}
proc finish {} {
  if {$::failures > 0} {
    puts "targets: FAIL ($::failures)"
    exit 1
  }
  puts "targets: PASS"
  exit 0
}

foreach file [list $quad_def $top_def $quad_views/hrf_quad.lef] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {$failures > 0} {
  finish
}

# The quadrant's settings give the start and the placed band. A case file
# may change them, for the self-test.
foreach name {NETLIST SDC_DIR} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set ::env(QUAD_VIEWS) $quad_views
source $root/flow/hrf_quad.tcl
if {[info exists ::env(SETTINGS_CASE)] && $::env(SETTINGS_CASE) ne ""} {
  source $::env(SETTINGS_CASE)
}

# Cell sizes come from the LEFs alone, so both DEFs can be read as text.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_lef $quad_views/hrf_quad.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Die, components and their masters from a DEF
proc read_layout {file} {
  set channel [open $file]
  set units 0
  set die {}
  set components {}
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^COMPONENTS \d+} $line]} {
      set in_components 1
      continue
    }
    if {$in_components} {
      if {[regexp {^END COMPONENTS} $line]} {
        break
      }
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $line -> name master rest]} {
        set orient ""
        regexp {\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;} $rest -> orient
        lappend components [list [string map {\\ {}} $name] $master $orient]
      }
    }
  }
  close $channel
  if {$units == 0 || [llength $die] != 4 || [llength $components] == 0} {
    error "$file has no units, die area or components"
  }
  lassign $die x0 y0 x1 y1
  return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}] $components]
}

# Area and threshold counts of a layout's components
proc tally {components} {
  set counts [dict create cells 0 cell_area 0.0 macro_area 0.0 RVT 0 LVT 0 SLVT 0 physical 0 filler 0 unknown {}]
  foreach item $components {
    lassign $item name master_name
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      dict lappend counts unknown $master_name
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    # Fillers and decaps are left out of the utilization; taps stay in, as
    # in the placed figure.
    if {[regexp {^(FILLER|DECAP)} $master_name]} {
      dict incr counts filler
      continue
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[regexp {^TAPCELL} $master_name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    switch -regexp -- $master_name {
      {_ASAP7_75t_R$} { dict incr counts RVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      default { dict lappend counts unknown $master_name }
    }
  }
  return $counts
}

set levels [dict create]
foreach {level file} [list hrf_quad $quad_def hailstone_rf $top_def] {
  if {[catch {read_layout $file} layout]} {
    fail $layout
    continue
  }
  lassign $layout width height components
  set counts [tally $components]
  dict set levels $level [dict create width $width height $height components $components counts $counts]
  set unknown [lsort -unique [dict get $counts unknown]]
  if {[llength $unknown] > 0} {
    fail "$level uses masters of no known library or threshold: [lrange $unknown 0 9]"
  }
}
if {[dict size $levels] != 2} {
  finish
}

# Quadrant utilization
# Placed cells, taps and macros over the die, against the floorplan's start
# and the flow's placed band.
set quad [dict get $levels hrf_quad]
set counts [dict get $quad counts]
set die_area [expr {[dict get $quad width] * [dict get $quad height]}]
set utilization [expr {([dict get $counts cell_area] + [dict get $counts macro_area]) / $die_area}]
lassign $place(utilization) low high
puts [format "utilization: hrf_quad %.2f%% (cells %.0f um2, macros %.0f um2, die %.3f x %.3f um), start %.0f%%, band %.0f%% to %.0f%%, %d fillers and decaps left out" \
  [expr {100 * $utilization}] [dict get $counts cell_area] [dict get $counts macro_area] \
  [dict get $quad width] [dict get $quad height] [expr {100 * $floorplan(utilization)}] \
  [expr {100 * $low}] [expr {100 * $high}] [dict get $counts filler]]
if {abs($floorplan(utilization) - 0.63) > 1e-9} {
  fail "the floorplan starts at $floorplan(utilization), not 0.63"
}
if {$utilization < $low || $utilization > $high} {
  fail [format "hrf_quad utilization %.2f%% lies outside the band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# The same layout at each corner of the top
# Each partition of the top must be the quadrant's final outline, so that
# the figure above holds for all four.
set view [$db findMaster hrf_quad]
set view_width [expr {double([$view getWidth]) / $dbu}]
set view_height [expr {double([$view getHeight]) / $dbu}]
if {abs($view_width - [dict get $quad width]) > 1e-3 || abs($view_height - [dict get $quad height]) > 1e-3} {
  fail [format "the quadrant's view is %.3f x %.3f um, its final die %.3f x %.3f um" \
    $view_width $view_height [dict get $quad width] [dict get $quad height]]
}
set found {}
foreach item [dict get $levels hailstone_rf components] {
  lassign $item name master orient
  if {$name in $partitions} {
    lappend found $name
    if {$master ne "hrf_quad"} {
      fail "$name is an instance of $master, not hrf_quad"
    }
    puts "utilization: $name is hrf_quad ($orient), [format %.2f%% [expr {100 * $utilization}]]"
  }
}
foreach name $partitions {
  if {$name ni $found} {
    fail "the top has no partition $name"
  }
}

# Threshold mix
# Each level's own logic cells, and the assembled block with four quadrants
proc slvt_line {name slvt total} {
  set share [expr {$total > 0 ? double($slvt) / $total : 1.0}]
  puts [format "vt: %s SLVT %d of %d logic cells (%.1f%%), limit %.0f%%" $name $slvt $total [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
  if {$total == 0} {
    fail "$name has no logic cells"
  } elseif {$share > $::slvt_limit + 1e-9} {
    fail [format "%s SLVT share %.1f%% is over %.0f%%" $name [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
  }
}
set block_slvt 0
set block_cells 0
dict for {level data} $levels {
  set counts [dict get $data counts]
  slvt_line $level [dict get $counts SLVT] [dict get $counts cells]
  set copies [expr {$level eq "hrf_quad" ? [llength $partitions] : 1}]
  incr block_slvt [expr {$copies * [dict get $counts SLVT]}]
  incr block_cells [expr {$copies * [dict get $counts cells]}]
}
slvt_line "assembled block" $block_slvt $block_cells

finish

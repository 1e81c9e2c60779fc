# Setup slack on each side of the quadrant's port budgets, one mode at SS

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7

# The quadrant side is its final layout alone against its own constraints,
# the top side both levels flat against the top's.
set side $::env(SIDE)
set mode $::env(MODE)
set out $::env(OUT)
set quads {u_quad0 u_quad1 u_quad2 u_quad3}

# Port groups of the quadrant: inputs, then outputs
set groups {
  disp  {disp_valid disp_desc*}                        disp_ready
  opnd  {}                                             opnd_*
  wb    {wb_valid wb_addr* wb_mask* wb_data*}          wb_ready
  ldone {}                                             ldone_*
  lret  {lret_valid lret_addr* lret_mask* lret_data*}  lret_credit
  bist  {bist_hold bist_run bist_clear bist_ce bist_we bist_cmp bist_data bist_addr*} {bist_fail* bist_idle}
  scan  {scan_in* scan_en}                             scan_out*
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL budgets $::side $::mode: $message"
}
proc finish {} {
  set file [open $::out/budgets_${::side}_$::mode.result w]
  puts $file [expr {[llength $::failures] ? "FAIL [join $::failures {; }]" : "PASS"}]
  close $file
  exit [expr {[llength $::failures] > 0}]
}

set inputs [list $::env(QUAD_NETLIST) $::env(QUAD_SPEF) $root/constraints/hrf_quad/$mode.sdc]
if {$side eq "top"} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF) $root/constraints/hailstone_rf/$mode.sdc
} elseif {$side ne "quadrant"} {
  fail "unknown side $side"
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {[llength $failures]} {
  finish
}
file mkdir $out

# The kit's SS Liberty; the SRAMs have a single typical view.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
if {$side eq "quadrant"} {
  read_verilog $::env(QUAD_NETLIST)
  link_design hrf_quad
  read_spef $::env(QUAD_SPEF)
  read_sdc $root/constraints/hrf_quad/$mode.sdc
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(QUAD_NETLIST)
  link_design -hier hailstone_rf
  read_spef $::env(TOP_SPEF)
  foreach quad $quads {
    read_spef -path $quad $::env(QUAD_SPEF)
  }
  read_sdc $root/constraints/hailstone_rf/$mode.sdc
  # As in the flat timing sessions: the quadrant's constraints derate its
  # macros and hold its collars in mbist, and the top's do not name them.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  if {$mode eq "mbist"} {
    set_case_analysis 0 [get_pins -of_objects [get_cells u_quad*/bist_run_q*] -filter "direction == output"]
  }
}

# Worst path of a set of paths as the timer reports it, with its external
# delay, so that every budget is read from the constraints themselves
proc worst_report {args} {
  with_output_to_variable text [concat report_checks -path_delay max -group_path_count 1 \
    -format full_clock_expanded -digits 1 $args]
  set slack ""
  regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
  set external ""
  set time ""
  if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*(input|output) external delay} $text -> external time]} {
    set external [expr {abs($external)}]
  }
  list $slack $external $time
}

# A point of a path may stand for no pin at all (a clock edge, say).
proc point_pin {point} {
  if {[catch {get_full_name [get_property $point pin]} name]} {
    return ""
  }
  return $name
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set file [open $out/budgets_${side}_$mode.txt w]

# Quadrant side: paths from the group's input ports and to its output ports
if {$side eq "quadrant"} {
  foreach {group ins outs} $groups {
    foreach direction {in out} patterns [list $ins $outs] {
      set ports [get_ports -quiet $patterns]
      if {![llength $patterns]} {
        continue
      }
      if {![llength $ports]} {
        fail "no $group port matches $patterns"
        continue
      }
      set ports [get_ports $patterns -filter "direction == [dict get {in input out output} $direction]"]
      set from [expr {$direction eq "in" ? "-from" : "-to"}]
      lassign [worst_report $from $ports] slack budget
      if {$slack eq ""} {
        puts $file "$group $direction quadrant_budget - quadrant_slack untimed"
        puts "budgets quadrant $mode: $group $direction untimed"
        continue
      }
      puts $file "$group $direction quadrant_budget [figure $budget] quadrant_slack [figure $slack]"
      puts "budgets quadrant $mode: $group $direction, budget [figure $budget] ps, slack [figure $slack] ps"
    }
  }
  close $file
  finish
}

# Top side
# The budgets' reference is the clock arrival of the register nearest the
# mean, which the top's constraints pick; it is read from the external
# delays of one dispatch input and one dispatch output.
lassign [worst_report -from [get_ports q0_disp_valid]] - top_in launch_time
lassign [worst_report -to [get_ports q0_disp_ready]] - top_out capture_time
if {$launch_time eq "" || $capture_time eq ""} {
  fail "the reference clock arrival could not be read from the q0_disp paths"
  close $file
  finish
}
# Input external delay: time = reference launch + budget. Output external
# delay: time = reference capture + period - uncertainty - budget.
set reference_launch [expr {$launch_time - $top_in}]
set reference_capture [expr {$capture_time + $top_out}]
puts $file "reference launch [figure $reference_launch] capture [figure $reference_capture]"
set paths_file [open $out/budgets_top_$mode.rpt w]

# The split lies at the first cell inside the quadrant on the way in and at
# the last one on the way out, so the quadrant's own stub of each boundary
# net counts on the top's side as well. Where the path has a top port, the
# top's share is the delay between the port and that cell. Where a top
# register drives or takes the pin, it is counted from the reference, and
# on the way out the reference carries the clock reconvergence credit of the
# q0_disp_ready path rather than the path's own.
foreach {group ins outs} $groups {
  foreach direction {in out} patterns [list $ins $outs] {
    if {![llength $patterns]} {
      continue
    }
    set filter "direction == [dict get {in input out output} $direction]"
    set pins {}
    foreach quad $quads {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $quad/$pattern -filter $filter] {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      fail "no quadrant pin of $group $direction"
      continue
    }
    lassign [worst_report -through $pins] flat_slack top_budget
    set top_budget [expr {$top_budget eq "" ? 0 : $top_budget}]
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set share ""
    set where ""
    foreach path $paths {
      set points [get_property $path points]
      set port [expr {$top_budget > 0}]
      if {$direction eq "in"} {
        foreach point $points {
          if {[regexp {^u_quad\d/} [point_pin $point]]} {
            set start [expr {$port ? [get_property [lindex $points 0] arrival] : $reference_launch}]
            set value [expr {[get_property $point arrival] - $start}]
            break
          }
        }
      } else {
        foreach point [lreverse $points] {
          if {[regexp {^u_quad\d/} [point_pin $point]]} {
            if {$port} {
              set value [expr {[get_property [lindex $points end] arrival] - [get_property $point arrival]}]
            } else {
              set value [expr {$reference_capture - [get_property $point required]}]
            }
            break
          }
        }
      }
      if {[info exists value] && ($share eq "" || $value > $share)} {
        set share $value
        set where [get_full_name [get_property $path endpoint]]
      }
      unset -nocomplain value
    }
    if {$share eq ""} {
      puts $file "$group $direction top_budget [figure $top_budget] top_share - flat_slack [figure $flat_slack]"
      puts "budgets top $mode: $group $direction, no timed path through the quadrant pins"
      continue
    }
    puts $file "$group $direction top_budget [figure $top_budget] top_share [figure $share] flat_slack [figure $flat_slack] paths [llength $paths] worst $where"
    with_output_to_variable text [list report_checks -path_delay max -through $pins -to $where \
      -format full_clock_expanded -fields {fanout capacitance} -digits 1]
    puts $paths_file "== $group $direction, largest share of the top\n$text"
    puts [format "budgets top %s: %s %s, top budget %s ps, top share %.1f ps (%d paths, worst at %s), flat slack %s ps" \
      $mode $group $direction [figure $top_budget] $share [llength $paths] $where [figure $flat_slack]]
  }
}
close $paths_file
close $file
finish

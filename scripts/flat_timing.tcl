# Flat timing of the top with its four quadrants resolved to the quadrant's own netlist

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7
proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The kit's Liberty of one corner, by the file names that the flow reads
proc read_corner {tag} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  # The SRAMs have a single typical view, used at every corner.
  read_liberty $::kit/lib/NLDM/fakeram_256x128.lib
  read_liberty $::kit/lib/NLDM/fakeregfile_128x64.lib
}

# Placement estimates of one level
# Before the final stage the netlist and parasitics are written from a
# stage's database by the router, which alone reads it.
if {[input PREPARE_LEVEL] ne ""} {
  set level $::env(PREPARE_LEVEL)
  foreach name {NETLIST SDC_DIR} {
    if {![info exists ::env($name)]} {
      set ::env($name) ""
    }
  }
  if {![info exists ::env(QUAD_VIEWS)]} {
    set ::env(QUAD_VIEWS) $root/build/hrf_quad/views
  }
  source $root/flow/$level.tcl
  read_corner SS
  read_db $::env(DB)
  source $kit/setRC.tcl
  if {[info exists design(estimate_layers)]} {
    set_wire_rc -signal -layers $design(estimate_layers)
  }
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set quad_netlist $::env(QUAD_NETLIST)
set quad_spef $::env(QUAD_SPEF)
set tree_built [input CLOCK_TREE 1]
set label [input LABEL "$mode $corner"]
set quads {u_quad0 u_quad1 u_quad2 u_quad3}
file mkdir $out

# Every miss is collected and the verdict is written last, so that a
# session that stops early leaves no PASS behind.
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL flat timing $::label: $message"
}
proc verdict {} {
  set file [open $::out/flat_timing.result w]
  if {[llength $::failures] == 0} {
    puts $file "PASS"
    puts "flat timing $::label: PASS"
  } else {
    puts $file "FAIL [join $::failures {; }]"
    puts "flat timing $::label: FAIL"
  }
  close $file
}

foreach file [list $top_netlist $top_spef $quad_netlist $quad_spef $root/constraints/hailstone_rf/$mode.sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
if {[llength $failures] > 0} {
  verdict
  exit 1
}

# Libraries and netlists
# The quadrant's own timing views are not read, so each u_quad instance
# links to the quadrant's netlist.
read_corner [dict get {slow SS fast FF} $corner]
read_verilog $top_netlist
read_verilog $quad_netlist
if {[catch {link_design -hier hailstone_rf} message]} {
  fail "the netlists do not link: $message"
  verdict
  exit 1
}
foreach quad $quads {
  set cell [get_cells -quiet $quad]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "hrf_quad" || ![get_property $cell is_hierarchical]} {
    fail "$quad is not an instance of the quadrant's netlist"
  }
}

# Parasitics, the quadrant's once for each instance
# Nets are read whole: reduced as they are read, the top's and the
# quadrant's halves of each net at the partition pins no longer join.
set spef_log $out/spef.log
log_begin $spef_log
read_spef $top_spef
foreach quad $quads {
  read_spef -path $quad $quad_spef
}
log_end
set channel [open $spef_log]
set spef_messages [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} [read $channel]]
close $channel
if {$spef_messages > 0} {
  fail "$spef_messages warnings or errors while reading the parasitics ($spef_log)"
}

# Constraints
set ::clock_tree_built $tree_built
read_sdc $root/constraints/hailstone_rf/$mode.sdc
# The quadrant's own constraints give its register file macros twice the
# derate, because they have a single timing view; the top's do not name them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
if {$mode eq "mbist"} {
  # Inside each quadrant the collars own the macros in this mode, as the
  # quadrant's own constraints state. The kit's flops have only QN.
  set_case_analysis 0 [get_pins -of_objects [get_cells u_quad*/bist_run_q*] -filter "direction == output"]
}
set case_file [input CASE]
if {$case_file ne ""} {
  source $case_file
}

# Annotation
# A driver without loads (a tied hold cell, say) has nothing to annotate,
# and a tie cell's net is constant, so neither is counted.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set missing {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {Found (\d+) unannotated} $line]} {
    set section none
  } elseif {[regexp {^\s(\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
}
if {![regexp {Found \d+ unannotated} $annotation] || ![regexp {Found \d+ partially unannotated} $annotation]} {
  fail "the annotation report could not be read"
}
set file [open $out/unannotated.txt w]
puts $file [join [concat $missing $partial] \n]
close $file
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers have no parasitics, such as [join [lrange $missing 0 2] {, }] ($out/unannotated.txt)"
}
if {[llength $partial] > 0} {
  fail "[llength $partial] drivers have only part of their parasitics, such as [join [lrange $partial 0 2] {, }] ($out/unannotated.txt)"
}
puts "flat timing $label: parasitics read, [elapsed]"

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 >> $out/hold.rpt

puts "flat timing $label: timed, [elapsed]"

# Paths across the quadrant boundary, into and out of the quadrants
proc worst_in_report {text} {
  set worst ""
  foreach {match slack} [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set boundary [dict create]
set crossing_file [open $out/crossing.rpt w]
foreach direction {input output} {
  set pins [get_pins [lmap quad $quads {string cat $quad /*}] -filter "direction == $direction"]
  set where [dict get {input "into the quadrants" output "out of the quadrants"} $direction]
  foreach {delay kind} {max setup min hold} {
    with_output_to_variable paths [list report_checks -path_delay $delay -through $pins -group_path_count 10 -format full_clock_expanded -digits 1]
    dict set boundary "$kind $where" [worst_in_report $paths]
    puts $crossing_file "== $kind, paths $where\n$paths"
  }
}
close $crossing_file

# Figures
set summary [open $out/flat_timing.txt w]
set lines [list \
  [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints violated" [expr {min(0, $setup_wns)}] $setup_tns $setup_count] \
  [format "setup worst slack %.1f ps" $setup_wns] \
  [format "hold worst slack %.1f ps, TNS %.1f ps, %d endpoints violated" $hold_wns $hold_tns $hold_count]]
dict for {name slack} $boundary {
  lappend lines [expr {$slack eq "" ? "$name: no path found" : "$name: worst slack $slack ps"}]
}
lappend lines [expr {$tree_built ? "clocks propagated through the built tree" : "ideal clocks (no tree yet), an estimate"}]
foreach line $lines {
  puts "flat timing $label: $line"
  puts $summary $line
}
close $summary
if {$setup_wns < 0} {
  fail [format "setup WNS %.1f ps at %d endpoints" $setup_wns $setup_count]
}
if {$hold_wns < 0} {
  fail [format "hold worst slack %.1f ps at %d endpoints" $hold_wns $hold_count]
}
dict for {name slack} $boundary {
  if {$slack eq ""} {
    fail "no timed path $name"
  }
}

# Clock arrival at the port registers, in the same session
puts "flat timing $label: reported, [elapsed]"
source $root/scripts/check_port_clocks.tcl
puts "flat timing $label: port clocks judged, [elapsed]"

verdict
exit [expr {[llength $failures] > 0 || ![port_clocks_passed]}]

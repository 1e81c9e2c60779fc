# One hand-off view of a level's final layout: its LEF abstract, or its
# timing model at one corner

source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
set out $::env(OUT_DIR)
set db [stage_db final]
set spef $out/$design(top).spef

if {$view ni {lef slow typical fast}} {
  puts "FAIL views: unknown view $view"
  exit 1
}
set inputs [list $db]
if {$view ne "lef"} {
  lappend inputs $spef $design(sdc_dir)/func.sdc
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL views: $file does not exist"
    exit 1
  }
}

if {$view eq "lef"} {
  read_db $db
  write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
  exit
}

# Timing model of one corner
# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow delays. The constraints are
# read without their input drivers, which the model would otherwise count
# into every arc.
set design(corners) [list $view]
foreach {name corners} $design(macro_libs) {
  set library [dict get $corners $view]
  if {![file exists $library]} {
    puts "FAIL views: $library does not exist"
    exit 1
  }
}
read_kit_liberty
read_db $db
set ::hrf_no_port_drivers 1
set ::clock_tree_built 1
read_sdc $design(sdc_dir)/func.sdc
source $flow(kit)/setRC.tcl
read_spef $spef
write_timing_model -library_name $design(top)_$view -cell_name $design(top) \
  $out/$design(top)_$view.lib

# Extraction of the routed layout as sign-off reads it, for the final stages

# On layout run 010 the router's own extraction gave the worst fill input's
# last net 15.1 fF, where sign-off's extraction gave it 17.5 fF, and the
# mean clock arrival at SS came out lower by about the same share. The ECO
# then judged the input paths some 20 ps too kindly. Each extraction of a
# final stage therefore runs in OpenROAD on a DEF of the database, with the
# rules of the kit and the kit's resistance on each cut layer, which the
# technology LEF leaves out.
proc kit_via_resistance {} {
  set file [open $::kit/setRC.tcl]
  set cuts {}
  foreach line [split [read $file] \n] {
    # kilohms a cut in the kit's RC settings, ohms in the database
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      lappend cuts $layer [expr {$kohms * 1000.0}]
    }
  }
  close $file
  if {![llength $cuts]} {
    error "no via resistance in $::kit/setRC.tcl"
  }
  return $cuts
}

set extract_script {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  set tech [ord::get_db_tech]
  foreach {name ohms} $::env(EXTRACT_CUTS) {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
}

proc extract_layout {tag} {
  set dir $::flow(build)/final
  set script [open $dir/extract.tcl w]
  puts $script $::extract_script
  close $script
  write_def $dir/$tag.def
  set lefs [list $::kit/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}$::design(macro_lefs)
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $dir/$tag.def
  set ::env(EXTRACT_CUTS) [kit_via_resistance]
  set ::env(EXTRACT_RULES) $::kit/rcx_patterns.rules
  set ::env(EXTRACT_SPEF) $dir/$::flow(level).spef
  file delete $dir/$::flow(level).spef
  if {[catch {exec openroad -no_splash -no_init -threads $::env(THREADS) -exit $dir/extract.tcl \
                >& $dir/extract_$tag.log} message]} {
    error "extraction of $tag failed: $message (see $dir/extract_$tag.log)"
  }
  if {![file exists $dir/$::flow(level).spef]} {
    error "extraction of $tag wrote no SPEF (see $dir/extract_$tag.log)"
  }
  file delete $dir/$tag.def
  read_spef $dir/$::flow(level).spef
  read_constraints_again
  read_spef $dir/$::flow(level).spef
}

# Every mode of the constraints, as sign-off times them all: a mode's file
# is one that makes a clock, and the files that it sources are left out.
proc constraint_modes {} {
  set modes {}
  foreach sdc [lsort [glob $::design(sdc_dir)/*.sdc]] {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*create_clock\s} $text]} {
      lappend modes [file rootname [file tail $sdc]]
    }
  }
  puts "modes: $modes"
  return $modes
}

# Modes by corner
# The port budgets count from the register nearest the mean clock arrival.
# Sign-off times each corner in a session of its own, so it picks that
# register at SS for the slow paths and at FF for the fast ones. With both
# corners in one mode the choice is a compromise between them, which on
# layout run 011 moved the quadrant's output setup by 1.8 ps at SS. A final
# stage can therefore give each mode a copy per corner, each with one scene,
# and read each copy's constraints while the budgets see only the scenes of
# that copy's corner.
proc read_timing_by_corner {modes} {
  set ::timing_by_corner {}
  foreach mode $modes {
    foreach corner $::design(corners) {
      lappend ::timing_by_corner [list ${mode}_$corner $::design(sdc_dir)/$mode.sdc $corner]
      read_sdc -mode ${mode}_$corner $::design(sdc_dir)/$mode.sdc
    }
  }
  foreach entry $::timing_by_corner {
    lassign $entry name sdc corner
    define_scene $name -mode $name -liberty $::liberty($corner)
  }
  set_mode [lindex $::timing_by_corner 0 0]
  source $::flow(kit)/setRC.tcl
  if {[info exists ::design(estimate_layers)]} {
    set_wire_rc -signal -layers $::design(estimate_layers)
  }
  set_dont_use $::design(dont_use)
  set_routing_layers -signal $::design(signal_layers) -clock $::design(clock_layers)
}

# The budgets' helper lists the corners by the session's scene list, so
# that list is narrowed to one corner while the constraints are read. The
# stage stops if the constraints did not ask for it, since the choice
# would then not be the one made here.
proc read_sdc_at_corner {mode sdc corner} {
  set ::scene_corner $corner
  set ::scene_lists 0
  rename ::sta::scenes ::sta::scenes_of_session
  proc ::sta::scenes {} {
    incr ::scene_lists
    lmap scene [::sta::scenes_of_session] {
      if {![string match *_$::scene_corner [$scene name]]} {
        continue
      }
      set scene
    }
  }
  set failed [catch {read_sdc -mode $mode $sdc} message]
  rename ::sta::scenes {}
  rename ::sta::scenes_of_session ::sta::scenes
  if {$failed} {
    error $message
  }
  if {$::scene_lists == 0} {
    error "$sdc chose its budgets' reference without listing the scenes"
  }
}

# The reference register is chosen when the constraints are read. Read
# before the SPEF, they chose it on estimated wires: on layout run 010 a
# register 14 ps before the extracted mean at SS. Sign-off reads them after
# its extraction, so they are read again here, and the SPEF once more after
# them, since the loads that they set are timed only from the next read of
# the SPEF.
proc read_constraints_again {} {
  if {[info exists ::timing_by_corner]} {
    foreach entry $::timing_by_corner {
      lassign $entry mode sdc corner
      read_sdc_at_corner $mode $sdc $corner
      if {[info exists ::place(output_transition)]} {
        set_mode $mode
        set_max_transition $::place(output_transition) [all_outputs]
      }
    }
    set_mode [lindex $::timing_by_corner 0 0]
    return
  }
  foreach mode $::design(timing_modes) {
    read_sdc -mode $mode $::design(sdc_dir)/$mode.sdc
  }
  set_mode [lindex $::design(timing_modes) 0]
  if {[info exists ::place(output_transition)]} {
    set_max_transition $::place(output_transition) [all_outputs]
  }
}

# Shared set-up of every layout stage

set flow(kit) $::env(KIT)
set flow(level) $::env(LEVEL)
set flow(stage) $::env(STAGE)
set flow(build) $::env(BUILD_DIR)
set flow(dir) $::env(FLOW_DIR)
set kit $flow(kit)

source $flow(dir)/$flow(level).tcl
set_thread_count $::env(THREADS)

proc stage_db {name} {
  return $::flow(build)/$name/$::flow(level).odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Round a length up or down to a whole number of grid steps.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc read_kit_lefs {} {
  read_lef $::flow(kit)/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::flow(kit)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::design(macro_lefs) {
    read_lef $lef
  }
}

# Standard cells first: the first library read sets the time unit (ps),
# and the macro views are in ns.
proc read_kit_liberty {} {
  foreach {corner tag} {slow SS typical TT fast FF} {
    set ::liberty($corner) {}
    foreach vt $::design(vts) {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                               SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend ::liberty($corner) $::flow(kit)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
      }
    }
  }
  foreach corner $::design(corners) {
    foreach {name views} $::design(macro_libs) {
      lappend ::liberty($corner) [dict get $views $corner]
    }
  }
  set files {}
  foreach corner $::design(corners) {
    foreach file $::liberty($corner) {
      if {$file ni $files} {
        lappend files $file
      }
    }
  }
  foreach file [lsort -command macro_last $files] {
    read_liberty $file
  }
}

proc macro_last {a b} {
  set a_kit [string match $::flow(kit)/lib/NLDM/asap7sc7p5t_* $a]
  set b_kit [string match $::flow(kit)/lib/NLDM/asap7sc7p5t_* $b]
  return [expr {$b_kit - $a_kit}]
}

# One scene per timing mode and corner. Setup is judged at the slow corner,
# hold at both, and shift mode takes part so that chain hold gets repaired.
proc read_timing {{modes ""}} {
  if {$modes eq ""} {
    set modes $::design(timing_modes)
  }
  foreach mode $modes {
    read_sdc -mode $mode $::design(sdc_dir)/$mode.sdc
  }
  foreach mode $modes {
    foreach corner $::design(corners) {
      define_scene ${mode}_$corner -mode $mode -liberty $::liberty($corner)
    }
  }
  set_mode [lindex $modes 0]
  source $::flow(kit)/setRC.tcl
  if {[info exists ::design(estimate_layers)]} {
    set_wire_rc -signal -layers $::design(estimate_layers)
  }
  set_dont_use $::design(dont_use)
  set_routing_layers -signal $::design(signal_layers) -clock $::design(clock_layers)
}

proc open_stage {from} {
  read_kit_liberty
  read_db [stage_db $from]
}

proc save_stage {} {
  file mkdir $::flow(build)/$::flow(stage)
  write_db [stage_db $::flow(stage)]
}

# Hold on the wires from the top's ports into a partition
# repair_timing -hold leaves these where the wire runs straight from the
# port to the partition's pin, so each pin that misses gets a delay cell in
# front of it, round after round, where its setup can spare the cell.
proc repair_block_input_hold {cell margin setup_reserve rounds {estimate -placement}} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::design(quad)"] -filter "direction == input"]
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [find_timing_paths -path_delay min -from [all_inputs] -to $pins \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set ends {}
    foreach path $misses {
      lappend ends [get_property $path endpoint]
    }
    set setup [dict create]
    if {[llength $ends]} {
      foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 100000 -endpoint_path_count 1] {
        dict set setup [get_full_name [get_property $path endpoint]] [get_property $path slack]
      }
    }
    set added 0
    foreach pin $ends {
      set name [get_full_name $pin]
      if {![dict exists $setup $name] || [dict get $setup $name] < $setup_reserve} {
        continue
      }
      set box [[$block findITerm $name] getBBox]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name port_hold -net_name port_hold_net \
        -location [list [um [$box xMin]] [um [$box yMin]]]
      incr added
    }
    puts "partition input hold, round $round: [llength $ends] pins under $margin ps, $added delay cells"
    if {$added == 0} {
      break
    }
    detailed_placement
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
  }
}

# Address, enables and write data into the SRAMs, read data out of them.
proc report_sram_paths {name} {
  set file $::flow(build)/$::flow(stage)/$name.sram.rpt
  set macros [get_cells -filter "ref_name =~ fake*"]
  set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk && name != rclk && name != wclk"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  report_checks -path_delay max -to $inputs -group_path_count 3 -digits 1 > $file
  report_checks -path_delay max -from $macros -group_path_count 3 -digits 1 >> $file
  report_checks -path_delay max -to $inputs -format end -group_path_count 1 -digits 1
  report_checks -path_delay max -from $macros -format end -group_path_count 1 -digits 1
}

proc report_vt_mix {name} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    switch -glob $master {
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
      default { dict incr counts other }
    }
  }
  set total 0
  dict for {vt count} $counts {
    incr total $count
  }
  set line "threshold mix:"
  dict for {vt count} $counts {
    append line [format " %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
  }
  puts $line
  set file [open $::flow(build)/$::flow(stage)/$name.vt.rpt w]
  puts $file $line
  close $file
}

proc report_stage {name} {
  set file $::flow(build)/$::flow(stage)/$name.rpt
  report_design_area
  report_design_area > $file
  report_cell_usage >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
}

# Generator of the floorplan check's test layouts
#
# Run once per case in openroad, with CASE set to the case's name; the
# layouts in this folder were written by it (make floorplan-cases). Each
# case is a small layout of one level, built from scratch with one fault,
# or none in the good cases. The quadrant case keeps the real outline,
# macros, pin edges and grid layers but has only 64 flops; the top case has
# abstract partitions and 96 flops of its own.

set case $::env(CASE)
set out_dir $::env(OUT_DIR)
set here [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/asap7
regexp {^(quad|top)_(.*)$} $case -> level fault

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeregfile_128x64.lef

proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Netlist text: ports as {direction name width}, cells as
# {master name {pin net ...}}.
proc write_netlist {file module ports cells} {
  set channel [open $file w]
  set names [lmap port $ports {lindex $port 1}]
  puts $channel "module $module ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction name width
    puts $channel [expr {$width > 1 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  set wires {}
  foreach cell $cells {
    foreach {pin net} [lindex $cell 2] {
      if {![regexp {\[} $net] && $net ni $names} {
        lappend wires $net
      }
    }
  }
  foreach wire [lsort -unique $wires] {
    puts $channel "  wire $wire;"
  }
  foreach cell $cells {
    lassign $cell master name pins
    set connections [lmap {pin net} $pins {format ".%s(%s)" $pin $net}]
    puts $channel "  $master \\$name ( [join $connections {, }] );"
  }
  puts $channel "endmodule"
  close $channel
}

# Escaped netlist names keep a backslash before each bracket in the database.
proc place_cell {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    error "$name placed at [$box xMin] [$box yMin]"
  }
  $inst setPlacementStatus FIRM
}

proc supply_nets {} {
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set swire [odb::dbSWire_create $net ROUTED]
    set ::supply($name) [list $net $swire]
  }
}

proc strap {name layer x0 y0 x1 y1 {shape STRIPE}} {
  lassign $::supply($name) net swire
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbSBox_create $swire $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $shape
}

proc supply_pin {name layer x0 y0 x1 y1} {
  lassign $::supply($name) net swire
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus FIRM
}

proc write_case {} {
  set file $::out_dir/$::case.def
  write_def $file
  exec gzip -n -f $file
}

# Quadrant case
if {$level eq "quad"} {
  set width 195.264
  set height 259.2
  set ports {}
  foreach {direction name width_bits} {
    input clk 1 input rst_n 1 input scan_en 1 input test_mode 1
    input scan_in 16 output scan_out 16
    input disp_valid 1 output disp_ready 1 input disp_desc 64
    output opnd_valid 1 output opnd_data 1536 output opnd_tag 24
    input wb_valid 1 output wb_ready 1 input wb_addr 10 input wb_mask 16 input wb_data 512
    output ldone_valid 1 output ldone_addr 10
    input lret_valid 1 input lret_addr 10 input lret_mask 16 input lret_data 512 output lret_credit 1
    input bist_hold 1 input bist_run 1 input bist_clear 1 input bist_ce 1 input bist_we 1
    input bist_cmp 1 input bist_data 1 input bist_addr 8 output bist_fail 16 output bist_idle 1
  } {
    lappend ports [list $direction $name $width_bits]
  }

  # cells
  set cells {}
  for {set i 0} {$i < 16} {incr i} {
    lappend cells [list fakeram_256x128 "u_banks.g_macro\[$i\].u_sram.u_macro " {clk clk}]
  }
  lappend cells [list BUFx4_ASAP7_75t_R scan_enable_0_0 {A scan_en Y scan_enable_0_0}]
  set flop_names {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set length [expr {$fault eq "chain_balance" && $chain == 0 ? 6 : 4}]
    set net "scan_in\[$chain\]"
    for {set j 0} {$j < $length} {incr j} {
      set name "u_core.chain_q\[$chain\]\[$j\]\$_DFF_P_ "
      set master [expr {$fault eq "slvt" ? "SDFHx1_ASAP7_75t_SL" : "SDFHx1_ASAP7_75t_R"}]
      set enable scan_enable_0_0
      set scan_input $net
      if {$fault eq "chain_break" && $chain == 3 && $j == 2} {
        set scan_input open_3_2
      }
      if {$fault eq "scan_enable" && $chain == 7 && $j == 1} {
        set enable test_mode
      }
      if {$fault eq "flop_unscanned" && $chain == 9 && $j == 3} {
        lappend cells [list DFFHQNx1_ASAP7_75t_R "u_core.plain_q\$_DFF_P_ " {CLK clk D disp_valid QN plain_q}]
      }
      # a hold buffer between two flops, as repair puts there
      if {$chain == 5 && $j == 2} {
        lappend cells [list HB1xp67_ASAP7_75t_R hold_5 [list A $net Y hold_5]]
        set scan_input hold_5
      }
      lappend cells [list $master $name [list CLK clk D disp_valid SE $enable SI $scan_input QN q_${chain}_$j]]
      lappend flop_names [list $chain $j [string trim $name]]
      set net q_${chain}_$j
    }
    set port $chain
    if {$fault eq "chain_port" && $chain in {2 9}} {
      set port [expr {11 - $chain}]
    }
    lappend cells [list BUFx2_ASAP7_75t_R scan_out_buffer_$chain [list A $net Y "scan_out\[$port\]"]]
  }
  # an output register whose inverted output leaves through a port
  lappend cells [list INVx1_ASAP7_75t_R opnd_inverter {A q_0_0 Y opnd_data[0]}]
  lappend cells [list BUFx2_ASAP7_75t_R keepout_buffer {A disp_valid Y keepout_net}]

  # The good case's netlist stands for the synthesized one.
  set netlist $out_dir/[expr {$fault eq "good" ? "quad_netlist" : "$case.netlist"}].v
  write_netlist $netlist hrf_quad $ports $cells
  read_verilog $netlist
  link_design hrf_quad
  if {$fault eq "good"} {
    exec gzip -n -f $netlist
  } else {
    file delete $netlist
  }
  set block [ord::get_db_block]

  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
  source $here/../../../flow/tracks.tcl

  # macros as the flow places them: slices 0 and 1 north, 2 and 3 south,
  # banks 0 and 1 (2 and 3) facing across a pin channel
  set sram_width 16.72
  set sram_height 84.0
  set channel [expr {($width - 20.0 - 8 * $sram_width) / 4}]
  set pair_step [expr {2 * $sram_width + $channel}]
  for {set index 0} {$index < 16} {incr index} {
    set bank [expr {$index / 4}]
    set slice [expr {$index % 4}]
    set pair [expr {2 * ($slice % 2) + $bank / 2}]
    set x [expr {10.0 + $pair * $pair_step}]
    set facing_east [expr {$bank % 2 == 0}]
    if {!$facing_east} {
      set x [expr {$x + $sram_width + $channel}]
    }
    if {$slice >= 2} {
      set y 0.012
      set orient [expr {$facing_east ? "MY" : "R0"}]
    } else {
      set y 175.188
      set orient [expr {$facing_east ? "R180" : "MX"}]
    }
    if {$fault eq "macro_orient" && $index == 5} {
      set orient R180
    }
    if {$fault eq "macro_row" && $index in {0 2}} {
      set other [expr {2 - $index}]
      set other_slice $other
      set y [expr {$other_slice >= 2 ? 0.012 : 175.188}]
      set orient [expr {$other_slice >= 2 ? "MY" : "R180"}]
    }
    set x [expr {round(1000 * $x) / 1000.0}]
    place_block "u_banks.g_macro\[$index\].u_sram.u_macro" $x $y $orient
  }
  cut_rows -halo_width_x [expr {$fault eq "halo_row" ? 0.0 : 1.0}] -halo_width_y [expr {$fault eq "halo_row" ? 0.0 : 1.0}]

  for {set pair 0} {$pair < 4} {incr pair} {
    if {$fault eq "blockage_missing" && $pair == 2} {
      continue
    }
    set x0 [expr {10.0 + $pair * $pair_step + $sram_width}]
    create_blockage -region [list $x0 0 [expr {$x0 + $channel}] $height] -soft
  }

  # flops in the band between the macro rows, one column a chain
  foreach flop $flop_names {
    lassign $flop chain j name
    place_cell $name [expr {30.0 + 9.0 * $chain}] [expr {100.17 + 0.54 * $j}]
  }
  place_cell scan_enable_0_0 20.0 120.15
  place_cell hold_5 [expr {30.0 + 9.0 * 5 + 3.0}] 100.17
  place_cell opnd_inverter 12.0 130.14
  for {set chain 0} {$chain < 16} {incr chain} {
    place_cell scan_out_buffer_$chain [expr {30.0 + 9.0 * $chain}] 110.16
  }
  if {$fault eq "flop_unscanned"} {
    place_cell {u_core.plain_q$_DFF_P_} 30.0 140.13
  }
  # a buffer in the band, or in the keep-out beside macro 6's pins
  place_cell keepout_buffer [expr {$fault eq "halo_cell" ? 36.5 : 60.0}] [expr {$fault eq "halo_cell" ? 40.23 : 150.12}]

  # pins: outer edge west, inner edge east, the link in the south half
  set west {}
  set east {}
  set link {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(disp|opnd|wb|ldone)_} $name]} {
      lappend west $name
    } elseif {[regexp {^(lret|bist)_} $name]} {
      lappend link $name
    } else {
      lappend east $name
    }
  }
  proc slice_order {name} {
    if {[regexp {^(opnd_data|wb_data)\[(\d+)\]} $name -> bus bit]} {
      set slice [expr {($bit % 512) / 128}]
      return [expr {$slice < 2 ? 2 : 0}]
    }
    return 1
  }
  set west [lsort -command {apply {{a b} {expr {[slice_order $a] - [slice_order $b]}}}} $west]
  proc spread {names edge y0 y1 layers} {
    set count [llength $names]
    set step [expr {($y1 - $y0) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set layer [lindex $layers [expr {$i % [llength $layers]}]]
      set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
      set offset [expr {$layer eq "M4" ? 0.024 : 0.032}]
      set y [expr {$offset + round(($y0 + ($i + 0.5) * $step - $offset) / $pitch) * $pitch}]
      set x [expr {$edge eq "west" ? 0.0 : $::width}]
      place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
  }
  # south part of the outer edge: slices 2 and 3, then control, then
  # slices 0 and 1 to the north
  spread $west west 1.0 [expr {$height - 1.0}] {M4 M6}
  spread $link east 1.0 100.0 {M4 M6}
  spread $east east 140.0 [expr {$height - 1.0}] {M6}

  switch $fault {
    pin_edge {
      place_pin -pin_name {disp_desc[5]} -layer M4 -location [list $width 200.016] -force_to_die_boundary
    }
    pin_slice {
      place_pin -pin_name {opnd_data[0]} -layer M4 -location [list 0 20.016] -force_to_die_boundary
    }
    pin_link {
      place_pin -pin_name lret_valid -layer M4 -location [list $width 250.032] -force_to_die_boundary
    }
    pin_layer {
      place_pin -pin_name {opnd_tag[0]} -layer M8 -location [list 0 129.6] -force_to_die_boundary
    }
  }

  # grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
  supply_nets
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / 1000.0}]
    set name [expr {round($y / 0.27) % 2 == 0 ? "VSS" : "VDD"}]
    foreach layer {M1 M2} {
      strap $name $layer [expr {[$box xMin] / 1000.0}] [expr {$y - 0.009}] [expr {[$box xMax] / 1000.0}] [expr {$y + 0.009}] FOLLOWPIN
    }
  }
  for {set k 0} {$k < 36} {incr k} {
    set name [expr {$k % 2 ? "VDD" : "VSS"}]
    set x [expr {1.35 + 5.4 * $k}]
    strap $name M5 [expr {$x - 0.06}] 0 [expr {$x + 0.06}] $height
  }
  for {set k 0} {$k < 48} {incr k} {
    set name [expr {$k % 2 ? "VDD" : "VSS"}]
    set y [expr {2.7 + 5.4 * $k}]
    strap $name M6 0 [expr {$y - 0.144}] $width [expr {$y + 0.144}]
    supply_pin $name M6 0 [expr {$y - 0.144}] 0.032 [expr {$y + 0.144}]
    supply_pin $name M6 [expr {$width - 0.032}] [expr {$y - 0.144}] $width [expr {$y + 0.144}]
  }
  if {$fault eq "strap_layer"} {
    strap VDD M4 100.0 90.0 100.024 170.0
  }
  if {$fault eq "supply_pin"} {
    supply_pin VDD M2 0 0.261 0.018 0.279
  }

  # routed wires on M2 to M6, or one net up on M7
  if {[regexp {^routed} $fault]} {
    set top_layer [expr {$fault eq "routed_m7" ? "M7" : "M6"}]
    set index 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      set layer [expr {$index == 0 ? $top_layer : "M[expr {2 + $index % 5}]"}]
      $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
      set y [dbu [expr {100.0 + 0.144 * $index}]]
      $encoder addPoint [dbu 20.0] $y
      $encoder addPoint [dbu 60.0] $y
      $encoder end
      incr index
    }
  }

  write_case
}

# Top case
if {$level eq "top"} {
  set quad_width 195.264
  set quad_height 259.2
  set strip 15.0
  set spine 130.0
  set width [expr {2 * ($strip + $quad_width) + $spine}]
  set height [expr {2 * $quad_height + ($fault eq "channel_wide" ? 14.0 : 10.0)}]
  set spine_x0 [expr {$strip + $quad_width}]
  set spine_x1 [expr {$spine_x0 + $spine}]

  # partition abstract
  set lef [open $out_dir/hrf_quad.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO hrf_quad\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $quad_width BY $quad_height ;"
  set pin_y 1.0
  foreach name [concat [bus scan_in 16] [bus scan_out 16] clk] {
    set direction [expr {[string match scan_out* $name] ? "OUTPUT" : "INPUT"}]
    set x0 [expr {$quad_width - 0.032}]
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M6 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $pin_y $quad_width [expr {$pin_y + 0.064}]]
    puts $lef "    END\n  END $name"
    set pin_y [expr {$pin_y + 5.12}]
  }
  puts $lef "END hrf_quad\n\nEND LIBRARY"
  close $lef
  read_lef $out_dir/hrf_quad.lef

  set ports {}
  foreach {direction name width_bits} {
    input clk 1 input rst_n 1 input ring_clk 1 input ring_rst_n 1 input scan_en 1 input test_mode 1
    input scan_in 72 output scan_out 72
    input q0_disp_valid 1 output q1_opnd_valid 1 input q2_wb_valid 1 output q3_ldone_valid 1
    input l1_ret_valid 1 output sfu_ret_ready 1 output fill_out_valid 1
    input fill_in_valid 1 input ring_in_valid 1 output ring_out_valid 1
  } {
    lappend ports [list $direction $name $width_bits]
  }

  set cells {}
  for {set quad 0} {$quad < 4} {incr quad} {
    set pins {clk clk}
    for {set chain 0} {$chain < 16} {incr chain} {
      set port [expr {16 * $quad + $chain}]
      lappend pins "scan_in\[$chain\]" "scan_in\[$port\]"
      set out "scan_out\[$port\]"
      if {$fault eq "passthrough" && $port == 17} {
        set out quad_scan_out_stray
      }
      if {$fault eq "passthrough" && $port == 18} {
        set out "scan_out\[17\]"
      }
      if {$port == 5} {
        set out quad_scan_out_5
        lappend cells [list BUFx2_ASAP7_75t_R quad_scan_buffer_5 {A quad_scan_out_5 Y scan_out[5]}]
      }
      lappend pins "scan_out\[$chain\]" $out
    }
    lappend cells [list hrf_quad "u_quad$quad " $pins]
  }
  for {set k 0} {$k < 8} {incr k} {
    lappend cells [list fakeregfile_128x64 "g_stage\[$k\].u_sram.u_macro " {wclk clk rclk clk}]
  }
  lappend cells [list BUFx4_ASAP7_75t_R scan_enable_0_0 {A scan_en Y scan_enable_0_0}]
  # test clock mux of the ring domain, and a clock gate in the main domain
  lappend cells [list AO22x1_ASAP7_75t_R u_ring_clock_mux_cell {A1 test_mode A2 clk B1 rst_n B2 ring_clk Y ring_clock}]
  lappend cells [list ICGx1_ASAP7_75t_R u_gate {ENA gate_enable SE scan_enable_0_0 CLK clk GCLK gated_clock}]

  # chain contents: main flops, synchronizer pairs, and in chain 71 the
  # ring-domain segment between two lockup latches
  set ring {u_reset.u_ring_sync.first_stage u_reset.u_ring_sync.second_stage
            u_ring.u_acknowledge_sync.first_stage u_ring.u_acknowledge_sync.second_stage
            u_ring.command_q}
  set chains [dict create]
  for {set port 64} {$port < 72} {incr port} {
    set items {}
    for {set j 0} {$j < 12} {incr j} {
      lappend items [list flop "u_top.main_q\[$port\]\[$j\]"]
    }
    dict set chains $port $items
  }
  proc replace_items {port at new} {
    set items [dict get $::chains $port]
    dict set ::chains $port [concat [lrange $items 0 [expr {$at - 1}]] $new [lrange $items [expr {$at + [llength $new]}] end]]
  }
  set main_sync [list [list flop u_reset.u_main_sync.first_stage] [list flop u_reset.u_main_sync.second_stage]]
  if {$fault eq "sync_order"} {
    set main_sync [lreverse $main_sync]
  }
  replace_items 64 5 $main_sync
  if {$fault eq "sync_end"} {
    replace_items 65 10 [list [list flop u_ring.u_request_sync.second_stage] [list flop u_ring.u_request_sync.first_stage]]
  } else {
    replace_items 65 3 [list [list flop u_ring.u_request_sync.first_stage] [list flop u_ring.u_request_sync.second_stage]]
  }
  set segment [list [list latch scan_lockup_enter_71]]
  foreach name $ring {
    if {$fault eq "segment_split" && $name eq "u_ring.command_q"} {
      continue
    }
    lappend segment [list ring $name]
  }
  if {$fault ne "segment_latch"} {
    lappend segment [list latch scan_lockup_leave_71]
  }
  set items [dict get $chains 71]
  set main_count [expr {12 - [llength $ring] + ($fault eq "segment_split" ? 1 : 0)}]
  dict set chains 71 [concat [lrange $items 0 1] $segment [lrange $items 2 [expr {$main_count - 1}]]]
  if {$fault eq "segment_split"} {
    replace_items 70 11 [list [list ring u_ring.command_q]]
  }

  set placed {}
  dict for {port items} $chains {
    set net "scan_in\[$port\]"
    set j 0
    foreach item $items {
      lassign $item kind name
      set output scan_${port}_$j
      switch $kind {
        latch {
          set clock [expr {[string match *leave* $name] ? "ring_clock" : "clk"}]
          lappend cells [list DLLx1_ASAP7_75t_R $name [list D $net CLK $clock Q $output]]
        }
        default {
          set clock [expr {$kind eq "ring" ? "ring_clock" : ($j == 0 ? "gated_clock" : "clk")}]
          lappend cells [list SDFHx1_ASAP7_75t_R "$name\$_DFF_P_ " [list CLK $clock D test_mode SE scan_enable_0_0 SI $net QN $output]]
          set name "$name\$_DFF_P_"
        }
      }
      lappend placed [list $port $j $name]
      set net $output
      incr j
    }
    lappend cells [list BUFx2_ASAP7_75t_R scan_out_buffer_$port [list A $net Y "scan_out\[$port\]"]]
    lappend placed [list $port $j scan_out_buffer_$port]
  }
  lappend cells [list INVx1_ASAP7_75t_R gate_driver {A scan_64_0 Y gate_enable}]
  lappend cells [list BUFx2_ASAP7_75t_R channel_buffer {A test_mode Y channel_net}]

  set netlist $out_dir/top_netlist.v
  write_netlist $netlist hailstone_rf $ports $cells
  read_verilog $netlist
  link_design hailstone_rf
  file delete $netlist
  set block [ord::get_db_block]

  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
  source $here/../../../flow/tracks.tcl

  set north_y [expr {$height - $quad_height}]
  set east_x [expr {$spine_x1}]
  set corners [list u_quad0 $strip $north_y R0 u_quad1 $east_x $north_y MY \
                    u_quad2 $strip 0 MX u_quad3 $east_x 0 R180]
  foreach {name x y orient} $corners {
    if {$fault eq "quad_orient" && $name eq "u_quad1"} {
      set orient R0
    }
    place_block $name $x $y $orient
  }
  for {set k 0} {$k < 8} {incr k} {
    set y [expr {$fault eq "staging_north" && $k == 6 ? 300.0 : 2.16}]
    place_block "g_stage\[$k\].u_sram.u_macro" [expr {$spine_x0 + 14.0 + 13.0 * $k}] $y R0
  }
  cut_rows -halo_width_x 1.0 -halo_width_y 1.0
  # no rows in the band of the plain channels between the partitions
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [dbu $quad_height] && [$box yMin] < [dbu $north_y]} {
      odb::dbRow_destroy $row
    }
  }

  # flops in the spine's middle, one column a chain
  foreach item $placed {
    lassign $item port j name
    place_cell $name [expr {$spine_x0 + 10.0 + 12.0 * ($port - 64)}] [expr {250.02 + 0.54 * $j}]
  }
  place_cell scan_enable_0_0 [expr {$spine_x0 + 5.0}] 240.03
  place_cell u_ring_clock_mux_cell [expr {$spine_x0 + 5.0}] 241.11
  place_cell u_gate [expr {$spine_x0 + 5.0}] 242.19
  place_cell gate_driver [expr {$spine_x0 + 5.0}] 243.27
  place_cell quad_scan_buffer_5 [expr {$spine_x0 + 5.0}] 244.35
  place_cell channel_buffer [expr {$fault eq "channel_cell" ? 100.0 : $spine_x0 + 5.0}] \
    [expr {$fault eq "channel_cell" ? $quad_height + 4.05 : 245.43}]

  # ports
  proc edge_pin {name edge along layer} {
    set x [expr {$edge eq "W" ? 0.0 : ($edge eq "E" ? $::width : $along)}]
    set y [expr {$edge eq "S" ? 0.0 : ($edge eq "N" ? $::height : $along)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  set north {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$fault eq "pin_edge" && $name eq "fill_in_valid"} {
      continue
    }
    if {[regexp {^(clk|rst_n|ring_clk|ring_rst_n|scan_en|test_mode|scan_in|scan_out|fill_in|ring_in|ring_out)} $name]} {
      lappend north $name
    }
  }
  set step [expr {($spine - 2.0) / [llength $north]}]
  for {set i 0} {$i < [llength $north]} {incr i} {
    edge_pin [lindex $north $i] N [expr {$spine_x0 + 1.0 + ($i + 0.5) * $step}] [expr {$i % 2 ? "M7" : "M5"}]
  }
  edge_pin q0_disp_valid W [expr {$north_y + 100.0}] M4
  edge_pin q1_opnd_valid E [expr {$north_y + 100.0}] M4
  edge_pin q2_wb_valid W [expr {$fault eq "pin_beside" ? $north_y + 50.0 : 100.0}] M4
  edge_pin q3_ldone_valid E 100.0 M4
  edge_pin l1_ret_valid S [expr {$spine_x0 + 20.0}] M5
  edge_pin sfu_ret_ready S [expr {$spine_x0 + 60.0}] M5
  edge_pin fill_out_valid S [expr {$spine_x0 + 100.0}] M7
  if {$fault eq "pin_edge"} {
    edge_pin fill_in_valid S [expr {$spine_x0 + 110.0}] M7
  }

  # grid: M1 and M2 rails in the spine, M7 straps, M8 and M9 mesh
  supply_nets
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / 1000.0}]
    set name [expr {round($y / 0.27) % 2 == 0 ? "VSS" : "VDD"}]
    foreach layer {M1 M2} {
      strap $name $layer [expr {[$box xMin] / 1000.0}] [expr {$y - 0.009}] [expr {[$box xMax] / 1000.0}] [expr {$y + 0.009}] FOLLOWPIN
    }
  }
  for {set k 0} {$k < 20} {incr k} {
    set name [expr {$k % 2 ? "VDD" : "VSS"}]
    set y [expr {10.0 + 25.0 * $k}]
    strap $name M7 0 [expr {$y - 0.272}] $width [expr {$y + 0.272}]
    strap $name M8 [expr {10.0 + 27.0 * $k}] 0 [expr {10.0 + 27.0 * $k + 1.6}] $height
    if {$fault ne "strap_missing"} {
      strap $name M9 0 [expr {$y + 5.0}] $width [expr {$y + 6.6}]
    }
  }

  write_case
}

# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set kit [input KIT $::env(FLOW_HOME)/platforms/asap7]
set def_file [input DEF $root/build/$level/place/$level.def]
set settings_file [input SETTINGS $root/flow/$level.tcl]
set netlist_file [input NETLIST $root/build/$level/synth/$level.v]
set routed_file [input ROUTED_DEF]
set rtl_dir [input RTL_DIR $root/rtl]
set selected [input CHECKS {utilization keepouts pins macros chains layers vt}]

# Violations are counted per check, and a check that stops with an error
# counts as failed, so nothing that cannot be judged passes.
set failures [dict create]
set shown [dict create]
proc violation {check message} {
  dict incr ::failures $check
  dict incr ::shown $check
  if {[dict get $::shown $check] <= 40} {
    puts "FAIL $check: $message"
  }
}
proc note {check message} {
  puts "$check: $message"
}
proc run_check {check body} {
  if {$check ni $::selected} {
    return
  }
  dict set ::failures $check [expr {[dict exists $::failures $check] ? [dict get $::failures $check] : 0}]
  if {[catch {uplevel #0 $body} message] == 1} {
    violation $check "could not run: $message"
  }
  set count [dict get $::failures $check]
  if {$count > 40} {
    puts "FAIL $check: [expr {$count - 40}] more violations not shown"
  }
  puts [format "%-12s %s" $check [expr {$count == 0 ? "PASS" : "FAIL ($count)"}]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Targets of the specification
switch $level {
  hrf_quad {
    set limit(start_utilization) 0.63
    set limit(chains) 16
    set limit(first_port) 0
    set limit(balance) 0.10
    set limit(top_layer) M6
    set limit(strap_layers) {M1 M2 M5 M6}
    set limit(supply_pin_layers) {M6}
    set limit(row_slices) {{0 1} {2 3}}
    set limit(macro_count) 16
    set limit(slvt_share) 0.32
  }
  hailstone_rf {
    set limit(chains) 8
    set limit(first_port) 64
    set limit(balance) 0.10
    set limit(top_layer) M7
    set limit(strap_layers) {M1 M2 M7 M8 M9}
    set limit(required_straps) {M7 M8 M9}
    set limit(channel) 10.0
    set limit(segment_port) 71
    set limit(segment_clock) ring_clk
    set limit(staging_macro) fakeregfile_128x64
    set limit(staging_count) 8
    set limit(partition) hrf_quad
    set limit(partitions) {u_quad0 NW R0 u_quad1 NE MY u_quad2 SW MX u_quad3 SE R180}
    set limit(slvt_share) 0.32
  }
  default {
    error "unknown level $level"
  }
}
if {![info exists limit(required_straps)]} {
  set limit(required_straps) $limit(strap_layers)
}

# The level's settings read their netlist and constraints from the
# environment, which this check does not need.
foreach name {NETLIST SDC_DIR} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
if {![info exists ::env(QUAD_VIEWS)]} {
  set ::env(QUAD_VIEWS) $root/build/hrf_quad/views
}
foreach file [list $def_file $settings_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file does not exist"
    puts "floorplan check of $level: FAIL"
    exit 1
  }
}
source $settings_file

# keep-out around macros, x and y
set halo {}
if {[info exists macros(halo_x)] && [info exists macros(halo_y)]} {
  set halo [list $macros(halo_x) $macros(halo_y)]
} elseif {[info exists macros(halo)]} {
  set halo [list $macros(halo) $macros(halo)]
}

# layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $design(macro_lefs) {
  if {![file exists $lef]} {
    puts "FAIL input: macro LEF $lef does not exist"
    puts "floorplan check of $level: FAIL"
    exit 1
  }
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_um [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu_per_um}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}
proc grow {box by_x {by_y ""}} {
  if {$by_y eq ""} {
    set by_y $by_x
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by_x}] [expr {$y0 - $by_y}] [expr {$x1 + $by_x}] [expr {$y1 + $by_y}]]
}
proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
proc fmt_box {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" {*}$box]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
note input "$def_file, die [format {%.3f x %.3f} $die_width $die_height] um"

# instance classes by master name
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  switch -regexp -- $name {
    {^SDF} { return scan_flop }
    {^(DFF|ASYNC_DFF)} { return flop }
    {^(DLL|DHL)} { return latch }
    {^ICG} { return clock_gate }
    {^TAPCELL} { return tap }
  }
  return logic
}
set master_kind [dict create]
set single_input [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_kind [$master getName] [kind $master]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set single_input [$master getName] [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
  }
}
proc inst_kind {inst} {
  return [dict get $::master_kind [[$inst getMaster] getName]]
}

set macro_insts {}
set cell_insts {}
foreach inst [$block getInsts] {
  if {[inst_kind $inst] eq "block"} {
    lappend macro_insts $inst
  } else {
    lappend cell_insts $inst
  }
}

# Utilization
# The floorplan's figure is the synthesized netlist's cell area plus the
# macros over the die, as the flow sizes the outline. The free-area figure
# is cell area over the die less the macros grown by their keep-out.
proc open_text {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  return $channel
}

proc netlist_area {file} {
  set area 0.0
  set count 0
  set channel [open_text $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr count
      }
    }
  }
  close $channel
  return [list $area $count]
}

proc keepout_area {} {
  set total 0.0
  foreach inst $::macro_insts {
    set box [grow [box_um [$inst getBBox]] {*}$::halo]
    lassign $box x0 y0 x1 y1
    set clipped [list [expr {max($x0, $::die_x0)}] [expr {max($y0, $::die_y0)}] \
                      [expr {min($x1, $::die_x1)}] [expr {min($y1, $::die_y1)}]]
    set total [expr {$total + [area $clipped]}]
  }
  return $total
}

run_check utilization {
  if {$level ne "hrf_quad"} {
    note utilization "judged at the quadrant only"
    return
  }
  set die_area [area $die]
  set macro_area 0.0
  foreach inst $macro_insts {
    set macro_area [expr {$macro_area + [area [box_um [$inst getBBox]]]}]
  }
  set free_area [expr {$die_area - [keepout_area]}]

  if {abs($floorplan(utilization) - $limit(start_utilization)) > 1e-9} {
    violation utilization "the flow starts at $floorplan(utilization), not $limit(start_utilization)"
  }
  if {abs($die_height - $floorplan(height)) > 1e-6} {
    violation utilization "die height $die_height um differs from the floorplan's $floorplan(height) um"
  }
  set steps [expr {$die_width / $floorplan(step_x)}]
  if {abs($steps - round($steps)) > 1e-6} {
    violation utilization "die width $die_width um is not a whole number of $floorplan(step_x) um steps"
  }

  # floorplan: the width is rounded up to a whole step, so the start lies
  # between the target less one step's share and the target
  if {![file exists $netlist_file]} {
    violation utilization "synthesized netlist $netlist_file does not exist"
  } else {
    lassign [netlist_area $netlist_file] netlist_cells netlist_count
    if {$netlist_count == 0} {
      violation utilization "no cells read from $netlist_file"
    } else {
      set start [expr {($netlist_cells + $macro_area) / $die_area}]
      set lowest [expr {$limit(start_utilization) * ($die_width - $floorplan(step_x)) / $die_width}]
      note utilization [format "floorplan: %d cells, %.0f um2, macros %.0f um2, die %.0f um2, %.2f%% (allowed %.2f%% to %.2f%%)" \
        $netlist_count $netlist_cells $macro_area $die_area [expr {100 * $start}] [expr {100 * $lowest}] \
        [expr {100 * $limit(start_utilization)}]]
      note utilization [format "floorplan: cells over the free area %.2f%% (%.0f um2 free of macros and keep-outs of %s um)" \
        [expr {100 * $netlist_cells / $free_area}] $free_area [join $halo " by "]]
      if {$start > $limit(start_utilization) + 1e-6 || $start < $lowest - 1e-6} {
        violation utilization [format "floorplan utilization %.2f%% is not the start of %.0f%%" \
          [expr {100 * $start}] [expr {100 * $limit(start_utilization)}]]
      }
    }
  }

  # placement
  set cell_area 0.0
  foreach inst $cell_insts {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set placed [expr {($cell_area + $macro_area) / $die_area}]
  note utilization [format "placed: %d cells, %.0f um2, %.2f%% with the macros, %.2f%% of the free area" \
    [llength $cell_insts] $cell_area [expr {100 * $placed}] [expr {100 * $cell_area / $free_area}]]
  if {![info exists place(utilization)] || [llength $place(utilization)] != 2} {
    violation utilization "the flow documents no placed utilization band (place(utilization) {low high})"
  } else {
    lassign $place(utilization) low high
    if {$placed < $low || $placed > $high} {
      violation utilization [format "placed utilization %.2f%% lies outside the flow's band %.1f%% to %.1f%%" \
        [expr {100 * $placed}] [expr {100 * $low}] [expr {100 * $high}]]
    }
  }
}

# Macro rows, facing pairs and pin edges
# A macro's pin edge is the side of its outline that every signal pin
# touches after orientation.
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set edges {west east south north}
  set touch [dict create west 1 east 1 south 1 north 1]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    incr count
    if {abs($px0 - $x0) > 1e-6} { dict set touch west 0 }
    if {abs($px1 - $x1) > 1e-6} { dict set touch east 0 }
    if {abs($py0 - $y0) > 1e-6} { dict set touch south 0 }
    if {abs($py1 - $y1) > 1e-6} { dict set touch north 0 }
  }
  if {$count == 0} {
    return none
  }
  foreach edge $edges {
    if {[dict get $touch $edge]} {
      return $edge
    }
  }
  return mixed
}

# Facing pairs of one row, west to east: {west_macro east_macro} each,
# with the channel between them.
set facing_pairs {}
proc row_pairs {check row_name members} {
  set sorted [lsort -real -index 1 $members]
  set pairs {}
  for {set i 0} {$i < [llength $sorted]} {incr i 2} {
    lassign [lindex $sorted $i] west_inst west_x0 west_edge
    if {$i + 1 >= [llength $sorted]} {
      violation $check "[plain_name [$west_inst getName]] in the $row_name row has no facing partner"
      break
    }
    lassign [lindex $sorted [expr {$i + 1}]] east_inst east_x0 east_edge
    if {$west_edge ne "east" || $east_edge ne "west"} {
      violation $check "[plain_name [$west_inst getName]] (pins $west_edge) and [plain_name [$east_inst getName]] (pins $east_edge) in the $row_name row do not face each other"
      continue
    }
    set west_box [box_um [$west_inst getBBox]]
    set east_box [box_um [$east_inst getBBox]]
    set channel [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    if {$channel <= 0} {
      violation $check "[plain_name [$west_inst getName]] and [plain_name [$east_inst getName]] leave no pin channel"
      continue
    }
    lappend pairs [list $west_inst $east_inst $channel]
  }
  return $pairs
}

proc quad_macros {} {
  set check macros
  set srams [dict create]
  foreach inst $::macro_insts {
    if {[[$inst getMaster] getName] ne $::design(sram)} {
      violation $check "unexpected macro [plain_name [$inst getName]] ([[$inst getMaster] getName])"
      continue
    }
    if {![regexp $::macros(index_pattern) [$inst getName] -> index]} {
      violation $check "no macro index in [plain_name [$inst getName]]"
      continue
    }
    dict set srams $index $inst
  }
  if {[dict size $srams] != $::limit(macro_count)} {
    violation $check "[dict size $srams] $::design(sram) macros, expected $::limit(macro_count)"
  }

  set rows [dict create north {} south {}]
  set row_slices [dict create north {} south {}]
  dict for {index inst} $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set slice [expr {$index % 4}]
    set edge [pin_edge $inst]
    if {$::die_y1 - $y1 < 1.0} {
      set row north
    } elseif {$y0 - $::die_y0 < 1.0} {
      set row south
    } else {
      violation $check "[plain_name [$inst getName]] stands against neither the north nor the south edge ([fmt_box [list $x0 $y0 $x1 $y1]])"
      continue
    }
    if {$edge ni {east west}} {
      violation $check "[plain_name [$inst getName]] ([$inst getOrient]) has its pins on the $edge edge, not toward a channel beside it"
      continue
    }
    dict lappend rows $row [list $inst $x0 $edge]
    dict lappend row_slices $row $slice
  }

  # one row holds slices 0 and 1, the other 2 and 3
  foreach row {north south} {
    set slices [lsort -unique -integer [dict get $row_slices $row]]
    if {$slices ni $::limit(row_slices)} {
      violation $check "the $row row holds slices {$slices}, not one of [join [lmap set $::limit(row_slices) {list $set}] { or }]"
    }
    if {[llength [dict get $rows $row]] != $::limit(macro_count) / 2} {
      violation $check "the $row row holds [llength [dict get $rows $row]] macros, expected [expr {$::limit(macro_count) / 2}]"
    }
    foreach pair [row_pairs $check $row [dict get $rows $row]] {
      lappend ::facing_pairs $pair
    }
  }
  set widths [lmap pair $::facing_pairs {format %.3f [lindex $pair 2]}]
  note $check "[llength $::facing_pairs] facing pairs, pin channels of [lsort -unique $widths] um"
}

# The partitions sit at the die's corners in the orientation of their
# corner, and the spine lies between the west and east pairs.
set spine {}
proc top_macros {} {
  set check macros
  set partitions [dict create]
  set staging {}
  foreach inst $::macro_insts {
    set master [[$inst getMaster] getName]
    if {$master eq $::limit(partition)} {
      dict set partitions [$inst getName] $inst
    } elseif {$master eq $::limit(staging_macro)} {
      lappend staging $inst
    } else {
      violation $check "unexpected macro [plain_name [$inst getName]] ($master)"
    }
  }
  set middle_x [expr {($::die_x0 + $::die_x1) / 2}]
  set middle_y [expr {($::die_y0 + $::die_y1) / 2}]
  set west_edge $::die_x0
  set east_edge $::die_x1
  foreach {name corner orient} $::limit(partitions) {
    if {![dict exists $partitions $name]} {
      violation $check "partition $name is missing"
      continue
    }
    set inst [dict get $partitions $name]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set at [expr {($y0 + $y1) / 2 > $middle_y ? "N" : "S"}][expr {($x0 + $x1) / 2 > $middle_x ? "E" : "W"}]
    if {$at ne $corner} {
      violation $check "$name lies in the $at corner, not $corner"
    }
    if {[$inst getOrient] ne $orient} {
      violation $check "$name is placed [$inst getOrient], not $orient"
    }
    if {[string index $corner 1] eq "W"} {
      set west_edge [expr {max($west_edge, $x1)}]
      set strip [expr {$x0 - $::die_x0}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
      set strip [expr {$::die_x1 - $x1}]
    }
    set flush [expr {[string index $corner 0] eq "N" ? $::die_y1 - $y1 : $y0 - $::die_y0}]
    note $check [format "%s %s %s, %.3f um from its outer die edge and %.3f um from the %s edge" \
      $name $corner [$inst getOrient] $strip $flush [expr {[string index $corner 0] eq "N" ? "north" : "south"}]]
  }
  set ::spine [list $west_edge $east_edge]
  note $check [format "spine from x %.3f to %.3f um" $west_edge $east_edge]

  # staging macros in the spine, in its south quarter
  if {[llength $staging] != $::limit(staging_count)} {
    violation $check "[llength $staging] $::limit(staging_macro) macros, expected $::limit(staging_count)"
  }
  set south_limit [expr {$::die_y0 + 0.25 * $::die_height}]
  foreach inst $staging {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $west_edge - 1e-6 || $x1 > $east_edge + 1e-6} {
      violation $check "[plain_name [$inst getName]] lies outside the spine"
    }
    if {$y0 > $south_limit} {
      violation $check [format "%s starts at y %.3f um, above the spine's south quarter (%.3f um)" \
        [plain_name [$inst getName]] $y0 $south_limit]
    }
  }
}

run_check macros {
  if {$level eq "hrf_quad"} {
    quad_macros
  } else {
    top_macros
  }
}

# Keep-outs
run_check keepouts {
  if {[llength $halo] == 0} {
    error "the flow's settings give no macros(halo) or macros(halo_x) and macros(halo_y)"
  }
  set keepouts {}
  foreach inst $macro_insts {
    lappend keepouts [list $inst [grow [box_um [$inst getBBox]] {*}$halo]]
  }
  set halo_text [join $halo " by "]

  # rows and cells clear of every macro's keep-out
  foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach keepout $keepouts {
      if {[overlap $box [lindex $keepout 1]]} {
        violation keepouts "row [plain_name [$row getName]] [fmt_box $box] enters the $halo_text um keep-out of [plain_name [[lindex $keepout 0] getName]]"
      }
    }
  }
  set entered 0
  foreach inst $cell_insts {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlap $box [lindex $keepout 1]]} {
        violation keepouts "cell [plain_name [$inst getName]] [fmt_box $box] lies in the $halo_text um keep-out of [plain_name [[lindex $keepout 0] getName]]"
        incr entered
      }
    }
  }
  note keepouts "[llength $keepouts] macros with keep-outs of $halo_text um, $entered cells inside them"

  # The flow keeps each pin channel under a soft placement blockage.
  if {$level eq "hrf_quad"} {
    set soft {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
      }
    }
    foreach pair $facing_pairs {
      lassign $pair west east
      set west_box [box_um [$west getBBox]]
      set east_box [box_um [$east getBBox]]
      set channel [list [lindex $west_box 2] [expr {max([lindex $west_box 1], [lindex $east_box 1])}] \
                        [lindex $east_box 0] [expr {min([lindex $west_box 3], [lindex $east_box 3])}]]
      set covered 0
      foreach box $soft {
        lassign $box x0 y0 x1 y1
        lassign $channel cx0 cy0 cx1 cy1
        if {$x0 <= $cx0 + 1e-6 && $x1 >= $cx1 - 1e-6 && $y0 <= $cy0 + 1e-6 && $y1 >= $cy1 - 1e-6} {
          set covered 1
        }
      }
      if {!$covered} {
        violation keepouts "pin channel [fmt_box $channel] between [plain_name [$west getName]] and [plain_name [$east getName]] has no soft placement blockage"
      }
    }
    note keepouts "[llength $soft] soft blockages over [llength $facing_pairs] pin channels"
  }

  # plain channels between the north and south partition of each side
  if {$level eq "hailstone_rf"} {
    foreach {north south} {u_quad0 u_quad2 u_quad1 u_quad3} {
      set north_inst [$block findInst $north]
      set south_inst [$block findInst $south]
      if {$north_inst eq "NULL" || $south_inst eq "NULL"} {
        violation keepouts "partition $north or $south is missing"
        continue
      }
      set north_box [box_um [$north_inst getBBox]]
      set south_box [box_um [$south_inst getBBox]]
      set channel [list [expr {max([lindex $north_box 0], [lindex $south_box 0])}] [lindex $south_box 3] \
                        [expr {min([lindex $north_box 2], [lindex $south_box 2])}] [lindex $north_box 1]]
      set gap [expr {[lindex $channel 3] - [lindex $channel 1]}]
      note keepouts [format "channel between %s and %s: %.3f um" $north $south $gap]
      if {$gap > $limit(channel) + 1e-6} {
        violation keepouts [format "channel between %s and %s is %.3f um, over %.1f um" $north $south $gap $limit(channel)]
      }
      foreach inst $cell_insts {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [overlap [box_um [$inst getBBox]] $channel]} {
          violation keepouts "cell [plain_name [$inst getName]] lies in the plain channel between $north and $south"
        }
      }
    }
  }
}

# Pin edges
proc port_base {name} {
  return [regsub {\\?\[.*$} $name {}]
}

proc pin_side {bpin} {
  lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
  set sides {}
  if {abs($x0 - $::die_x0) < 1e-6} { lappend sides W }
  if {abs($x1 - $::die_x1) < 1e-6} { lappend sides E }
  if {abs($y0 - $::die_y0) < 1e-6} { lappend sides S }
  if {abs($y1 - $::die_y1) < 1e-6} { lappend sides N }
  return $sides
}

# Rule of a port: {edge y_low y_high x_low x_high}, the span that the pin
# must lie in along its edge.
proc quad_port_rule {name} {
  set base [port_base $name]
  set low $::die_y0
  set high $::die_y1
  set middle [expr {($::die_y0 + $::die_y1) / 2}]
  switch -regexp -- $base {
    {^(disp|opnd|wb|ldone)_} {
      # Operand and writeback data sit in the half of the die that holds
      # their slice's macro row.
      if {[regexp {^(opnd_data|wb_data)\\?\[(\d+)} $name -> bus bit]} {
        set slice [expr {($bit % 512) / 128}]
        if {[dict exists $::slice_row $slice]} {
          if {[dict get $::slice_row $slice] eq "north"} {
            set low $middle
          } else {
            set high $middle
          }
        }
      }
      return [list W $low $high]
    }
    {^(lret|bist)_} {
      return [list E $low $middle]
    }
    {^(scan_in|scan_out|scan_en|test_mode|clk|rst_n)$} {
      return [list E $low $high]
    }
  }
  return {}
}

proc top_port_rule {name} {
  set base [port_base $name]
  if {[regexp {^q(\d)_(disp|opnd|wb|ldone)_} $base -> quad]} {
    set inst [$::block findInst u_quad$quad]
    if {$inst eq "NULL"} {
      return {}
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    return [list [expr {$quad % 2 == 0 ? "W" : "E"}] $y0 $y1]
  }
  lassign $::spine spine_west spine_east
  switch -regexp -- $base {
    {^(l1_ret|sfu_ret|fill_out)_} {
      return [list S $spine_west $spine_east]
    }
    {^(fill_in|ring_in|ring_out)_} {
      return [list N $spine_west $spine_east]
    }
    {^(clk|rst_n|ring_clk|ring_rst_n|scan_en|test_mode|scan_in|scan_out)$} {
      return [list N $spine_west $spine_east]
    }
  }
  return {}
}

run_check pins {
  # slice of each macro row, from the placed macros
  set slice_row [dict create]
  foreach inst $macro_insts {
    if {$level eq "hrf_quad" && [regexp $macros(index_pattern) [$inst getName] -> index]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      dict set slice_row [expr {$index % 4}] [expr {($y0 + $y1) / 2 > ($die_y0 + $die_y1) / 2 ? "north" : "south"}]
    }
  }
  if {$level eq "hailstone_rf" && [llength $spine] != 2} {
    error "the spine is not known without the macro check"
  }
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set rule [expr {$level eq "hrf_quad" ? [quad_port_rule $name] : [top_port_rule $name]}]
    if {$rule eq ""} {
      violation pins "port $name has no edge rule"
      continue
    }
    lassign $rule edge low high
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      violation pins "port $name has no pin"
      continue
    }
    foreach bpin $bpins {
      set sides [pin_side $bpin]
      lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
      set along [expr {$edge in {W E} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      if {$edge ni $sides} {
        violation pins [format "port %s at %s is not on the %s edge" $name [fmt_box [list $x0 $y0 $x1 $y1]] $edge]
      } elseif {$along < $low - 1e-6 || $along > $high + 1e-6} {
        violation pins [format "port %s at %.3f um on the %s edge lies outside %.3f to %.3f um" \
          $name $along $edge $low $high]
      }
      set layers {}
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
      foreach layer [lsort -unique $layers] {
        dict incr counts $edge,$layer
      }
    }
  }
  note pins "pins by edge and layer: $counts"
}

# Scan chains
# A chain is followed from its scan input through buffers and inverters to
# the scan input of the next flop, and through a lockup latch, until it
# reaches a scan output.
proc net_loads {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    switch [dict get $::master_kind $master] {
      scan_flop {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      }
      latch {
        if {$pin eq "D"} {
          lappend found [list latch $inst]
        }
      }
      block {
        if {[regexp {^scan_in\[} $pin]} {
          lappend found [list block $iterm]
        }
      }
      default {
        if {[dict get $::single_input $master] && $depth < 16} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              set found [concat $found [net_loads [$output getNet] [expr {$depth + 1}]]]
            }
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Ports that reach a clock pin, back through buffers, clock gates (their
# clock input only) and the logic of the test clock mux.
set clock_ports [dict create]
proc clock_sources {net depth} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $::clock_ports $key]} {
    return [dict get $::clock_ports $key]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || $depth > 40} {
      continue
    }
    set inst [$iterm getInst]
    set kind [inst_kind $inst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {$kind eq "clock_gate" && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      if {$kind in {flop scan_flop latch block}} {
        continue
      }
      set ports [concat $ports [clock_sources [$input getNet] [expr {$depth + 1}]]]
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_ports $key $ports
  return $ports
}

# Synchronizers from the RTL: the stage names of hrf_sync, and the paths of
# its instances below the level's top module.
proc rtl_modules {} {
  set modules [dict create]
  foreach file [glob -nocomplain $::rtl_dir/*.sv $::rtl_dir/*.v] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match name body} [regexp -all -inline {(?s)\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
      dict set modules $name $body
    }
  }
  return $modules
}

proc sync_stages {modules} {
  if {![dict exists $modules hrf_sync]} {
    error "hrf_sync is not in $::rtl_dir"
  }
  set body [dict get $modules hrf_sync]
  set inputs [regexp -all -inline {\minput\s+(?:logic\s+|wire\s+)?(\w+)} $body]
  set inputs [lmap {match name} $inputs {set name}]
  set assignments [regexp -all -inline {(\w+)\s*<=\s*(\w+)\s*;} $body]
  set first ""
  set second ""
  foreach {match target source} $assignments {
    if {$source in $inputs && $source ne "clk"} {
      set first $target
    }
  }
  foreach {match target source} $assignments {
    if {$first ne "" && $source eq $first} {
      set second $target
    }
  }
  if {$first eq "" || $second eq ""} {
    error "cannot read the two stages of hrf_sync"
  }
  return [list $first $second]
}

proc sync_paths {modules module prefix} {
  set paths {}
  set body [dict get $modules $module]
  # Instances inside a generate loop are named by the loop, which this
  # reading does not expand.
  set loop [regexp {\mfor\s*\(} $body]
  foreach {match child name} [regexp -all -inline {(?n)^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $body] {
    if {![dict exists $modules $child] || $child eq $module} {
      continue
    }
    if {$child eq "hrf_sync"} {
      if {$loop} {
        error "hrf_sync in a generate loop of $module is not counted"
      }
      lappend paths $prefix$name
    } else {
      set paths [concat $paths [sync_paths $modules $child $prefix$name.]]
    }
  }
  return $paths
}

proc flop_list {names} {
  return [join [lmap name $names {plain_name $name}] ", "]
}

run_check chains {
  set first_port [expr {[info exists scan_stitch(first_port)] ? $scan_stitch(first_port) : -1}]
  if {$design(scan_chains) != $limit(chains)} {
    violation chains "the flow stitches $design(scan_chains) chains, not $limit(chains)"
  }
  if {$first_port != $limit(first_port)} {
    violation chains "the flow's first scan port is $first_port, not $limit(first_port)"
  }

  # every flop a scan flop
  set scan_flops [dict create]
  foreach inst $cell_insts {
    switch [inst_kind $inst] {
      scan_flop { dict set scan_flops [$inst getName] $inst }
      flop { violation chains "flop [plain_name [$inst getName]] ([[$inst getMaster] getName]) has no scan input" }
    }
  }

  # synchronizer stages by name
  set modules [rtl_modules]
  lassign [sync_stages $modules] first_stage second_stage
  set syncs [sync_paths $modules $level ""]
  set stage_of [dict create]
  foreach path $syncs {
    foreach stage [list $first_stage $second_stage] {
      set pattern "^[string map {. \\.} $path]\\.$stage\\M"
      set matches [lsearch -all -inline -regexp [lmap name [dict keys $scan_flops] {plain_name $name}] $pattern]
      if {[llength $matches] != 1} {
        violation chains "synchronizer $path has [llength $matches] scan flops for $stage"
        continue
      }
      dict set stage_of [lindex $matches 0] [list $path $stage]
    }
  }
  note chains "[llength $syncs] synchronizers in the RTL ($first_stage then $second_stage)"

  # segment domain
  set segment_flops {}
  if {[info exists limit(segment_clock)]} {
    foreach name [dict keys $scan_flops] {
      set inst [dict get $scan_flops $name]
      if {$limit(segment_clock) in [clock_sources [[$inst findITerm CLK] getNet] 0]} {
        lappend segment_flops $name
      }
    }
    note chains "[llength $segment_flops] flops clocked from $limit(segment_clock)"
    if {[llength $segment_flops] == 0} {
      violation chains "no flop is clocked from $limit(segment_clock)"
    }
  }

  # trace
  set on_chain [dict create]
  set lengths [dict create]
  for {set chain 0} {$chain < $limit(chains)} {incr chain} {
    set port [expr {$limit(first_port) + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if {$scan_in eq "NULL"} {
      violation chains "scan_in\[$port\] is missing"
      continue
    }
    set net [$scan_in getNet]
    set sequence {}
    set end ""
    while {1} {
      set loads [net_loads $net 0]
      if {[llength $loads] != 1} {
        set last [expr {[llength $sequence] ? "after [plain_name [lindex $sequence end 1]]" : "at its input"}]
        if {[llength $loads] == 0} {
          violation chains "chain $port ends $last without reaching a scan output"
        } else {
          violation chains "chain $port forks $last into [llength $loads] scan inputs"
        }
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "block"} {
        violation chains "chain $port enters partition [plain_name [[$object getInst] getName]] at the top"
        break
      }
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        violation chains "chain $port meets [plain_name $name] a second time"
        break
      }
      dict set on_chain $name $port
      lappend sequence [list $kind $name]
      set net [output_net $object]
    }
    if {$end eq ""} {
      continue
    }
    if {$end ne "scan_out\[$port\]"} {
      violation chains "chain $port from scan_in\[$port\] reaches $end"
    }
    set flops [lmap item $sequence {expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]}}]
    dict set lengths $port [llength $flops]

    # synchronizer stages in order, never last on a first stage
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set name [plain_name [lindex $flops $i]]
      if {![dict exists $stage_of $name]} {
        continue
      }
      lassign [dict get $stage_of $name] path stage
      if {$stage eq $first_stage} {
        set next [plain_name [lindex $flops [expr {$i + 1}]]]
        if {$i == [llength $flops] - 1} {
          violation chains "chain $port ends on the first stage of $path"
        } elseif {![dict exists $stage_of $next] || [dict get $stage_of $next] ne [list $path $second_stage]} {
          violation chains "chain $port follows the first stage of $path with [expr {$next eq {} ? {nothing} : $next}], not its second stage"
        }
      } else {
        set previous [expr {$i > 0 ? [plain_name [lindex $flops [expr {$i - 1}]]] : ""}]
        if {$previous eq "" || ![dict exists $stage_of $previous] || [dict get $stage_of $previous] ne [list $path $first_stage]} {
          violation chains "chain $port reaches the second stage of $path without its first stage just before it"
        }
      }
    }

    # one segment of the segment clock between two lockup latches
    if {[info exists limit(segment_port)]} {
      set positions {}
      for {set i 0} {$i < [llength $sequence]} {incr i} {
        if {[lindex $sequence $i 1] in $segment_flops} {
          lappend positions $i
        }
      }
      if {[llength $positions] > 0 && $port != $limit(segment_port)} {
        violation chains "chain $port holds [llength $positions] flops of $limit(segment_clock), which belong to chain $limit(segment_port)"
      }
      if {$port == $limit(segment_port)} {
        set count [llength $positions]
        if {$count != [llength $segment_flops]} {
          violation chains "chain $port holds $count of the [llength $segment_flops] flops of $limit(segment_clock)"
        }
        if {$count > 0} {
          set first [lindex $positions 0]
          set last [lindex $positions end]
          if {$last - $first + 1 != $count} {
            violation chains "the $limit(segment_clock) flops of chain $port are not one segment (positions $first to $last hold $count of them)"
          }
          if {$first == 0 || [lindex $sequence [expr {$first - 1}] 0] ne "latch"} {
            violation chains "the $limit(segment_clock) segment of chain $port has no lockup latch before it"
          }
          if {$last == [llength $sequence] - 1 || [lindex $sequence [expr {$last + 1}] 0] ne "latch"} {
            violation chains "the $limit(segment_clock) segment of chain $port has no lockup latch after it"
          }
          note chains "chain $port: $count $limit(segment_clock) flops at positions $first to $last"
        }
      }
    }
  }

  # scan enable tree
  set enable [$block findBTerm $design(scan_enable)]
  if {$enable eq "NULL"} {
    violation chains "no scan enable port $design(scan_enable)"
  } else {
    set tree [dict create]
    set front [list [$enable getNet]]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {$net eq "NULL" || [dict exists $tree [$net getName]]} {
          continue
        }
        dict set tree [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [dict get $single_input [[$inst getMaster] getName]]} {
            lappend next [output_net $inst]
          }
        }
      }
      set front $next
    }
    set off_tree 0
    dict for {name inst} $scan_flops {
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
        incr off_tree
        if {$off_tree <= 5} {
          violation chains "scan flop [plain_name $name] has its scan enable off the $design(scan_enable) tree"
        }
      }
    }
    if {$off_tree > 5} {
      violation chains "[expr {$off_tree - 5}] more scan flops have their scan enable off the tree"
    }
    note chains "scan enable tree of [dict size $tree] nets"
  }

  # flops off every chain
  set missing [lmap name [dict keys $scan_flops] {expr {[dict exists $on_chain $name] ? [continue] : [plain_name $name]}}]
  if {[llength $missing] > 0} {
    violation chains "[llength $missing] scan flops are on no chain, such as [flop_list [lrange $missing 0 4]]"
  }

  # balance
  if {[dict size $lengths] > 0} {
    set values [dict values $lengths]
    set shortest [tcl::mathfunc::min {*}$values]
    set longest [tcl::mathfunc::max {*}$values]
    set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1e9}]
    note chains [format "%d chains traced, %d to %d flops (%.1f%% apart), %d flops on chains of %d" \
      [dict size $lengths] $shortest $longest [expr {100 * $spread}] \
      [::tcl::mathop::+ {*}$values] [dict size $scan_flops]]
    if {$spread > $limit(balance) + 1e-9} {
      violation chains [format "chain lengths differ by %.1f%% (%d to %d flops), over %.0f%%" \
        [expr {100 * $spread}] $shortest $longest [expr {100 * $limit(balance)}]]
    }
  }

  # the partitions' chains pass through the top from and to their own ports
  if {$level eq "hailstone_rf"} {
    foreach partition [lsort [lsearch -all -inline -regexp [lmap inst $macro_insts {$inst getName}] {^u_quad\d$}]] {
      set quad [string index $partition end]
      set inst [$block findInst $partition]
      for {set chain 0} {$chain < 16} {incr chain} {
        set port [expr {16 * $quad + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set loads [expr {$scan_in eq "NULL" ? {} : [net_loads [$scan_in getNet] 0]}]
        set target [$inst findITerm "scan_in\[$chain\]"]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "block" || [lindex $loads 0 1] ne $target} {
          violation chains "scan_in\[$port\] does not reach $partition scan_in\[$chain\] alone"
        }
        set output [$inst findITerm "scan_out\[$chain\]"]
        set loads [expr {$output eq "NULL" ? {} : [net_loads [$output getNet] 0]}]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne "scan_out\[$port\]"} {
          violation chains "$partition scan_out\[$chain\] does not reach scan_out\[$port\] alone"
        }
      }
    }
  }
}

# Routing layers
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

proc layer_range {text} {
  if {![regexp {^(\w+)-(\w+)$} $text -> low high]} {
    error "cannot read the layer range $text"
  }
  return [list [layer_level $low] [layer_level $high]]
}

proc routed_layers {file} {
  set channel [open_text $file]
  set layers [dict create]
  set vias [dict create]
  set in_nets 0
  set net ""
  set count 0
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS\s+\d+} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
      incr count
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)} $line] {
      dict lappend layers $layer $net
    }
    foreach {match via} [regexp -all -inline {\)\s+(\w+)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*(?=$|NEW|;|\()} $line] {
      dict lappend vias $via $net
    }
  }
  close $channel
  if {!$in_nets} {
    error "no NETS section in $file"
  }
  return [list $count $layers $vias]
}

run_check layers {
  lassign [layer_range M1-$limit(top_layer)] lowest highest
  foreach key {signal_layers clock_layers} {
    if {![info exists design($key)]} {
      violation layers "the flow's settings give no design($key)"
      continue
    }
    lassign [layer_range $design($key)] low high
    if {$high > $highest} {
      violation layers "design($key) $design($key) reaches above $limit(top_layer)"
    }
  }
  foreach key {outer_layers inner_layers} {
    if {[info exists pins($key)]} {
      foreach layer $pins($key) {
        if {[layer_level $layer] > $highest} {
          violation layers "pins($key) puts pins on $layer, above $limit(top_layer)"
        }
      }
    }
  }
  note layers "signals on $design(signal_layers), clocks on $design(clock_layers), limit M1-$limit(top_layer)"

  # signal pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $highest} {
          violation layers "port [plain_name [$bterm getName]] has a pin on [$layer getName], above $limit(top_layer)"
        }
      }
    }
  }

  # supply straps and pins
  set strap_layers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Fill patches that the grid adds beside its vias are no straps.
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        dict incr strap_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer [dict keys $strap_layers] {
    if {$layer ni $limit(strap_layers)} {
      violation layers "supply wires on $layer ([dict get $strap_layers $layer] shapes), outside $limit(strap_layers)"
    }
  }
  foreach layer $limit(required_straps) {
    if {![dict exists $strap_layers $layer]} {
      violation layers "no supply wires on $layer"
    }
  }
  note layers "supply shapes by layer: $strap_layers"
  if {[info exists limit(supply_pin_layers)]} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {$layers eq ""} {
        violation layers "supply port [plain_name [$bterm getName]] has no pin"
      }
      foreach layer $layers {
        if {$layer ni $limit(supply_pin_layers)} {
          violation layers "supply port [plain_name [$bterm getName]] has a pin on $layer, not $limit(supply_pin_layers)"
        }
      }
    }
  }

  # routed signal nets
  if {$routed_file eq ""} {
    note layers "no routed DEF given, routed wires not judged"
    return
  }
  if {![file exists $routed_file]} {
    error "routed DEF $routed_file does not exist"
  }
  lassign [routed_layers $routed_file] net_count layers vias
  if {[dict size $layers] == 0} {
    violation layers "$routed_file holds no routed wires"
  }
  set summary {}
  dict for {layer nets} $layers {
    set level_number [layer_level $layer]
    lappend summary "$layer [llength [lsort -unique $nets]]"
    if {$level_number > $highest} {
      foreach net [lrange [lsort -unique $nets] 0 9] {
        violation layers "net [plain_name $net] is routed on $layer, above $limit(top_layer)"
      }
    }
  }
  dict for {name nets} $vias {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [$tech findVia $name]
    }
    if {$via eq "NULL"} {
      continue
    }
    set top [$via getTopLayer]
    if {[$top getRoutingLevel] > $highest} {
      foreach net [lrange [lsort -unique $nets] 0 9] {
        violation layers "net [plain_name $net] has via $name up to [$top getName], above $limit(top_layer)"
      }
    }
  }
  note layers "$net_count routed nets in $routed_file, nets by layer: [join $summary {, }]"
}

# Threshold mix
# Taps, fillers and decaps are physical cells with no logic and are left
# out of the count.
run_check vt {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  set physical 0
  foreach inst $cell_insts {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr physical
      continue
    }
    switch -regexp -- $master {
      {_ASAP7_75t_R$} { dict incr counts RVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      default { violation vt "cell [plain_name [$inst getName]] ($master) has no known threshold" }
    }
  }
  set total [::tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    error "no logic cells"
  }
  set share [expr {double([dict get $counts SLVT]) / $total}]
  note vt [format "%d logic cells: RVT %d, LVT %d, SLVT %d (%.1f%%), %d physical cells left out" \
    $total [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] [expr {100 * $share}] $physical]
  if {$share > $limit(slvt_share) + 1e-9} {
    violation vt [format "SLVT cells are %.1f%% of the logic cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit(slvt_share)}]]
  }
}

# verdict
set total 0
dict for {check count} $failures {
  incr total $count
}
if {$total > 0} {
  puts "floorplan check of $level: FAIL ($total violations)"
  exit 1
}
puts "floorplan check of $level: PASS"
exit 0

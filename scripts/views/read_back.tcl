# Read-back of the hand-off views: the top's netlist linked against the
# LEF and Liberty views alone, at SS

set views $::env(VIEWS_DIR)
set kit $::env(KIT)
set quad $views/hrf_quad
set top $views/hailstone_rf

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL read-back: $message"
}
proc verdict {} {
  set file [open $::views/read_back.result w]
  if {[llength $::failures] == 0} {
    puts $file PASS
    puts "read-back: PASS"
  } else {
    puts $file "FAIL [join $::failures {; }]"
    puts "read-back: FAIL"
  }
  close $file
  exit [expr {[llength $::failures] > 0}]
}

set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $kit/lef/fakeregfile_128x64.lef $quad/hrf_quad.lef $top/hailstone_rf.lef

# Standard cells first, since the first library read sets the time unit.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
lappend libraries $kit/lib/NLDM/fakeregfile_128x64.lib $quad/hrf_quad_slow.lib $top/hailstone_rf_slow.lib
set netlist $top/hailstone_rf.v

foreach file [concat $lefs $libraries [list $netlist $top/sdc/func.sdc $top/sdc/ports.sdc]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {[llength $failures]} {
  verdict
}

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {[catch {link_design hailstone_rf} message]} {
  fail "the top's netlist does not link: $message"
  verdict
}

# Masters of the top's netlist
set block [ord::get_db_block]
set quads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hrf_quad"} {
    lappend quads [$inst getName]
  }
}
if {[lsort $quads] ne {u_quad0 u_quad1 u_quad2 u_quad3}} {
  fail "the quadrant's abstract is placed as [llength $quads] instances ([join $quads {, }]), not u_quad0 to u_quad3"
}
set unmodelled {}
foreach inst [$block getInsts] {
  set cell [get_cells -quiet [$inst getName]]
  if {![llength $cell] || [get_property $cell is_hierarchical]
      || ![llength [get_lib_cells -quiet */[[$inst getMaster] getName]]]} {
    lappend unmodelled [$inst getName]
  }
}
if {[llength $unmodelled]} {
  fail "[llength $unmodelled] instances have no timing model, such as [join [lrange $unmodelled 0 2] {, }]"
}
puts "read-back: hailstone_rf linked, [llength [$block getInsts]] instances, [llength $quads] of hrf_quad"

# Pins of each abstract and timing model against the netlist
# The top's ports are taken from the linked netlist and the quadrant's from
# the pins that the netlist connects on u_quad0, which must be every pin.
proc master_pins {name} {
  set master [[ord::get_db] findMaster $name]
  set signal {}
  set supply {}
  if {$master eq "NULL"} {
    return [list {} {}]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply [$mterm getName]:[$mterm getSigType]
    } else {
      lappend signal [$mterm getName]
    }
  }
  list [lsort $signal] [lsort $supply]
}

proc liberty_pins {name} {
  set pins {}
  foreach pin [get_lib_pins -quiet */$name/*] {
    lappend pins [get_name $pin]
  }
  lsort -unique $pins
}

proc compare {what expected found} {
  set missing [lmap pin $expected { expr {$pin in $found ? [continue] : $pin} }]
  set extra [lmap pin $found { expr {$pin in $expected ? [continue] : $pin} }]
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] pins missing ([join [lrange $missing 0 2] {, }]), [llength $extra] more ([join [lrange $extra 0 2] {, }])"
    return 0
  }
  return 1
}

set top_ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set quad_ports [lsort [lmap iterm [[$block findInst u_quad0] getITerms] {
  expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : [[$iterm getMTerm] getName]}
}]]

foreach {name ports} [list hailstone_rf $top_ports hrf_quad $quad_ports] {
  lassign [master_pins $name] signal supply
  set lef_ok [compare "$name LEF" $ports $signal]
  set lib_ok [compare "$name Liberty" $ports [liberty_pins $name]]
  set power [lsearch -all -inline $supply *:POWER]
  set ground [lsearch -all -inline $supply *:GROUND]
  if {![llength $power] || ![llength $ground]} {
    fail "$name LEF has no supply pin of each kind ([join $supply {, }])"
  }
  if {$lef_ok && $lib_ok} {
    puts "read-back: $name, [llength $ports] signal pins alike in the netlist, LEF and Liberty; supply pins [join $supply {, }]"
  }
}

# The top's functional constraints on the linked views; the quadrant's model
# must then time the paths through its pins.
set ::clock_tree_built 1
if {[catch {read_sdc $top/sdc/func.sdc} message]} {
  fail "the top's constraints do not read on the views: $message"
  verdict
}
set untimed {}
foreach pin {disp_desc[0] opnd_data[0] wb_data[0] lret_data[0] bist_fail[0]} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins u_quad0/$pin] -group_path_count 1] 0]
  if {$path eq ""} {
    lappend untimed u_quad0/$pin
  }
}
if {[llength $untimed]} {
  fail "no timed path through [join $untimed {, }]"
} else {
  puts "read-back: paths through u_quad0 are timed by the quadrant's model"
}

verdict

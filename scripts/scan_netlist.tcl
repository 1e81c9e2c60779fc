# Netlist of a placed or routed level, with its scan chains, for the scan shift run

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
foreach name {NETLIST SDC_DIR} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
if {![info exists ::env(QUAD_VIEWS)]} {
  set ::env(QUAD_VIEWS) $root/build/hrf_quad/views
}
source $root/flow/$level.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $design(macro_lefs) {
  read_lef $lef
}
read_def $::env(DEF)

# a change for the self-test, such as a broken chain
if {[info exists ::env(ECO)] && $::env(ECO) ne ""} {
  source $::env(ECO)
}

# Taps, fillers and decaps have no function and no model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(OUT)

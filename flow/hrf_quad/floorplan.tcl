# Quadrant floorplan: outline from the synthesized area, rows and tracks

source $::env(FLOW_DIR)/common.tcl

read_kit_lefs
read_verilog $design(netlist)
link_design $design(top)
set block [ord::get_db_block]

# areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# Utilization counts macros and cells over the core, which is the whole die.
set height $floorplan(height)
set width [expr {($cell_area + $macro_area) / ($floorplan(utilization) * $height)}]
set width [snap_up $width $floorplan(step_x)]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $flow(dir)/tracks.tcl

save_stage

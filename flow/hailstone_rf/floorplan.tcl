# Top floorplan: four quadrants at the corners, the spine between them

source $::env(FLOW_DIR)/common.tcl

read_kit_lefs
read_verilog $design(netlist)
link_design $design(top)
set block [ord::get_db_block]

set quad [[ord::get_db] findMaster $design(quad)]
set quad_width [um [$quad getWidth]]
set quad_height [um [$quad getHeight]]

# outline
# The strips to the west and east edges carry the port buffers. Their
# width is rounded up to the grid step so that the spine and the quadrants
# stay on it too.
set strip [snap_up $floorplan(strip) $floorplan(step_x)]
set spine [snap_up $floorplan(spine) $floorplan(step_x)]
set width [expr {2 * $strip + 2 * $quad_width + $spine}]
set height [expr {2 * $quad_height + $floorplan(channel)}]
puts [format "outline: die %.3f x %.3f um, quadrants %.3f x %.3f, strips %.3f, spine %.3f, channels %.3f" \
  $width $height $quad_width $quad_height $strip $spine $floorplan(channel)]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $flow(dir)/tracks.tcl

save_stage

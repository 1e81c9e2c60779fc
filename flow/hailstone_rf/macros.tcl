# Top macros: the quadrants at the corners, the staging buffer next to the
# south-edge return pins, and the fill station's region at mid-height

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db floorplan]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# quadrants
# One layout, turned so that its outer edge faces the die's west or east
# edge and its inner edge the spine, and its south edge (return link and
# BIST) faces the die's mid-height.
set strip [snap_up $floorplan(strip) $floorplan(step_x)]
set spine [snap_up $floorplan(spine) $floorplan(step_x)]
set quad [[ord::get_db] findMaster $design(quad)]
set quad_width [um [$quad getWidth]]
set quad_height [um [$quad getHeight]]
set east_x [expr {$strip + $quad_width + $spine}]
set north_y [expr {$height - $quad_height}]
set quad_places [dict create \
  0 [list $strip $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list $strip 0 MX] \
  3 [list $east_x 0 R180]]

set placed 0
foreach inst [$block getInsts] {
  if {[regexp $macros(quad_pattern) [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
    lassign [dict get $quad_places $index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
  }
}
if {$placed != 4} {
  error "expected 4 quadrants, placed $placed"
}

# staging macros
# Macro k holds bits 64k+63:64k of the return word. They stand west to east
# in four facing pairs, each pair's pins in the channel between its two
# macros, above the input buffers and below the read register.
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(stage_sram)} {
    if {![regexp $macros(stage_pattern) [$inst getName] -> index]} {
      error "no staging index in [$inst getName]"
    }
    dict set stages $index $inst
  }
}
if {[dict size $stages] != 8} {
  error "expected 8 $design(stage_sram) instances, found [dict size $stages]"
}

set master [[dict get $stages 0] getMaster]
set sram_width [um [$master getWidth]]
set pin_box [[lindex [[$master findMTerm rclk] getMPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pitch $macros(pin_track_pitch)
set miss [expr {fmod($macros(stage_bottom) + $pin_y - $macros(pin_track_offset), $pitch)}]
set stage_y [expr {round(1000 * ($macros(stage_bottom) + $pitch - $miss)) / 1000.0}]

set spine_x [expr {$strip + $quad_width}]
dict for {index inst} $stages {
  set pair [expr {$index / 2}]
  set middle [expr {$spine_x + ($pair + 0.5) * $spine / 4}]
  if {$index % 2 == 0} {
    set x [expr {$middle - $macros(stage_channel) / 2 - $sram_width}]
    set orient MY
  } else {
    set x [expr {$middle + $macros(stage_channel) / 2}]
    set orient R0
  }
  set x [expr {round(1000 * $x) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $stage_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "  staging macro %d at %8.3f %8.3f %s" $index $x $stage_y $orient]
}

# rows and taps
# The small x halo keeps the strips wide enough for taps; the y halo
# clears the channel between the quadrants of each side of rows.
tapcell -tapcell_master $design(tap) -endcap_master $design(tap) -distance 25 \
  -halo_width_x $macros(halo_x) -halo_width_y $macros(halo_y)

# fill station
# Its register stage must sit near the spine's midpoint. The region holds
# the station's cells; other cells may share it.
set region [odb::dbRegion_create $block fill_station]
$region setRegionType INCLUSIVE
set low [expr {$height / 2 - $macros(fill_height) / 2}]
odb::dbBox_create $region [dbu $spine_x] [dbu $low] [dbu [expr {$spine_x + $spine}]] \
  [dbu [expr {$low + $macros(fill_height)}]]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $macros(fill_pattern) [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts "fill station: $members cells in the region at mid-height"

save_stage

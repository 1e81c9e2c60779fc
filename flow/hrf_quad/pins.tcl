# Quadrant pins
#
# The outer (west) edge faces the lane ALUs and the scheduler. Its pins
# are grouped by bit slice beside the macros of that slice, with the
# dispatch, tag and writeback control between the two rows. The inner (east)
# edge faces the spine: return link and BIST at the south end of the band
# between the macro rows, which the top turns toward the die's mid-height,
# scan pins beside their chains and the clock and reset at the middle.

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db grid]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

source $flow(dir)/edge_pins.tcl
reserve_supply_tracks

# Pins of one bit slice, bit by bit: the three operand sources and the
# writeback data, with the lane mask at the start of each lane.
proc slice_pins {slice ascending} {
  set names {}
  for {set k 0} {$k < 128} {incr k} {
    set bit [expr {$ascending ? $k : 127 - $k}]
    set data_bit [expr {128 * $slice + $bit}]
    if {$data_bit % 32 == ($ascending ? 0 : 31)} {
      lappend names "wb_mask\[[expr {$data_bit / 32}]\]"
    }
    foreach source {0 1 2} {
      lappend names "opnd_data\[[expr {512 * $source + $data_bit}]\]"
    }
    lappend names "wb_data\[$data_bit\]"
  }
  return $names
}

# outer edge, north to south
# North-row macros are mirrored, so their bit 0 is at the north end; south
# row macros have bit 0 at the south end.
set control [concat disp_valid disp_ready [bus disp_desc 0 63] opnd_valid [bus opnd_tag 0 23] \
  wb_valid wb_ready [bus wb_addr 0 9] ldone_valid [bus ldone_addr 0 9]]
set outer [concat [slice_pins 0 1] [slice_pins 1 1] $control [slice_pins 2 0] [slice_pins 3 0]]
set outer [lreverse $outer]
edge_pin_run $outer west $pins(edge_margin) [expr {$height - $pins(edge_margin)}] $pins(outer_layers)
puts [format "pins: %d on the outer edge, %.2f a micron" [llength $outer] \
  [expr {[llength $outer] / ($height - 2 * $pins(edge_margin))}]]

# inner edge, south to north
# The return link enters at the south end of the band rather than beside
# the south macros, whose rows leave only M6 over them for its 540 wires.
set link [concat bist_hold bist_run bist_clear bist_ce bist_we bist_cmp bist_data [bus bist_addr 0 7] \
  [bus bist_fail 0 15] bist_idle lret_credit lret_valid [bus lret_addr 0 9] [bus lret_mask 0 15] \
  [bus lret_data 0 511]]
set band_bottom 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [um [$box yMin]] < $height / 2} {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  }
}
# The run starts at the band's south end, or lower, beside the south
# macros' top rows, where it would otherwise reach past the lower half.
set link_length [expr {[llength $link] / $pins(link_density)}]
set link_bottom [expr {min($band_bottom + $pins(edge_margin), $height / 2 - $pins(edge_margin) - $link_length)}]
set link_top [expr {$link_bottom + $link_length}]
if {$link_top > $height / 2 - $pins(edge_margin)} {
  error [format "pins: the link run ends at %.1f um, above the quadrant's lower half" $link_top]
}
edge_pin_run $link east $link_bottom $link_top $pins(inner_layers)

# One pair of scan pins a chain, at the height of the strip the chain
# covers, on M6 between the link pins.
for {set chain 0} {$chain < $design(scan_chains)} {incr chain} {
  set y [expr {($chain + 0.5) * $height / $design(scan_chains)}]
  edge_pin "$design(scan_in)\[$chain\]" east [expr {$y - 0.5}] M6
  edge_pin "$design(scan_out)\[$chain\]" east [expr {$y + 0.5}] M6
}

set middle [expr {$height / 2}]
edge_pin_run {scan_en test_mode clk rst_n} east [expr {$middle - 2}] [expr {$middle + 2}] {M6}

check_all_pins_placed

save_stage

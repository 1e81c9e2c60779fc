# Top pins
#
# Each quadrant's dispatch, operand, writeback and load-return done ports
# sit on the die's west or east edge straight across the strip from the
# quadrant's own pin, on the same layer and track. The spine's south edge
# takes the two return channels, grouped under the staging macro of their
# bits, and the fill bus exit in a band of M7 at the centre. The north edge
# takes the fill bus entry on M7, and the ring, clocks, resets and scan.

source $::env(FLOW_DIR)/common.tcl

open_stage grid
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

source $flow(dir)/edge_pins.tcl
reserve_supply_tracks

set strip [snap_up $floorplan(strip) $floorplan(step_x)]
set spine [snap_up $floorplan(spine) $floorplan(step_x)]
set quad [[ord::get_db] findMaster $design(quad)]
set spine_x [expr {$strip + [um [$quad getWidth]]}]
set spine_middle [expr {$spine_x + $spine / 2}]

# west and east edges
set across 0
foreach bterm [$block getBTerms] {
  if {![regexp {^q(\d)_(.*)$} [$bterm getName] -> index name]} {
    continue
  }
  set inst [$block findInst u_quad$index]
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "u_quad$index has no pin $name"
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set geometry [lindex [$mpin getGeometry] 0]
  set layer [[$geometry getTechLayer] getName]
  set box [$iterm getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$index % 2 == 0 ? "west" : "east"}]
  set placed [edge_pin [$bterm getName] $edge $y $layer]
  if {abs($placed - $y) > 0.001} {
    error "[$bterm getName] is off its quadrant pin by [expr {$placed - $y}] um"
  }
  incr across
}
puts "pins: $across across the strips"

# south edge: returns under their staging macro, fill exit at the centre
set stage_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(stage_sram) &&
      [regexp {g_stage\W*(\d+)\W} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set stage_x $index [list [um [$box xMin]] [um [$box xMax]]]
  }
}
set group_width [expr {$spine / 8}]
for {set k 0} {$k < 8} {incr k} {
  set names {}
  for {set bit [expr {64 * $k}]} {$bit < 64 * ($k + 1)} {incr bit} {
    if {$bit % 32 == 0} {
      lappend names "l1_ret_mask\[[expr {$bit / 32}]\]" "sfu_ret_mask\[[expr {$bit / 32}]\]"
    }
    lappend names "l1_ret_data\[$bit\]" "sfu_ret_data\[$bit\]"
  }
  set from [expr {$spine_x + $k * $group_width}]
  edge_pin_run $names south $from [expr {$from + $group_width}] $pins(return_layer)
}

set fill_out [concat fill_out_valid [bus fill_out_data 0 575]]
set fill_width [expr {[llength $fill_out] * $pins(fill_pitch)}]
edge_pin_run $fill_out south [expr {$spine_middle - $fill_width / 2}] \
  [expr {$spine_middle + $fill_width / 2}] $pins(fill_layer)

# Return control at the centre, between the data groups of macros 3 and 4.
# Packed into 6 um beside the fill pins, its last pins left a short and a
# cut-spacing error at the edge, so the run is spread wider.
set control {}
foreach channel {l1_ret sfu_ret} {
  lappend control ${channel}_valid ${channel}_ready {*}[bus ${channel}_quad 0 1] {*}[bus ${channel}_addr 0 9]
}
edge_pin_run $control south [expr {$spine_middle - $pins(control_half_width)}] \
  [expr {$spine_middle + $pins(control_half_width)}] {M7}

# north edge
edge_pin_run [concat fill_in_valid [bus fill_in_data 0 575]] north \
  [expr {$spine_middle - $fill_width / 2}] [expr {$spine_middle + $fill_width / 2}] $pins(fill_layer)

# Scan pins of the west quadrants to the west, of the east ones to the east,
# the top's own chains in the middle, and the clocks, resets and ring at the
# centre.
set west_scan {}
set east_scan {}
set top_scan {}
for {set chain 0} {$chain < 72} {incr chain} {
  set pair [list "$design(scan_in)\[$chain\]" "$design(scan_out)\[$chain\]"]
  if {$chain >= 64} {
    lappend top_scan {*}$pair
  } elseif {($chain / 16) % 2 == 0} {
    lappend west_scan {*}$pair
  } else {
    lappend east_scan {*}$pair
  }
}
set ring [concat ring_in_valid [bus ring_in_data 0 7] ring_out_valid [bus ring_out_data 0 7]]
set central [concat $top_scan clk rst_n ring_clk ring_rst_n scan_en test_mode $ring]
set quarter [expr {$spine / 4}]
edge_pin_run $west_scan north [expr {$spine_x + $pins(edge_margin)}] [expr {$spine_x + $quarter}] {M5}
edge_pin_run $central north [expr {$spine_x + $quarter}] [expr {$spine_x + 3 * $quarter}] {M5}
edge_pin_run $east_scan north [expr {$spine_x + 3 * $quarter}] \
  [expr {$spine_x + $spine - $pins(edge_margin)}] {M5}

check_all_pins_placed

# Buffers at the ports that meet a quadrant's pin
# The quadrant buffers its own pins, but seen from the top it is logic, and
# each port needs a cell of the top's own. The buffers are kept through the
# repairs, and global placement puts them on the wire between port and pin.
# scan_en is left out: the scan stitch gives it a buffer tree of its own.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $pins(unbuffered_ports)} {
    continue
  }
  set at_quadrant 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set at_quadrant 1
    }
  }
  if {!$at_quadrant} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $pins(port_buffer) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch [get_cells [$buffer getName]]
  incr buffered
}
puts "ports buffered at quadrant pins: $buffered"

save_stage

# Quadrant macros: two rows of eight, taps around them

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db floorplan]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# Macro index i is 4 x bank + slice. The north row holds slices 0 and 1,
# the south row slices 2 and 3, each slice as two facing pairs of banks
# (0 with 1, 2 with 3) whose pins share the channel between them. Address
# and control pins sit at the end of each macro next to the band between
# the rows, where the arbiter is.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(sram)} {
    if {![regexp $macros(index_pattern) [$inst getName] -> index]} {
      error "no macro index in [$inst getName]"
    }
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 16} {
  error "expected 16 $design(sram) instances, found [dict size $srams]"
}

set master [[dict get $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]

# pin rows on the M4 tracks
set clk_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
set pin_y [um [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]]
set pitch $macros(pin_track_pitch)
set miss [expr {fmod($pin_y - $macros(pin_track_offset), $pitch)}]
set south_y [expr {round(1000 * fmod($pitch - $miss, $pitch)) / 1000.0}]
set north_y [expr {$height - $sram_height}]
set miss [expr {fmod($north_y + $sram_height - $pin_y - $macros(pin_track_offset), $pitch)}]
set north_y [expr {round(1000 * ($north_y - $miss)) / 1000.0}]

# columns
set channel [expr {($width - $macros(outer_column) - $macros(inner_column) \
  - 8 * $sram_width - 3 * $macros(back_gap)) / 4}]
set pair_step [expr {2 * $sram_width + $channel + $macros(back_gap)}]
puts [format "macros: %.3f um channels, rows at y %.3f and %.3f" $channel $south_y $north_y]

set row_of_slice {0 north 1 north 2 south 3 south}
foreach index [lsort -integer [dict keys $srams]] {
  set bank [expr {$index / 4}]
  set slice [expr {$index % 4}]
  set pair [expr {2 * ($slice % 2) + $bank / 2}]
  set x [expr {$macros(outer_column) + $pair * $pair_step}]
  set facing_east [expr {$bank % 2 == 0}]
  if {!$facing_east} {
    set x [expr {$x + $sram_width + $channel}]
  }
  set x [expr {round(1000 * $x) / 1000.0}]
  if {[dict get $row_of_slice $slice] eq "south"} {
    set y $south_y
    set orient [expr {$facing_east ? "MY" : "R0"}]
  } else {
    set y $north_y
    set orient [expr {$facing_east ? "R180" : "MX"}]
  }
  set inst [dict get $srams $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "  macro %2d bank %d slice %d at %8.3f %8.3f %s" $index $bank $slice $x $y $orient]
}

# rows and taps
tapcell -tapcell_master $design(tap) -endcap_master $design(tap) \
  -distance 25 -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# Pin channels keep room for the hold buffers of the macro inputs: global
# placement leaves them empty, while repairs and legalization may use them.
foreach pair {0 1 2 3} {
  set x0 [expr {$macros(outer_column) + $pair * $pair_step + $sram_width}]
  set x1 [expr {$x0 + $channel}]
  create_blockage -region [list $x0 0 $x1 $height] -soft
}

save_stage

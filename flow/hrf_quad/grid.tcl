# Quadrant power grid: M1 and M2 rails, M5 and M6 straps
#
# The M6 straps are the partition's supply pins, which the top's M7 straps
# land on. The macros' M4 supply pins take the M5 straps that run over them.

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db macros]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
# M5 straps go on the track grid by their own pitch and spacing: with
# -snap_to_grid the generator adds one more VSS strap 6 nm from the last VDD
# strap at the east edge, which the router reports as a spacing violation.
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) \
  -spacing $grid(m5_spacing) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) \
  -offset $grid(m6_offset) -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $design(sram) -voltage_domains CORE \
  -halo [list $grid(macro_halo) $grid(macro_halo) $grid(macro_halo) $grid(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The generator also gives the supply ports shapes on the M1 and M2 rails
# where they meet the edge; the partition's supply pins are its M6 straps
# alone, so each pin is made again from its M6 shapes (the rails stay).
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set straps {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    if {[llength $straps] == 0} {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage

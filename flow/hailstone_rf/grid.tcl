# Top power grid: M1 and M2 rails in the spine and strips, M7, M8 and M9
# straps over everything
#
# The quadrants' M6 straps are their supply pins, joined from the M7 straps
# above them. Cut pitches on every via array up to M7 and on the M8 to M9
# vias keep the cuts apart as the kit's spacing rules want (V6 at 45 nm).
#
# The staging SRAMs draw about 7.4 mW each in the workload, eight of them in
# one row, so they get M7 straps of their own at a quarter of the core pitch.
# M8 and M9 carry no signals and run at the M7 pitch.

source $::env(FLOW_DIR)/common.tcl

read_db [stage_db macros]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -pitch $grid(m7_pitch) \
  -offset $grid(m7_offset) -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -pitch $grid(m8_pitch) \
  -offset $grid(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -pitch $grid(m9_pitch) \
  -offset $grid(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

define_pdn_grid -name quadrants -macro -cells $design(quad) -voltage_domains CORE
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

define_pdn_grid -name staging -macro -cells $design(stage_sram) -voltage_domains CORE \
  -halo [list $macros(halo_x) $macros(halo_y) $macros(halo_x) $macros(halo_y)]
add_pdn_stripe -grid staging -layer M7 -width $grid(m7_width) -pitch $grid(stage_m7_pitch) \
  -offset $grid(stage_m7_offset)
add_pdn_connect -grid staging -layers {M4 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid staging -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage

# Views of the partition for the top: the LEF abstract, or the timing model
# of one corner
#
# Each view is written in a session of its own. With several corners loaded
# the fast model would take the slow clock-to-output. The constraints are
# read without their input drivers, which the model would otherwise count
# into every arc.

source $::env(FLOW_DIR)/common.tcl

set view $::env(VIEW)
set source_stage $views(source)
file mkdir $flow(build)/views

if {$view eq "lef"} {
  read_db [stage_db $source_stage]
  write_abstract_lef -bloat_occupied_layers $flow(build)/views/$design(top).lef
  exit
}

set design(corners) [list $view]
read_kit_liberty
read_db [stage_db $source_stage]
set ::hrf_no_port_drivers 1
set ::clock_tree_built 1
read_sdc $design(sdc_dir)/func.sdc
source $flow(kit)/setRC.tcl
read_spef $flow(build)/$source_stage/$design(top).spef

write_timing_model -library_name $design(top)_$view -cell_name $design(top) \
  $flow(build)/views/$design(top)_$view.lib

# Mean clock latency of the partition's registers from its clock pin,
# written after the model, so that make finds it newer
# The constraints' budgets count from the mean clock arrival of every
# register. Timed flat, that mean is mostly the partitions' registers, so
# the top's final stage places each partition's registers against its own by
# this latency, which the timing model does not carry. Taken as sign-off
# takes it: rising-edge registers, midway between early and late.
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  error "the clock latency wants one scene, found [dict size $sinks]"
}
set arrivals [lindex $sinks 1]
set registers [dict size $arrivals]
if {$registers == 0} {
  error "no registers of clk found for the clock latency"
}
set latency [::clock_arrival::mean $arrivals]
set file [open $flow(build)/views/$design(top)_$view.clock w]
puts $file "mean_latency $latency"
puts $file "registers $registers"
close $file
puts [format "mean clock latency %.1f over %d registers" $latency $registers]

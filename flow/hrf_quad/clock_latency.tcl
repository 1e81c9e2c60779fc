# Clock latency of the partition, for the top's final stage
#
# The mean clock arrival of the partition's rising-edge registers from its
# clock pin, at one corner, for each input transition of a table. The top
# places each partition's registers against its own by this latency, which
# the timing model does not carry, at the transition that the top's wiring
# gives the pin. Taken as sign-off takes it: midway between early and late.
#
# With an ideal edge at the pin, the mean came out 2.7 to 4.4 ps below the
# one that flat timing measured inside each quadrant on layout run 024, whose
# clock pins saw 25 to 37 ps of transition at SS.

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW)
set out $::env(OUT)
set source_stage $views(source)
set slews $clock_latency(slews)

set design(corners) [list $corner]
read_kit_liberty
read_db [stage_db $source_stage]
set ::hrf_no_port_drivers 1
set ::clock_tree_built 1
read_sdc $design(sdc_dir)/func.sdc
source $flow(kit)/setRC.tcl
read_spef $flow(build)/$source_stage/$design(top).spef

set clock_port [get_ports clk]
if {[llength $clock_port] != 1} {
  error "the partition has no clock port clk"
}
set lines {}
foreach slew $slews {
  set_input_transition $slew $clock_port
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
  lappend lines [format "slew %s latency %.4f registers %d" $slew $latency $registers]
  puts [format "input transition %s ps: mean clock latency %.1f ps over %d registers" $slew $latency $registers]
}

# Written whole at the end, so that a session that stops leaves no table
set file [open $out.part w]
puts $file "# $design(top) at $corner: mean clock latency (ps) of its rising-edge registers by input transition (ps) at clk"
puts $file [join $lines \n]
close $file
file rename -force $out.part $out

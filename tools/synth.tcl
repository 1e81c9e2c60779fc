# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL

set level [lindex $argv 0]
if {$level ni {hrf_quad hailstone_rf}} {
    error "level must be hrf_quad or hailstone_rf, not '$level'"
}
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
set out $build/$level/synth
file mkdir $out/reports

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Standard cells at SS, every threshold. The first file sets ps and fF.
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set unzipped $build/lib/asap7
set thresholds [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : {LVT RVT SLVT}}]
foreach vt $thresholds {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $unzipped/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Cells kept out of the netlist, as in layout
# DFFHQx4 has no scan twin, and the flow swaps DFFHQN for SDFH after the
# floorplan, which it cannot do for falling-edge or resettable flops. The
# weakest drives are left out for routability. The instantiated clock gates
# stay, but no new ones are made.
set_dont_use {*xp33_ASAP7* DFFHQx4_* DFFL* DFFASRH* DHL* DLL* SDF* ICG*}

# Macros last, since their Liberty is in ns and pF
if {$level eq "hrf_quad"} {
    read_liberty $kit/fakeram_256x128.lib
} else {
    read_liberty $kit/fakeregfile_128x64.lib
}

# Register policy
# Registers keep their names and are neither merged nor dropped, so the
# netlist can be matched to the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
# The top's list holds only its own files, so the quadrant's list comes first.
set lists {hrf_quad}
if {$level eq "hailstone_rf"} {
    lappend lists hailstone_rf
}
set sources {}
set includes {}
foreach name $lists {
    set list [open rtl/$name.f]
    foreach line [split [read $list] \n] {
        set line [string trim [regsub {//.*$|#.*$} $line {}]]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
            lappend includes {*}[split [string trimright $dir +] +]
        } elseif {$line ni $sources} {
            lappend sources $line
        }
    }
    close $list
}
set options [list -top $level]
foreach dir $includes { lappend options -include $dir }

# The top takes the quadrant as a black box, timed by its slow view once the
# quadrant's layout has written one.
set views $build/hrf_quad/views
if {$level eq "hailstone_rf"} {
    if {[file exists $views/hrf_quad_slow.lib]} {
        read_liberty $views/hrf_quad_slow.lib
    } else {
        lappend options -blackbox hrf_quad
    }
}
read_rtl {*}$options $sources

# Constraints of the functional mode, which time every path that the other
# modes time at 833 ps, collar inputs included
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the registers' clock, not from the clock port, so
# the clock arrives at every register as at the ports.
set_clock_latency 0 [all_clocks]

# Synthesis aims at a late derate 15 points above the SDC's, which leaves the
# placer room for wire delay. On commit 94f530c this cost the quadrant no area.
set macro_masters [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.20 -cell_delay
if {[llength $macro_masters]} {
    set_timing_derate -late 1.25 -cell_delay $macro_masters
}

# The functional SRAM paths must keep 40 ps of setup slack at sign-off, so
# synthesis builds every path into and out of a macro 40 ps short.
set macros [get_cells * -filter "ref_name =~ fake*"]
if {[llength $macros]} {
    set_path_margin 40 -to [get_pins -of_objects $macros -filter "direction == input"]
    set_path_margin 40 -through [get_pins -of_objects $macros -filter "direction == output"]
}

# gatesyn lets clk through the ring domain's test clock mux although the SDC
# holds test_mode at 0, and then times the ring registers against clk as
# well, under the crossing bounds and ring_clk's 4 ns port budgets. The two
# clocks never share a register in this mode, so synthesis takes them as
# exclusive and drops the bounds between them. It keeps the synchronizers'
# gates as written, because their inputs are then untimed.
if {$level eq "hailstone_rf"} {
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
    unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
    set_clock_groups -physically_exclusive -group clk -group ring_clk
}

# Clock gates
# hrf_clock_gate instantiates the kit's ICG; one whose enable synthesis can
# prove constant would otherwise go.
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -effort high -stages $out/stages
write_netlist $out/$level.v

# Reports
# The estimate is the one the netlist was built by, at the synthesis margins.
# The path reports time the netlist at the SDC's own derates and without the
# SRAM margin; they take ideal clocks, wires by fan-out and no repair.
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/design_rules.txt
set_timing_derate -late 1.05 -cell_delay
if {[llength $macro_masters]} {
    set_timing_derate -late 1.10 -cell_delay $macro_masters
}
set macros [get_cells * -filter "ref_name =~ fake*"]
if {[llength $macros]} {
    unset_path_exceptions -to [get_pins -of_objects $macros -filter "direction == input"]
    unset_path_exceptions -through [get_pins -of_objects $macros -filter "direction == output"]
}
report_checks -path_count 50 > $out/reports/paths.txt

# Functional SRAM paths, collar mux included: from the registers outside the
# BIST logic and the collars' compare into the macros, and from the macros'
# read data back to those registers. The staging macros' input registers sit
# inside their wrappers and count as functional.
if {[llength $macros]} {
    set functional {}
    foreach register [all_registers -cells] {
        set name [get_full_name $register]
        if {![string match *bist_* $name] && ![regexp {u_sram\.(fail|compare_|expect_)} $name]} {
            lappend functional $register
        }
    }
    set macro_in [get_pins -of_objects $macros -filter "direction == input"]
    set macro_out [get_pins -of_objects $macros -filter "direction == output"]
    report_checks -from $functional -to $macro_in -path_count 20 > $out/reports/sram_in.txt
    report_checks -through $macro_out -to $functional -path_count 20 > $out/reports/sram_out.txt
}

# Threshold mix, standard cells only
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        dict incr counts ${tag}VT
    }
}
set total 0
dict for {vt count} $counts { incr total $count }
set report [open $out/reports/thresholds.txt w]
dict for {vt count} $counts {
    puts $report [format "%-5s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
set share [expr {double([dict get $counts SLVT]) / max($total, 1)}]
puts [format "standard cells %d, SLVT %.1f%%" $total [expr {100 * $share}]]

# SLVT is capped at 32% of a level's cells.
if {$share > 0.32} {
    puts stderr [format "SLVT share %.1f%% is over the 32%% cap" [expr {100 * $share}]]
    exit 1
}

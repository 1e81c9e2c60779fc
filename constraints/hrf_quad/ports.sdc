# Hailstone-RF quadrant partition, port constraints shared by every mode

# Port drive and load
# Timing views are written with ::hrf_no_port_drivers set to 1, because the
# view writer would count the input driver into every arc.
if {![info exists ::hrf_no_port_drivers] || !$::hrf_no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a single timing view, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Outer edge: the top's pin budget plus 50 ps for the top's port buffer and
# its wire across the 15 um strip

# clk: dispatch
set dispatch_in [get_ports {disp_valid disp_desc*}]
set_input_delay {*}$main -max 383 $dispatch_in
set_input_delay {*}$main -min 0 $dispatch_in
set_output_delay {*}$main -max 383 [get_ports disp_ready]
set_output_delay {*}$main -min 0 [get_ports disp_ready]

# clk: operands
set_output_delay {*}$main -max 383 [get_ports opnd_*]
set_output_delay {*}$main -min 0 [get_ports opnd_*]

# clk: ALU writeback
set writeback_in [get_ports wb_* -filter "direction == input"]
set_input_delay {*}$main -max 425 $writeback_in
set_input_delay {*}$main -min 0 $writeback_in
set_output_delay {*}$main -max 425 [get_ports wb_ready]
set_output_delay {*}$main -min 0 [get_ports wb_ready]

# clk: load-return done
set_output_delay {*}$main -max 383 [get_ports ldone_*]
set_output_delay {*}$main -min 0 [get_ports ldone_*]

# Inner edge: a top register in the spine drives or takes each of these pins,
# and the cycle is split about evenly between the two sides

# clk: load return
set return_in [get_ports lret_* -filter "direction == input"]
set_input_delay {*}$main -max 400 $return_in
set_input_delay {*}$main -min 0 $return_in
set_output_delay {*}$main -max 400 [get_ports lret_credit]
set_output_delay {*}$main -min 0 [get_ports lret_credit]

# clk: BIST broadcast and results
set bist_in [get_ports bist_* -filter "direction == input"]
set bist_out [get_ports bist_* -filter "direction == output"]
set_input_delay {*}$main -max 400 $bist_in
set_input_delay {*}$main -min 0 $bist_in
set_output_delay {*}$main -max 400 $bist_out
set_output_delay {*}$main -min 0 $bist_out

# clk: reset, the top's registered copy of the synchronized reset
set_input_delay {*}$main -max 400 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# clk: scan
set_input_delay {*}$main -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]

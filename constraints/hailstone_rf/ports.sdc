# Hailstone-RF top, port constraints shared by every mode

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
# The staging macros have a single timing view, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival $ring_clock]

# clk: dispatch
set dispatch_in [get_ports {q*_disp_valid q*_disp_desc*}]
set_input_delay {*}$main -max 333 $dispatch_in
set_input_delay {*}$main -min 0 $dispatch_in
set_output_delay {*}$main -max 333 [get_ports q*_disp_ready]
set_output_delay {*}$main -min 0 [get_ports q*_disp_ready]

# clk: operands
set_output_delay {*}$main -max 333 [get_ports q*_opnd_*]
set_output_delay {*}$main -min 0 [get_ports q*_opnd_*]

# clk: ALU writeback
set writeback_in [get_ports q*_wb_* -filter "direction == input"]
set_input_delay {*}$main -max 375 $writeback_in
set_input_delay {*}$main -min 0 $writeback_in
set_output_delay {*}$main -max 375 [get_ports q*_wb_ready]
set_output_delay {*}$main -min 0 [get_ports q*_wb_ready]

# clk: load-return done
set_output_delay {*}$main -max 333 [get_ports q*_ldone_*]
set_output_delay {*}$main -min 0 [get_ports q*_ldone_*]

# clk: L1 and shared-function returns
set return_in [get_ports {l1_ret_* sfu_ret_*} -filter "direction == input"]
set return_ready [get_ports {l1_ret_ready sfu_ret_ready}]
set_input_delay {*}$main -max 458 $return_in
set_input_delay {*}$main -min 0 $return_in
set_output_delay {*}$main -max 458 $return_ready
set_output_delay {*}$main -min 0 $return_ready

# clk: fill bus
set_input_delay {*}$main -max 415 [get_ports fill_in_*]
set_input_delay {*}$main -min 0 [get_ports fill_in_*]
set_output_delay {*}$main -max 415 [get_ports fill_out_*]
set_output_delay {*}$main -min 0 [get_ports fill_out_*]

# clk: scan
set_input_delay {*}$main -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$main -min 0 [get_ports scan_in*]
set_output_delay {*}$main -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]

# Ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Asynchronous resets
# rst_n enters only its two-flop synchronizer. Bound the wire to one main-clock period so that the first stage sees it within a cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n enters only its two-flop synchronizer in the ring domain, bounded like rst_n.
set_max_delay 833 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

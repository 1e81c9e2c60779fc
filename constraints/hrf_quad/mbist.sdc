# Hailstone-RF quadrant partition, memory BIST mode

set period 833
set scan_budget 500

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# scan_en is 0 outside shift, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Collars
# The collars own the macros while the port register of bist_run is high, so
# the March broadcast alone drives the macros in this mode. The kit's flops
# have only an inverted output, so QN at 0 holds bist_run at 1.
set_case_analysis 0 [get_pins -of_objects [get_cells {bist_run_q*}] -filter "direction == output"]

source [file join [file dirname [info script]] ports.sdc]

# Hailstone-RF quadrant partition, functional mode

set period 833
set scan_budget 500

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# scan_en is 0 outside shift, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

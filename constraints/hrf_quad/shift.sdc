# Hailstone-RF quadrant partition, scan shift mode

set period 10000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# test_mode is 1 in test. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

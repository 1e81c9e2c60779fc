# Hailstone-RF quadrant partition, scan shift mode

set period 10000
set scan_budget 4000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] ports.sdc]

# Scan enable, left free so that shift and capture are both timed
set_input_delay {*}$main -max $scan_budget [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]

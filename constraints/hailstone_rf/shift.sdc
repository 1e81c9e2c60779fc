# Hailstone-RF top, scan shift mode

set period 10000
set scan_budget 2000

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
# The tester may keep ring_clk running, but the test clock mux takes it to no
# register in this mode.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test pins
# test_mode is 1 in test, so the test clock mux clocks the ring domain from clk and every chain shifts on one clock.
set_case_analysis 1 [get_ports test_mode]

# The ring ports move to clk with the ring domain, and paths between the main
# and ring domains are plain clk paths, whose hold is repaired.
set ring_clock clk
source [file join [file dirname [info script]] ports.sdc]

# Scan enable, left free so that shift and capture are both timed
set_input_delay {*}$main -max $scan_budget [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]

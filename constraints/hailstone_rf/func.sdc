# Hailstone-RF top, functional mode

set period 833
set scan_budget 200

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test pins
# test_mode is 0 outside test, so the test clock mux passes ring_clk to the ring domain.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside shift, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

set ring_clock ring_clk
source [file join [file dirname [info script]] ports.sdc]

# Between clk and ring_clk
# The clocks are asynchronous. Every path from the main domain ends at a handshake synchronizer or at a held word that the synchronized request qualifies, and the receiver samples the word at least a full period of its own clock after the synchronized request rises, so one main-clock period keeps the word ahead.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring domain, whose request and opcode are held until the main side acknowledges.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

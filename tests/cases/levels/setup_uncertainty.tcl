# 300 ps of setup uncertainty on the main clock, which no path can meet
set_clock_uncertainty -setup 300 [get_clocks clk]

# The quadrant's functional constraints with 120 ps of setup uncertainty
# in place of 25
source [file join [file dirname [info script]] .. .. .. constraints hrf_quad func.sdc]
set_clock_uncertainty -setup 120 [get_clocks clk]

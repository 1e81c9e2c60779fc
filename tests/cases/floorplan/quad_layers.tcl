# The quadrant's settings with signals allowed up to M7
source [file join [file dirname [info script]] .. .. .. flow hrf_quad.tcl]
set design(signal_layers) M2-M7

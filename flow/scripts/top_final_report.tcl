# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The slice clock buffers' threshold voltage, on the routed database
source [file join [file dirname [info script]] top_slice_clock_eco.tcl]

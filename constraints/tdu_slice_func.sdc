# Slice, functional mode at 800 MHz

create_clock -name clk -period 1250 [get_ports clk]

# Functional mode: the top holds scan and BIST off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] tdu_slice.sdc]

# Scan data idles in this mode. The top takes 500 ps outside its pins and up
# to 500 ps to reach the slice, so the chain ends must sit near their pins.
slice_ports $core {scan_in scan_out} 1000 1000

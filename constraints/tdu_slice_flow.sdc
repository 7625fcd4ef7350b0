# Slice, for synthesis and layout: functional clock with the test controls free

create_clock -name clk -period 1250 [get_ports clk]

source [file join [file dirname [info script]] tdu_slice.sdc]

# Scan data and test controls. With scan_en and mbist_mode free the flow
# times the paths of all three modes at the functional period, so shift
# paths get hold repair too.
slice_ports $core {scan_in scan_out} 1000 1000
slice_ports $core {scan_en mbist_mode} 620 620

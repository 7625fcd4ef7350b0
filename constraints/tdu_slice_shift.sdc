# Slice, scan shift at 100 MHz

create_clock -name clk -period 10000 [get_ports clk]

# Shift mode: every flop takes its scan input, BIST collars stay functional
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] tdu_slice.sdc]

# Scan data. The top takes 4000 ps outside its pins and up to 1000 ps to
# reach the slice, so the slice keeps the rest of the cycle.
slice_ports $core {scan_in scan_out} 5000 5000

# Top, scan shift at 100 MHz

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode: scan flops take their scan inputs, the resets bypass their
# synchronizers, BIST collars stay functional
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# Scan data, as seen from the tester
set scan_budget 4000
source [file join [file dirname [info script]] tdu_top.sdc]

# Top, memory BIST at 800 MHz

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# BIST mode: collar muxes on the test side, scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

# Scan data idles in this mode but keeps the shift share of the cycle (40%)
set scan_budget 500
source [file join [file dirname [info script]] tdu_top.sdc]

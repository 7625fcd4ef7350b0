# Top, for synthesis and layout: functional clocks with the test controls free

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan data keeps the shift share of the cycle (40%)
set scan_budget 500
source [file join [file dirname [info script]] tdu_top.sdc]

# Test controls. With scan_en, scan_mode and mbist_mode free the flow times
# the paths of all three modes at the functional period, so shift paths get
# hold repair too.
top_ports $core {scan_en scan_mode mbist_mode} 50 500 0 500

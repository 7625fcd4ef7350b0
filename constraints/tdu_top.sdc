# Top constraints shared by every mode, sourced by the mode files after their
# clocks, case analysis and scan budget. Times in ps, loads in fF.

# Clock margins
set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The descriptor memory has a typical view only, so its delays
# and checks are derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_128x64]

# Outside drivers and loads. The drivers stay off while timing views are
# written, because the model would count the clock driver into every arc.
if {![info exists views] || !$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc top_ports {clock ports input_min input_max output_min output_max} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock -min $input_min $inputs
    set_input_delay {*}$clock -max $input_max $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -min $output_min $outputs
    set_output_delay {*}$clock -max $output_max $outputs
  }
}

# Raster port, north edge
top_ports $core {rast_*} 50 810 0 810

# Shader-core links, west and east edges
top_ports $core {link*} 50 560 0 560

# Dispatch port, south edge
top_ports $core {disp_*} 50 500 0 500

# Register ring, south edge
top_ports $ring {ring_in_* ring_out_*} 50 4000 0 4000

# Scan data. The last chain holds the ring node's flops and runs on ring_clk.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
top_ports $core $core_chains 50 $scan_budget 0 $scan_budget
top_ports $ring [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"] 50 $scan_budget 0 $scan_budget

# Ring node crossings. Requests and acknowledges pass two-flop synchronizers,
# and the address, data and status they qualify stay stable for the whole
# four-phase handshake, so the paths between the clocks are bounded to one
# core cycle of delay rather than timed against either clock.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets. Each pin reaches only its two-flop synchronizer and, in
# scan mode, the reset bypass, so it gets a delay bound and no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

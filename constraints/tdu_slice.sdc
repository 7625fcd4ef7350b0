# Slice constraints shared by every mode, sourced by the mode files after their
# clock and case analysis. Times in ps, loads in fF.

# Clock margins
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file models have a typical view only, so their delays
# and checks are derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Outside drivers and loads. The drivers stay off while timing views are
# written, because the model would count the clock driver into every arc.
if {![info exists views] || !$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc slice_ports {core ports input_max output_max} {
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
    set_input_delay {*}$core -min 0 $inputs
    set_input_delay {*}$core -max $input_max $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$core -min 0 $outputs
    set_output_delay {*}$core -max $output_max $outputs
  }
}

# Raster requests and responses, spine edge
slice_ports $core {rast_*} 620 620

# Compute accesses and responses from the crossbar, spine edge
slice_ports $core {cmp_*} 620 620

# Claims, claim ends and reports, spine edge
slice_ports $core {sbop_*} 620 620

# Link feedthrough, outer edge in and spine edge out for requests, the other
# way for responses
slice_ports $core {ft_*} 620 620

# Synchronous reset from the top's distribution register
slice_ports $core {rst_n} 620 620

# BIST start, done and fail
slice_ports $core {bist_*} 620 620

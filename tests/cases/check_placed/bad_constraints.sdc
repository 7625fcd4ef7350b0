# Slice constraints with two faults the placed-level check must catch: a
# port that does not exist, and outputs left without a delay.
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 620 -clock clk [get_ports rast_req_*]
set_input_delay 620 -clock clk [get_ports raster_request_valid]

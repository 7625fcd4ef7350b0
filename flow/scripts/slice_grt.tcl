# Global routing capacity. The stock reserve of a quarter of the tracks is
# for pin access. M5 and M6 reach no cell pin, and over the colour stores M6
# is the only horizontal layer left to the feedthrough, so they keep 15%.
# M3 takes the turns of the colour stores' pin escapes at the macro corners,
# inside the halos where no cell stands, so it keeps 20%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15

# Macro clocks against routed clock wires. The tree step balanced them on
# estimated wires, which put the macros up to 28 ps off the register mean
# once routed. A first route here prices the clock wires, each macro clock
# buffer takes the drive strength that brings its macro nearest the mean,
# and the flow then routes anew and repairs hold with it.
source [file join [file dirname [info script]] macro_clock_balance.tcl]
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
balance_macro_clocks [macro_clock_buffers] {estimate_parasitics -global_routing}
detailed_placement

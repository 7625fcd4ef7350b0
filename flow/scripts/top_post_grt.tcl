# Timing repair on global routes

# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR):
# its design repair put 15,718 buffers on the 12,512 nets that run into or
# over the slices, for sharper edges that no limit of the design asks for,
# and took the spine's midline from 27 tracks over to 172. Setup and hold are
# repaired here alone, on the parasitics of the global routes.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental

# The incremental update leaves the repaired nets where they first found
# room, a few tracks over at the midline. A full route of the repaired top
# spreads them again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

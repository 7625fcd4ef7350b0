# A full global route of the repaired slice. The stage's first route ends
# with no edge over the reserve, but the repairs after it are routed
# incrementally: only the nets that they touched move, and those found their
# room a track over next to the colour stores' read data pins. A full route
# spreads them again, as the top's own stage does after its repairs. When it
# leaves no edge over, the router keeps the previous route's markers in the
# report file named here, so the stage's log is the figure to read.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

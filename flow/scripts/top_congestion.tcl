# Global route of the placed top, for the spine's congestion before the tree.
# It reads the legalized placement: global placement leaves some port buffers
# of the edge strips over the slices, and their routes would crowd the
# slices' free edges.
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt \
  -allow_congestion -critical_nets_percentage 0 -verbose
write_guides $::env(RESULTS_DIR)/3_place.guide

# Global route of the placed block, ahead of the clock tree, to judge the band and the macro channels

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The clock nets have no tree yet, so we leave them out rather than route a 34,000-pin net.
global_route -skip_large_fanout_nets 1000 -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt \
  -allow_congestion -congestion_iterations 30 -verbose
write_guides $::env(RESULTS_DIR)/3_global_route.guide

# Slew and capacitance again, after the timing repair at global route
#
# The stage repairs slew before its timing repair, whose resizing, rebuffering and hold buffers can
# leave nets over the margin. In run clean-cnu2 four pins read over the 320 ps limit in the estimate
# when the stage ended, and each was still over it once the block was routed and extracted
# (runs/estimate-vs-extraction.rst). So repair_design runs once more here, with the stage's margins and
# wire length, before the database and the guides are written.

utl::info FLW 911 [format "before the second slew repair: setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
utl::info FLW 912 [format "after the second slew repair: setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

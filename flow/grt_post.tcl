# Slew and capacitance again, after the timing repair at global route
#
# The stage repairs slew before its timing repair, whose resizing, rebuffering and hold buffers can
# leave nets over the margin. In run clean-cnu2 four pins read over the 320 ps limit in the estimate
# when the stage ended, and each was still over it once the block was routed and extracted
# (runs/estimate-vs-extraction.rst). So repair_design runs once more here, with the stage's margins and
# wire length, and then the setup repair, before the database and the guides are written.

utl::info FLW 911 [format "before the second slew repair: setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
utl::info FLW 912 [format "after the second slew repair: setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Setup again
# repair_design does not look at timing. In run trial11-cnu2 a buffer that it put on a long net of a
# critical path took setup from +40.07 to +1.43 ps; a setup repair on that stage's database brought it
# back to +40.07 ps in four minutes (18 endpoints, 5 buffers, 13 cells resized) and left hold alone.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt
estimate_parasitics -global_routing
utl::info FLW 916 [format "after the second setup repair: setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Hold again
# In run trial11-cnu2 the legalization and incremental route after the hold repair took hold from
# +16.0 to +8.74 ps, and the slew repair to +4.44 ps.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
utl::info FLW 918 [format "after the second hold repair: setup %.2f ps, hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

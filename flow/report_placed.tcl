# Timing of the placed block on placement parasitics: setup paths at the slow corner, hold at the fast
# one, and hold at the SRAM inputs, which need 50 ps at every corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_timing.rpt

# Worst over both corners
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Setup, slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report

# Hold, fast corner
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report

# Hold at the macro inputs
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] \
  -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 5 -digits 1 >> $report

puts [exec grep -E "^(wns|tns)" $report]

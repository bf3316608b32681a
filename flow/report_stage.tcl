# Figures of one stage's database, both corners: clock tree, setup at SS, hold at FF, cells and area
# STAGE names the database (4_cts, 5_1_grt, 5_route); PARASITICS is placement or global_routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -$::env(PARASITICS)
set report $::env(REPORTS_DIR)/$::env(STAGE)_stage.rpt

# Clock tree
report_clock_skew -setup -scenes slow -digits 1 > $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_clock_latency -clocks clk -scenes slow -digits 1 >> $report
report_clock_latency -clocks clk -scenes fast -digits 1 >> $report

# Setup at SS, hold at FF
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report

# Hold at the macro inputs
set macro_inputs [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $macro_inputs -digits 1 >> $report

report_design_area >> $report
puts [exec grep -E "^(wns|tns)|utilization" $report]

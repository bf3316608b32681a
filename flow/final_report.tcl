# Timing of the routed block on its extracted parasitics, read once for each corner
#
# The flow's own report reads the SPEF for one corner only, which leaves fast-corner hold a few ps off
# what sign-off sees, so we read it again per corner and report the figures that each stage is judged by.

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_timing.rpt

# Clock tree
report_clock_skew -setup -scenes slow -digits 1 > $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_clock_latency -clocks clk -scenes slow -digits 1 >> $report
report_clock_latency -clocks clk -scenes fast -digits 1 >> $report

# Setup at SS, hold at FF
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report

# Hold at the macro inputs
set macro_inputs [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]
report_checks -path_delay min -scenes slow -to $macro_inputs -digits 1 >> $report
report_checks -path_delay min -scenes fast -to $macro_inputs -digits 1 >> $report

# Cells by threshold voltage, standard cells only
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set out [open $report a]
foreach flavor [lsort [dict keys $counts]] {
  set line [format "cells %-3s %7d  %5.1f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}]]
  puts $out $line
  utl::report $line
}
close $out

# Timing ECO on the routed block: repair on extracted parasitics, delay cells on any hold endpoint that
# repair leaves, then an incremental route of the touched nets only
#
# Reads the final database of the base run and writes 6_1_fill.odb and .sdc of this variant, from
# which the flow's final report and GDS steps run as usual.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE_VARIANT)/6_final.odb ../$::env(ECO_SOURCE_VARIANT)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_eco.rpt

# Extracted parasitics, one read per corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before.spef
}
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report

# Every cell as it was, to find what the repair touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Setup and hold repair
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# repair_timing can stop with a few hold endpoints left (RSZ-0064), so each one left gets delay cells
# in front of it, one at a time, up to three.
set delay_cell [lindex [get_lib_cells */$::env(HOLD_BUF_CELL)] 0]
set margin $::env(HOLD_SLACK_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max $margin] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "" && $iterm ne "NULL"} {
      lappend endpoints $iterm
    }
  }
  if {[llength $endpoints] == 0} {
    break
  }
  foreach iterm [lsort -unique $endpoints] {
    lassign [$iterm getAvgXY] ok x y
    incr added
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  }
}
utl::info FLW 950 "$added delay cells placed by hand after hold repair"

# Legalize the new and resized cells only
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins moved, changed or are new
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "[dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route of the open nets, fill and supplies
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -or_seed $::env(OR_SEED) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after the ECO, on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_after.spef
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report

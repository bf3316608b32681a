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

# Output ports over the repair level
# repair_design reads the Liberty limits of cell pins and none at a port, so a port's slew is left to
# its driver. In run release11c-cnu2 ring_out_valid's BUFx2 stood 117.6 um from the pin; with the
# port's 10 fF (environment constraints) the placement estimate read 247.7 ps at the port against the
# 208 ps level, and the extraction 291.9 ps, over the ECO's 288 ps trigger, so the ECO gave it a buffer
# and routed again. Each output port over the level (the 320 ps limit less SLEW_MARGIN) now gets a
# buffer beside its pin here, which drives the port alone; the wire to it becomes a net of the block,
# which the repair_design below reads against its Liberty limit.
proc ::output_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100.0}]
  set out_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
  if {$out_buffer eq ""} {
    utl::error FLW 1001 "no BUFx4_ASAP7_75t_R for the output port buffers"
  }
  set outputs [get_ports -quiet -filter "direction == output"]
  if {[llength $outputs] == 0} {
    utl::error FLW 1002 "the timer lists no output port"
  }
  set file_name $::env(REPORTS_DIR)/5_1_grt_port_slew.rpt
  # As in flow/eco.tcl: a limit on the design reaches the ports, and one on a port would stay there
  # and hide it from the ECO's own level later.
  set_max_transition $level [current_design]
  report_check_types -max_slew -violators -digits 1 > $file_name
  set_max_transition 320 [current_design]
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  set table 0
  foreach line $lines {
    if {[string match ---* $line]} {
      set table 1
      continue
    }
    if {!$table || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> name limit slew slack]} {
      utl::error FLW 1003 "unparsed line in the port slew report: $line"
    }
    set bterm [$block findBTerm $name]
    if {[get_pins -quiet $name] ne "" || $bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1004 "output $name has no driving cell"
    }
    set inst [$driver getInst]
    lassign [$bterm getFirstPinLocation] ok x y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set port_name [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $out_buffer -load_pins [get_ports $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name grt_out_$port_name -net_name grt_out_net_$port_name
    incr count
    utl::info FLW 1005 [format "output buffer on %s at %.1f ps (level %.1f ps), driven by %s (%s) %.1f um away" \
      $name $slew $level [$inst getName] [[$inst getMaster] getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
  }
  utl::info FLW 1006 "[llength $outputs] output ports read, $count output buffers"
}
output_port_buffers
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

# Threshold-voltage swaps on the ECO's routed block: no cell moves and no wire changes
#
# A second full detailed route moves the wires of every net, and with them the slews and slacks that
# the ECO's repair had set (run close-cnu2: two pins over the slew limit after the ECO route). The
# drivers of nets whose slew is near the limit are swapped to the SLVT cell of the same size, whose
# footprint and pins are those of the cell it replaces, so the routed wires stay as they are and only
# the final report and GDS are written again. Setup and hold are read before and after, and the swaps
# are kept only if neither gets worse than the ECO's margins allow.
#
# Reads 6_final.odb and 6_final.spef of the eco variant and, when it swaps a cell, writes 6_1_fill.odb
# for the flow's final report and GDS steps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC_FILE)
# The flow's extra hold uncertainty at the macro pins is for the steps before routing only.
source $::env(SIGNOFF_UNCERTAINTY_FILE)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_eco_swap.rpt

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 972 [format "before the swaps: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Pins above (100 - ECO_SWAP_SLEW_MARGIN)% of the Liberty limit, read from the checker's own report
# against a design-wide limit set that far below it
set limit [expr {320.0 * (100 - $::env(ECO_SWAP_SLEW_MARGIN)) / 100.0}]
set_max_transition $limit [current_design]
report_check_types -max_slew -violators -digits 1 > $report.before
set file [open $report.before]
set violators [read $file]
close $file
set pins {}
foreach line [split $violators "\n"] {
  if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> name lim slew slack]} {
    lappend pins $name
  }
}
utl::info FLW 973 "[llength $pins] pins above $limit ps"
puts $violators

set swapped 0
set kept_back {}
set db [ord::get_db]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
      lappend kept_back "[$inst getName] ($master)"
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
      lappend kept_back "[$inst getName] ($master, no SLVT cell of its size)"
      continue
    }
    set old($inst) [$inst getMaster]
    $inst swapMaster $twin
    incr swapped
    utl::info FLW 974 "[$inst getName]: $master to ${stem}SL for $name"
  }
}
foreach entry [lsort -unique $kept_back] {
  utl::warn FLW 975 "no swap for the driver $entry"
}
set_max_transition 320 [current_design]

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 976 [format "after %d swaps: setup %.1f ps, hold %.1f ps" $swapped $setup_after $hold_after]
report_check_types -max_slew -violators -digits 1 > $report.after
set file [open $report.after]
set after_violators [read $file]
close $file

set out [open $report w]
puts $out [format "before: setup %.1f ps, hold %.1f ps, %d pins above %.0f ps" $setup_before $hold_before [llength $pins] $limit]
puts $out [format "after %d swaps: setup %.1f ps, hold %.1f ps" $swapped $setup_after $hold_after]
puts $out "slew violators after the swaps (Liberty limits):"
puts $out $after_violators
close $out

if {$swapped == 0} {
  utl::info FLW 977 "nothing swapped: the ECO's database stands"
  exit 0
}
if {$hold_after < min($hold_before, $::env(ECO_HOLD_MARGIN)) || $setup_after < min($setup_before, 0.0)} {
  utl::error FLW 978 "the swaps worsened setup or hold; the ECO's database stands"
}
# The constraints of the ECO route's 6_1_fill.sdc stand unchanged.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Slew at the slow corner on the tree step's database, with placement parasitics and then with global-route
# parasitics after a global route with the flow's settings, against the level that global route's
# repair_design aims at; and the half-perimeter and global-route length of every net.
#
# PROBE_ODB   the tree step's database (4_cts.odb) and PROBE_SDC its constraints (4_cts.sdc)
# PROBE_DIR   output folder: placement.slew.rpt, global_routing.slew.rpt, nets.tsv, pin_nets.tsv
# The level is the Liberty limit (320 ps) less SLEW_MARGIN percent, as repair_design reads it.

foreach name {PROBE_ODB PROBE_SDC PROBE_DIR SLOW_LIB_FILES LAYER_PARASITICS_FILE SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out $::env(PROBE_DIR)
file mkdir $out
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
source flow/grt_layers.tcl
set_propagated_clock [all_clocks]
set level [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100.0}]
set_max_transition $level [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slews {source} {
  global out
  estimate_parasitics -$source
  report_check_types -max_slew -violators -digits 1 > $out/$source.slew.rpt
  utl::info FLW 961 [format "%s parasitics: worst setup %.2f ps" $source [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
slews placement
pin_access
global_route -congestion_iterations 30 -verbose
slews global_routing

# Each net: pins, half-perimeter and the length of its global-route guides (each guide counts its long
# side less its short side, which is a gcell)
set stream [open $out/nets.tsv w]
puts $stream [join {net pins hpwl guide} \t]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set guide 0
  foreach box [$net getGuides] {
    set rect [$box getBox]
    set guide [expr {$guide + max([$rect dx], [$rect dy]) - min([$rect dx], [$rect dy])}]
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $stream [format "%s\t%d\t%.1f\t%.1f" [$net getName] [llength $xs] [expr {double($hpwl) / $dbu}] \
    [expr {double($guide) / $dbu}]]
}
close $stream

# Net and driver of every pin over the level with global-route parasitics
set stream [open $out/pin_nets.tsv w]
puts $stream [join {pin net driver driver_cell} \t]
set table 0
set report [open $out/global_routing.slew.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match ---* $line]} {
    set table 1
    continue
  }
  if {!$table || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> name]} {
    utl::error FLW 900 "unparsed line in the slew report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $stream [join [list $name $name (port) -] \t]
    continue
  }
  set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts $stream [join [list $name $net_name - -] \t]
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  puts $stream [join [list $name $net_name [$inst getName] [[$inst getMaster] getName]] \t]
}
close $report
close $stream

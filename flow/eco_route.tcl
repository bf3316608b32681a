# Detailed route of the nets that the timing ECO opened, then fill and supplies
#
# When the ECO left no net without wires (flow/eco.tcl writes the count), the block is the routed
# database that the ECO read (ECO_SOURCE_ODB) with the ECO's threshold-voltage swaps, which keep every
# pin where it was. Its wires are not taken from the ECO's own database: the ECO's extraction dropped
# the router's patches there, and in a trial on run release11-cnu2's block sign-off's lvs check then
# found 18 patch shapes on M2 of the database missing from the GDS.

source $::env(SCRIPTS_DIR)/util.tcl
foreach name {6_eco_open_nets.txt 6_eco_swaps.txt} {
  if {![file exists $::env(RESULTS_DIR)/$name]} {
    utl::error FLW 919 "$name is missing: run the ECO's repair session first"
  }
}
set stream [open $::env(RESULTS_DIR)/6_eco_open_nets.txt]
set open_nets [string trim [read $stream]]
close $stream
if {![string is integer -strict $open_nets]} {
  utl::error FLW 919 "6_eco_open_nets.txt holds '$open_nets', not a count"
}
utl::info FLW 956 "$open_nets nets without wires"

if {$open_nets == 0} {
  read_db $::env(ECO_SOURCE_ODB)
  set block [ord::get_db_block]
  set stream [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
  set swaps 0
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set split [string last " " $line]
    set name [string range $line 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster [string range $line [expr {$split + 1}] end]]
    if {$inst eq "NULL" || $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 919 "unusable swap line: $line"
    }
    $inst swapMaster $master
    incr swaps
  }
  close $stream
  utl::info FLW 979 "no route: the routed database $::env(ECO_SOURCE_ODB) with $swaps cells swapped in place"
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

read_db $::env(RESULTS_DIR)/6_eco_repaired.odb
set block [ord::get_db_block]

# Every ECO routes all signal wires again from the guides, which global routing kept for the untouched
# nets and redrew for the touched ones. The router's first pass builds a worker for every clip of the
# die, however few nets are open, and its memory grows with the clips done. No trial on this block
# kept the other wires through the route (runs/eco-route-trials.rst): with all of them in view it
# outgrew this machine's 48 GB, whether they kept their guides (run close-cnu2, 40 GB at a fifth of
# the pass), lost them (22.6 GB at a tenth, at four threads as at eight) or were marked FIXED (22.5 GB
# at a tenth); with only the wires near the open nets in view, memory followed a full route's, but
# the pass met 1.27 million violations by its half. A full route costs about 70 minutes and moves every slack and slew, which the ECO's
# margins in flow/backend.mk cover.
remove_fillers
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 958 "$destroyed signal wires taken out ahead of the route from the guides"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -or_seed $::env(OR_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

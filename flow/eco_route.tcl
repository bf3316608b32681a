# Detailed route of the nets that the timing ECO opened, then fill and supplies

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_eco_repaired.odb
set block [ord::get_db_block]

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
utl::info FLW 956 "$open_nets nets without wires"

# Every ECO routes all signal wires again from the guides, which global routing kept for the untouched
# nets and redrew for the touched ones. The router's first pass builds a worker for every clip of the
# die, however few nets are open, and its memory grows with the clips done. No trial on this block
# kept the other wires through the route (runs/eco-route-trials.rst): with all of them in view it
# outgrew this machine's 48 GB, whether they kept their guides (run close-cnu2, 40 GB at a fifth of
# the pass), lost them (22.6 GB at a tenth, at four threads as at eight) or were marked FIXED (22.5 GB
# at a tenth); with only the wires near the open nets in view, memory followed a full route's, but
# the pass met 1.27 million violations by its half. A full route costs about 70 minutes and moves every slack and slew, which the ECO's
# margins in flow/backend.mk cover.
if {$open_nets > 0} {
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
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

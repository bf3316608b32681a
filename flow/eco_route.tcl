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

# A small ECO keeps the wires of the untouched nets and the router adds the open ones. A large one
# takes every signal wire out and routes from the guides, which global routing kept for the untouched
# nets and redrew for the touched ones: in a trial on run grid-cnu2 (1,447 nets touched, 727 cells
# legalized again) that kept the old wires, the first pass reached 1.9 million violations and 46 GB by
# 30% of the die, and was stopped. In run close-cnu2, with 26 nets open and every other wire kept, the
# router held 40 GB at 20% of its first pass (26 GB in the full route of that block) and was stopped
# before it ran out of memory. ECO_ROUTE_KEEP_NETS in flow/backend.mk sets the bound, now 0.
if {$open_nets > 0} {
  remove_fillers
  if {$open_nets > $::env(ECO_ROUTE_KEEP_NETS)} {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 958 "$destroyed signal wires taken out ahead of the route from the guides"
  } else {
    utl::info FLW 959 "$open_nets open nets at most $::env(ECO_ROUTE_KEEP_NETS): the other wires stay"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -or_seed $::env(OR_SEED) -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

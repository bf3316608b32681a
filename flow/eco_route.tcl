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

# The router reads the guides of every net and routes every net again from them, so wires left in place
# would stand twice: in a trial on run grid-cnu2 that kept them, the first pass reached 1.9 million
# violations and 46 GB by 30% of the die, and was stopped. Every signal wire is therefore taken out,
# and the route runs from the guides, which global routing kept for the untouched nets and redrew for
# the touched ones.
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

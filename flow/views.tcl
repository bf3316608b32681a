# Hand-off views of the routed block, one corner a session
#
# With both corners loaded the fast timing model gets the slow clock-to-output, so make runs this once
# for each corner with CORNERS set to that corner alone. The session of VIEWS_FIRST_CORNER also writes
# the corner-free views (abstract LEF and netlist).

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 960 "views need exactly one corner a session, not '$corner'"
}
set final ../$::env(FINAL_VARIANT)
load_design $final/6_final.odb $final/6_final.sdc
file mkdir $::env(VIEWS_DIR)
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

# The timing model would count the board driver of every input, clock ports included, into its arcs,
# which hides hold at the top, so we read the project's constraints with set_driving_cell switched off.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# Parasitics of this corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${view}_$corner.spef
read_spef ${view}_$corner.spef

# Timing model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) ${view}_$corner.lib

# Corner-free views
if {$corner eq $::env(VIEWS_FIRST_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $view.lef
  write_verilog -remove_cells [find_physical_only_masters] $view.v
}

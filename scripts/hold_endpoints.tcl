# Hold slack of every endpoint under 30 ps at the fast corner, on the global-route estimate or on an
# extraction, for the hold rows of the estimate-against-extraction record

foreach name {COMPARE_MODE COMPARE_ODB COMPARE_DIR FAST_LIB_FILES BACKEND_SDC_FILE LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(COMPARE_MODE)
if {$mode ni {estimate extract}} {
  error "unknown COMPARE_MODE $mode, expected estimate or extract"
}

define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC_FILE)
# Sign-off's uncertainty at the macro pins, as in the ECO
if {[info exists macro_clock_pins]} {
  source $::env(SIGNOFF_UNCERTAINTY_FILE)
}
source $::env(LAYER_PARASITICS_FILE)

# Parasitics
if {$mode eq "estimate"} {
  estimate_parasitics -global_routing
} else {
  if {![info exists ::env(COMPARE_SPEF)] || ![file readable $::env(COMPARE_SPEF)]} {
    error "COMPARE_SPEF names no readable extraction"
  }
  read_spef $::env(COMPARE_SPEF)
}

# Endpoints
set stream [open $::env(COMPARE_DIR)/$mode.hold.tsv w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 30] {
  set pin [get_property $path endpoint]
  set launch [get_full_name [get_property $path startpoint]]
  puts $stream [join [list [get_full_name $pin] $launch [format %.2f [get_property $path slack]]] \t]
  incr count
}
puts $stream [join [list end $count [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]] \t]
close $stream
utl::info FLW 917 "$mode: $count hold endpoints under 30 ps"

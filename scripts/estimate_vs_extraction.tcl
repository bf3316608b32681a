# The flow's global-route wire estimate against extraction at the slow corner, one session a view

foreach name {COMPARE_MODE COMPARE_ODB COMPARE_DIR SLOW_LIB_FILES BACKEND_SDC_FILE LAYER_PARASITICS_FILE RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
# The extract session picks the paths and nets, and the estimate session waits for its pick, so that
# both report the same ones.
set mode $::env(COMPARE_MODE)
if {$mode ni {estimate extract}} {
  error "unknown COMPARE_MODE $mode, expected estimate or extract"
}
set out $::env(COMPARE_DIR)
set path_count 20
set slew_pin_count 20

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC_FILE)
# Sign-off's uncertainty at the macro pins, as in the ECO
if {[info exists macro_clock_pins]} {
  source $::env(SIGNOFF_UNCERTAINTY_FILE)
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Database counts
set inst_count 0
set filler_count 0
foreach inst [$block getInsts] {
  incr inst_count
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filler_count
  }
}
set net_count 0
set guide_count 0
set wire_count 0
foreach net [$block getNets] {
  incr net_count
  incr guide_count [llength [$net getGuides]]
  if {[$net getWire] ne "NULL"} {
    incr wire_count
  }
}
utl::info FLW 906 [format "%s: %d instances (%d fillers, %d others), %d nets, %d guides, %d routed wires" \
  [file tail $::env(COMPARE_ODB)] $inst_count $filler_count [expr {$inst_count - $filler_count}] $net_count \
  $guide_count $wire_count]

# Parasitics
# COMPARE_SPEF names an extraction of the same routed database (the ECO's 6_eco_before.spef, say),
# which is read in place of a second extraction.
if {$mode eq "estimate"} {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
} elseif {[info exists ::env(COMPARE_SPEF)] && $::env(COMPARE_SPEF) ne ""} {
  read_spef $::env(COMPARE_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/extract.spef
  read_spef $out/extract.spef
}
report_worst_slack -max -digits 2
report_tns -max -digits 2

# Setup endpoints under 150 ps, and the worst slack on the last line
set stream [open $out/$mode.endpoints.tsv w]
puts $stream [join {endpoint kind slack} \t]
set endpoint_count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= 150} {
    continue
  }
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind other
    }
  }
  puts $stream [join [list [get_full_name $pin] $kind [format %.2f $slack]] \t]
  incr endpoint_count
}
puts $stream [join [list end $endpoint_count [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]] \t]
close $stream
utl::info FLW 914 "$endpoint_count setup endpoints under 150 ps"

# Every signal net: driver, fanout, bounding box of its pins, slews and wire delays
# Ports carry neither property, so they read as empty.
proc arrival {pin edge} {
  if {[catch {get_property $pin arrival_max_$edge} value]} {
    return ""
  }
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc pin_slew {pin} {
  if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} value]} {
    return -1
  }
  return $value
}

set pin_slews {}
set stream [open $out/$mode.nets.tsv w]
puts $stream [join {net type driver cell fanout hpwl driver_slew worst_load worst_slew wire_delay_at_worst \
  max_wire_delay} \t]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  set pins [get_pins -quiet -of_objects $sta_net]
  set ports [get_ports -quiet -of_objects $sta_net]
  # The database keeps the escapes before brackets in its names; the pick names nets as STA prints
  # them, which get_nets finds again in the length report.
  set pick_name [expr {$sta_net eq "" ? $name : [get_full_name $sta_net]}]
  set driver ""
  set cell ""
  set loads {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    } else {
      lappend loads $pin
    }
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set driver $port
      set cell port
    } else {
      lappend loads $port
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl 0
  if {[llength $xs] > 1} {
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts $stream [join [list $name $type - - [llength $loads] $hpwl - - - - -] \t]
    continue
  }
  set driver_slew [pin_slew $driver]
  lappend pin_slews [list $driver_slew [get_full_name $driver] $pick_name]
  set driver_rise [arrival $driver rise]
  set driver_fall [arrival $driver fall]
  set worst_load ""
  set worst_slew -1
  set worst_delay ""
  set max_delay ""
  foreach load $loads {
    set slew [pin_slew $load]
    lappend pin_slews [list $slew [get_full_name $load] $pick_name]
    set delay ""
    foreach edge {rise fall} start [list $driver_rise $driver_fall] {
      set end [arrival $load $edge]
      if {$start ne "" && $end ne ""} {
        set step [expr {$end - $start}]
        if {$delay eq "" || $step > $delay} {
          set delay $step
        }
      }
    }
    if {$delay ne "" && ($max_delay eq "" || $delay > $max_delay)} {
      set max_delay $delay
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_load $load
      set worst_delay $delay
    }
  }
  puts $stream [join [list $name $type [get_full_name $driver] $cell [llength $loads] $hpwl \
    [format %.2f $driver_slew] [get_full_name $worst_load] [format %.2f $worst_slew] \
    [expr {$worst_delay eq "" ? "-" : [format %.2f $worst_delay]}] \
    [expr {$max_delay eq "" ? "-" : [format %.2f $max_delay]}]] \t]
}
close $stream
utl::info FLW 907 "net table written"

# The pick: worst setup paths and worst slew pins of the extracted block
set pick_file $out/pick.txt
if {$mode eq "extract"} {
  set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack]
  set stream [open $pick_file.tmp w]
  # The path lists its pins from the endpoint back through the launch clock; we keep the data part and
  # start it at the launching clock pin.
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    set names {}
    foreach pin [lreverse [[$path_end path] pins]] {
      lappend names [get_full_name $pin]
    }
    set first [lsearch -exact $names $start]
    if {$first > 0 && [file dirname [lindex $names $first-1]] eq [file dirname $start]} {
      incr first -1
    }
    set names [lrange $names $first end]
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin_net [get_nets -quiet $name]
      } else {
        set pin_net [get_nets -quiet -of_objects $pin]
      }
      if {$pin_net ne ""} {
        set picked([get_full_name $pin_net]) 1
      }
    }
    puts $stream [list path [format %.2f [expr {[$path_end slack] * 1e12}]] {*}$names]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $pin_slews] 0 [expr {$slew_pin_count - 1}]] {
    lassign $entry slew pin net
    puts $stream [list slew [format %.2f $slew] $pin $net]
    set picked($net) 1
  }
  foreach net [lsort [array names picked]] {
    puts $stream [list net $net]
  }
  close $stream
  file rename -force $pick_file.tmp $pick_file
  report_check_types -max_slew -max_capacitance -violators -digits 2 > $out/extract.limits.rpt
} else {
  # The make target leaves extract.failed when the extract session stops without a pick.
  set waited 0
  while {![file exists $pick_file]} {
    if {[file exists $out/extract.failed]} {
      utl::error FLW 915 "the extraction session failed, so there is no pick"
    }
    if {$waited > 3600} {
      utl::error FLW 908 "no pick from the extraction session after an hour"
    }
    after 20000
    incr waited 20
  }
}

# Same paths in both views, through every pin
set stream [open $pick_file r]
set path_index 0
file delete $out/$mode.paths.rpt
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] ne "path"} {
    continue
  }
  set names [lrange $line 2 end]
  set through {}
  foreach name [lrange $names 1 end-1] {
    lappend through -through [get_pins $name]
  }
  set from [pin_or_port [lindex $names 0]]
  set to [pin_or_port [lindex $names end]]
  incr path_index
  set report [open $out/$mode.paths.rpt a]
  puts $report "### path $path_index extraction slack [lindex $line 1]"
  close $report
  report_checks -path_delay max -from $from {*}$through -to $to -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2 >> $out/$mode.paths.rpt
}
close $stream

# Slew at the picked slew pins in this view
set stream [open $pick_file r]
set slews [open $out/$mode.slews.tsv w]
puts $slews [join {pin net slew} \t]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "slew"} {
    lassign $line - - name net
    puts $slews [join [list $name $net [format %.2f [pin_slew [pin_or_port $name]]]] \t]
  }
}
close $slews
close $stream

# Global and routed lengths per layer of the picked nets
set names {}
set stream [open $pick_file r]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend names [lindex $line 1]
  }
}
close $stream
set route_kind [expr {$mode eq "estimate" ? "-global_route" : "-detailed_route"}]
report_wire_length -net [get_nets $names] $route_kind -verbose -file $out/$mode.length.rpt
if {$mode eq "extract"} {
  write_def $out/route.def
}
utl::info FLW 909 "$mode session done"

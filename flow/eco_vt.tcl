# Threshold-voltage swaps in place, ahead of the ECO's repair (sourced by flow/eco.tcl)
#
# ASAP7's cells of one function and size come in three threshold voltages (R, L and SL, slow to fast)
# with the same footprint and pins, so that a swap moves no cell and changes no wire. A block that
# comes within one of the ECO's triggers is first brought back inside it by swaps on its worst paths,
# each kept only if it mends the path and leaves the other checks inside their triggers; only what
# the swaps can't mend goes to the repair, whose edits cost a second full detailed route
# (flow/eco_route.tcl). In run release11-cnu2 the block missed only the hold trigger, by 0.99 ps at
# one endpoint, and the repair's one delay cell then cost that route.

set vt_order {R L SL}

# The cell of the same function and size one threshold voltage slower (step -1) or faster (step 1)
proc vt_twin {inst step} {
  global vt_order
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[lindex $vt_order $index]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# Cells on a path's data part, with the output pin through which the path leaves each. Clock tree cells
# are never swapped: their delay sets every sink's arrival.
proc vt_path_cells {end} {
  set cells {}
  set seen [dict create]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    # The database's own instance, since the timer escapes the brackets in a name
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    if {[dict exists $seen $name] || [regexp {^(clkbuf|clkload|clkinv)} $name]} {
      continue
    }
    dict set seen $name 1
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc vt_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Slew on the net that a pin drives or loads, the worst of its pins' rise and fall at any corner, in ps
proc vt_pin_slew {pin} {
  set worst 0.0
  foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $net_pin $property]
      if {![string is double -strict $value]} {
        utl::error FLW 924 "unreadable $property '$value' at [get_full_name $net_pin]"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Swaps on the worst path of one side until its worst slack reaches `target` or no swap helps.
#   side  min: hold, cells go one step slower; max: setup, one step faster.
#   other_floor  the other side's worst slack may not fall below the lower of this and its value
#   slew_ceiling  no swapped cell's output may rise above this slew (ps)
# Returns the list of swaps as {instance old_master new_master}.
proc vt_mend {side target other_floor slew_ceiling max_swaps} {
  set step [expr {$side eq "min" ? -1 : 1}]
  set other [expr {$side eq "min" ? "max" : "min"}]
  set pin_slack [expr {$side eq "min" ? "slack_min" : "slack_max"}]
  set other_pin_slack [expr {$side eq "min" ? "slack_max" : "slack_min"}]
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set swaps {}
  while {[llength $swaps] < $max_swaps} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
      break
    }
    set slack [get_property $end slack]
    if {$slack >= $target} {
      break
    }
    # The path is read whole before any other query, since a timing update frees it.
    set endpoint [get_property $end endpoint]
    set cells [vt_path_cells $end]
    set floor [expr {min([vt_worst $other], $other_floor)}]
    # Candidates with the most slack on the other side first
    set candidates {}
    foreach entry $cells {
      lassign $entry inst pin
      set twin [vt_twin $inst $step]
      if {$twin eq ""} {
        continue
      }
      set room [get_property $pin $other_pin_slack]
      if {![string is double -strict $room] || $room < $floor} {
        continue
      }
      lappend candidates [list $inst $pin $twin $room]
    }
    set kept 0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
      lassign $candidate inst pin twin room
      set old [$inst getMaster]
      $inst swapMaster $twin
      set new_slack [get_property $endpoint $pin_slack]
      if {$new_slack > $slack + 0.05 && [vt_worst $other] >= $floor && [vt_pin_slew $pin] <= $slew_ceiling} {
        lappend swaps [list $inst [$old getName] [$twin getName]]
        utl::info FLW 925 [format "%s: %s to %s, %s at %s from %.2f to %.2f ps" [$inst getName] [$old getName] \
          [$twin getName] $check [get_full_name $endpoint] $slack $new_slack]
        set kept 1
        break
      }
      $inst swapMaster $old
    }
    if {!$kept} {
      utl::warn FLW 926 [format "no swap mends %s at %s (%.2f ps, %d candidates)" $check [get_full_name $endpoint] \
        $slack [llength $candidates]]
      break
    }
  }
  return $swaps
}

# Drivers of pins above the slew ceiling go one step faster, if the hold floor allows.
proc vt_mend_slew {pins hold_floor slew_ceiling} {
  set swaps {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set twin [vt_twin $inst 1]
      if {$twin eq "" || [regexp {^(clkbuf|clkload|clkinv)} [$inst getName]]} {
        utl::warn FLW 927 "no faster cell of the same size for [$inst getName] ([[$inst getMaster] getName]), which drives $name"
        continue
      }
      set old [$inst getMaster]
      set floor [expr {min([vt_worst min], $hold_floor)}]
      $inst swapMaster $twin
      if {[vt_pin_slew $pin] < $slew_ceiling && [vt_worst min] >= $floor} {
        lappend swaps [list $inst [$old getName] [$twin getName]]
        utl::info FLW 928 [format "%s: %s to %s, slew at %s %.1f ps" [$inst getName] [$old getName] [$twin getName] \
          $name [vt_pin_slew $pin]]
      } else {
        $inst swapMaster $old
        utl::warn FLW 927 "the faster cell for [$inst getName] does not mend the slew at $name"
      }
    }
  }
  return $swaps
}

# After the tree: macro clock pins back on the register tree, then timing repair on the project's SDC
#
# Each macro gets a clock buffer of its own, a sibling of the leaf buffer nearest its clock pin: same
# input net, placed beside it. The macro so sees about the latency of the flops around it. Hanging the
# macros on tree nets directly had given 590 ps of slew at the output slots, and choosing the leaf by
# the flops that drive the macro's inputs had found leaves up to 120 um away, 130 to 210 ps late.
# The 50 ps hold of the macro pins is then met by delay cells from the hold repair.

set block [ord::get_db_block]

proc clock_port {master_name} {
  global register_clock_port
  if {![info exists register_clock_port($master_name)]} {
    set register_clock_port($master_name) \
      [lindex [lsort -unique [lmap pin [get_lib_pins -quiet -filter "is_register_clock" */$master_name/*] {get_name $pin}]] 0]
  }
  return $register_clock_port($master_name)
}

# A macro must stay on its own clock, so each leaf is filed under the clock port at its tree's root.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Clock buffers beside their sinks
# In run grid-cnu2 the tree left a ring_clk buffer 74 um from the nine port registers that it drives at
# the south pins, and their clock slew read 81 ps at TT against the 60 ps limit. A buffer that drives
# only flops and stands more than 20 um from the middle of them moves there, with its dummy load, ahead of
# the legalization below. (The ECO stage did this on the routed block in run eco-cnu2.)
proc sinks_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      # A buffer that also drives other tree buffers stays where the tree put it.
      return ""
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [set centre [sinks_centre $net]] eq ""} {
    continue
  }
  lassign $centre centre_x centre_y count
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
  if {$distance <= 20.0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [string match clkload* [$load getName]]} {
      $load setLocation $centre_x $centre_y
      $load setPlacementStatus PLACED
    }
  }
  utl::info FLW 966 [format "%s: %.1f um from its %d sinks, moved beside them" [$inst getName] $distance $count]
}

# Port buffers
# Inputs that had no load before the scan stitch (test_mode in run eco-cnu2) got no buffer from the
# flow. Each input that meets logic directly gets one here, beside its pin, so that no ECO has to.
set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk ring_clk}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    lassign [$bterm getFirstPinLocation] ok x y
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    utl::info FLW 967 "port buffer on [$bterm getName]"
  }
}

# Leaf buffers of the register tree, by clock
set leaves [dict create]
foreach inst [$block getInsts] {
  set port [clock_port [[$inst getMaster] getName]]
  if {$port eq "" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm $port] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![info exists seen([$leaf getName])]} {
    set seen([$leaf getName]) 1
    set lib_cell [get_lib_cells -quiet */[[$leaf getMaster] getName]]
    if {[llength $lib_cell] > 0 && [get_property [lindex $lib_cell 0] is_buffer]} {
      dict lappend leaves [clock_root $net] $leaf
    }
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 942 "no leaf buffer found in the clock tree"
}

set macro_roots [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry macro_name port root_name
  dict lappend macro_ports $macro_name $port
  if {[dict exists $macro_roots $macro_name] && [dict get $macro_roots $macro_name] ne $root_name} {
    utl::error FLW 946 "$macro_name has clock pins on [dict get $macro_roots $macro_name] and $root_name"
  }
  dict set macro_roots $macro_name $root_name
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
dict for {macro_name ports} $macro_ports {
  set macro [$block findInst $macro_name]
  lassign [[$macro findITerm [lindex $ports 0]] getAvgXY] ok pin_x pin_y

  # Nearest leaf buffer of the macro's own clock
  set root_name [dict get $macro_roots $macro_name]
  if {![dict exists $leaves $root_name]} {
    utl::error FLW 945 "no leaf buffer of clock $root_name for $macro_name"
  }
  set best ""
  foreach leaf [dict get $leaves $root_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach input [$best getITerms] {
    if {[$input isInputSignal]} {
      set tap [$input getNet]
    }
  }

  # Own buffer beside the leaf buffer
  set name [string map {. _ / _} $macro_name]_clkbuf
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tap
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach port $ports {
    [$macro findITerm $port] connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 [format "%s: %s on %s from %s, beside %s at %.1f um" $macro_name [join $ports ,] \
    $root_name [$tap getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement

# Constraints with propagated clocks
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
estimate_parasitics -placement

# Clock sinks behind a leaf buffer of their own
# Sign-off holds every register clock pin to 60 ps of slew at TT. In run close-cnu2 one flop hung
# directly on a seventh-level tree net whose buffer, 26.5 um away, also drove the leaf buffers: 51 ps
# at TT on placement parasitics after the tree, 80.8 ps once routed. Every clock sink on a net that
# also drives tree buffers, and every sink within CLOCK_SINK_SLEW_WINDOW of the limit at TT on
# placement parasitics, moves behind a new leaf buffer beside it. Sinks of one net within 10 um of
# each other share a buffer. The TT scene comes from the tree step's CORNERS (make cts).
# The hook runs inside a procedure, so what the procedures below share is global (::).
if {[catch {sta::find_scene typ} ::typ_scene] || $::typ_scene eq "" || $::typ_scene eq "NULL"} {
  utl::error FLW 980 "no typ scene to judge clock slew at TT: build the tree with 'make cts' (CORNERS = slow fast typ)"
}
set slew_limit $::env(CLOCK_SINK_SLEW_LIMIT)
set ::slew_floor [expr {$slew_limit - $::env(CLOCK_SINK_SLEW_WINDOW)}]
set slew_floor $::slew_floor

proc typ_slew {pin} {
  set typ_scene $::typ_scene
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf [list $typ_scene] max 0 3]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# {worst worst_pin near slews}: every standard-cell clock sink (the CLK pin of flops, latches and
# clock gates) and every macro clock pin at TT, with those at the floor or above, and a dict of all
proc clock_sink_slews {} {
  set slew_floor $::slew_floor
  # The slews of the timing graph are brought up to date first (the vertex query reads them as they are).
  sta::worst_slack_cmd max
  set worst 0.0
  set worst_pin ""
  set near {}
  set slews [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] $::macro_clock_pin_objects] {
    set slew [typ_slew $pin]
    # The database's name: the timer's escapes the brackets of bus-like instance names.
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set slews $name $slew
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew >= $slew_floor} {
      lappend near [list $name $slew]
    }
  }
  if {[dict size $slews] == 0} {
    utl::error FLW 985 "no clock sink found to judge clock slew"
  }
  return [list $worst $worst_pin $near $slews]
}

set ::macro_clock_pin_objects {}
foreach entry $::macro_clock_pins {
  lassign $entry macro_name port root_name
  lappend ::macro_clock_pin_objects [get_pins "$macro_name/$port"]
}
lassign [clock_sink_slews] worst_before worst_pin_before near_before slews_before
set flagged [dict create]
set on_trunk 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    continue
  }
  set trunk 0
  foreach other [$net getITerms] {
    set load [$other getInst]
    if {[$other isInputSignal] && [[$other getMTerm] getName] ne "CLK" && ![[$load getMaster] isBlock] \
      && ![string match clkload* [$load getName]]} {
      set trunk 1
      break
    }
  }
  set slew [dict get $slews_before "[$inst getName]/CLK"]
  if {$trunk || $slew >= $slew_floor} {
    dict lappend flagged [$net getName] [list $iterm $slew $trunk]
    incr on_trunk $trunk
  }
}
utl::info FLW 981 [format "clock sinks at TT before: worst %.1f ps at %s; %d at %.0f ps or more; %d on nets that also drive tree buffers" \
  $worst_before $worst_pin_before [llength $near_before] $slew_floor $on_trunk]

set sink_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sink_buffers 0
dict for {net_name sinks} $flagged {
  set net [$block findNet $net_name]
  set root [clock_root $net]
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] seed
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign [[[lindex $sink 0] getInst] getLocation] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 10 * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[[lindex $sink 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr sink_buffers
    set name clkbuf_leaf_sink_${sink_buffers}_$root
    set buffer [odb::dbInst_create $block $sink_buffer_master $name]
    set leaf_net [odb::dbNet_create $block clknet_leaf_sink_${sink_buffers}_$root]
    $leaf_net setSigType [$net getSigType]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $leaf_net
      }
    }
    set names {}
    foreach sink $group {
      lassign $sink iterm slew trunk
      $iterm disconnect
      $iterm connect $leaf_net
      lappend names [format "%s (%.1f ps%s)" [[$iterm getInst] getName] $slew [expr {$trunk ? ", trunk net" : ""}]]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 982 "$name on [$net getName] drives [join $names {, }]"
  }
}
if {$sink_buffers > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
lassign [clock_sink_slews] worst_after worst_pin_after near_after slews_after
utl::info FLW 983 [format "clock sinks at TT after %d leaf buffers: worst %.1f ps at %s; %d at %.0f ps or more" \
  $sink_buffers $worst_after $worst_pin_after [llength $near_after] $slew_floor]
foreach entry $near_after {
  utl::warn FLW 984 [format "%s still at %.1f ps at TT" {*}$entry]
}

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set macro_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]
report_clock_skew > $report
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -scenes fast -to $macro_pins -digits 1 >> $report
set cells_before [llength [$block getInsts]]

# Setup and hold repair
# The stitch holds the scan input port buffers dont_touch through placement and the tree. With 25 ps
# of hold margin, hold repair here wanted to move scan_in[0]'s one load behind a hold buffer and stopped
# with RSZ-3009, so they are released first (flow/grt_layers.tcl released them at global route before).
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set hold_cells [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold\d+$}]]
utl::info FLW 944 "timing repair after the tree: [expr {[llength [$block getInsts]] - $cells_before}] cells more, $hold_cells hold buffers"
report_clock_skew >> $report
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -to $macro_pins -digits 1 >> $report

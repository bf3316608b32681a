# Timing ECO on the routed block: port buffers, threshold-voltage swaps in place (flow/eco_vt.tcl), slew
# repair and timing repair on extracted parasitics, delay cells on any hold endpoint that repair leaves,
# and the wires of the touched nets taken out
#
# Reads ECO_SOURCE_ODB, the routed database of the base run (5_route.odb: the base run's final report
# and GDS are not needed on the way to sign-off), and writes 6_eco_repaired.odb of this variant, which
# flow/eco_route.tcl routes into 6_1_fill.odb for the flow's final report and GDS steps. It repairs
# only what would fail sign-off with the ECO_* margins of flow/backend.mk, which also cover the second
# detailed route: a block that meets them keeps its wires, and the route session then only puts the
# fill back.

# The constraints are read from the project, not from the database, so that the ECO repairs against
# the committed flow constraints even where they changed after the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC_FILE)
# The flow's extra hold uncertainty at the macro pins is for the steps before routing only.
source $::env(SIGNOFF_UNCERTAINTY_FILE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_eco.rpt

# Extracted parasitics, one read per corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before.spef
}
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report

# Every cell as it was, to find what the repair touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set dbu [$block getDbUnitsPerMicron]

# Port registers on a leaf near the mean arrival
# Port budgets count from the mean clock arrival at the registers, and sign-off holds every register on
# a port path within 50 ps of that mean. A port register further off than 35 ps at the slow corner moves
# to the leaf net within 30 um whose sinks arrive nearest the mean.
proc leaf_arrival {net} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
}

set port_clock_pins [dict create]
foreach pin [concat [get_fanout -from [get_ports {det_* bm_ready ring_in_*}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {det_ready bm_valid bm_data[*] bm_last ring_out_*}] -startpoints_only -flat]] {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
# A leaf net: a clock net driven by a tree buffer that drives no other tree buffer (the ring_clk tree
# is three levels deep, and its last level has no leaf names)
set leaf_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![[$load getMaster] isBlock] \
        && ![string match clkload* [$load getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      dict set leaf_nets [$net getName] $net
    }
  }
}
set moved_clock_nets {}
# Leaves and mean late arrival at the slow corner of each clock
set clock_leaves [dict create]
set clock_mean [dict create]
foreach clock_name {clk ring_clk} {
  set sum 0.0
  set count 0
  dict set clock_leaves $clock_name {}
  dict for {name net} $leaf_nets {
    if {[string match *_$clock_name $name] && !($clock_name eq "clk" && [string match *_ring_clk $name])} {
      dict lappend clock_leaves $clock_name $net
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::warn FLW 991 "$clock_name: no leaf buffer in its tree, so its port registers stay where the tree put them"
    continue
  }
  dict set clock_mean $clock_name [expr {$sum / $count}]
  utl::info FLW 953 [format "%s: mean arrival %.1f ps over %d sinks of %d leaves" $clock_name \
    [dict get $clock_mean $clock_name] $count [llength [dict get $clock_leaves $clock_name]]]
}
# One line for every port register: left on a net that is no leaf, kept within 35 ps, moved, or no
# nearer leaf. (In run close-cnu2 ready_q was 8.7 ps from the mean and was kept without a line; the
# 77 ps that the flow's report showed on its port path lie between its early arrival and the late
# arrival at the reference register, and no leaf move changes that.)
# Worst slack of a register's paths on its inputs or outputs, "" where none is timed
proc register_slack {cell direction property} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc show {slack} {
  return [expr {$slack eq "" ? "none" : [format "%.2f ps" $slack]}]
}

proc smaller {a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq ""} {
    return $a
  }
  return [expr {min($a, $b)}]
}

set port_registers 0
set port_moves 0
dict for {name clock_pin} $port_clock_pins {
  incr port_registers
  set iterm [sta::sta_to_db_pin $clock_pin]
  set old_net [$iterm getNet]
  set clock_name ""
  dict for {candidate leaves} $clock_leaves {
    if {[lsearch -exact $leaves $old_net] >= 0} {
      set clock_name $candidate
    }
  }
  if {$clock_name eq "" || ![dict exists $clock_mean $clock_name]} {
    set driver [$old_net getFirstOutput]
    utl::info FLW 992 [format "%s: on %s, driven by %s, which also drives tree buffers: left" $name \
      [$old_net getName] [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]]
    continue
  }
  set mean [dict get $clock_mean $clock_name]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {abs($arrival - $mean) <= 35.0} {
    utl::info FLW 993 [format "%s: %.1f ps from the %s mean on %s: kept" $name [expr {$arrival - $mean}] \
      $clock_name [$old_net getName]]
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach net [dict get $clock_leaves $clock_name] {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 30 * $dbu} {
      continue
    }
    set leaf_arrival [leaf_arrival $net]
    if {$leaf_arrival ne "" && ($best eq "" || abs($leaf_arrival - $mean) < abs($best_arrival - $mean))} {
      set best $net
      set best_arrival $leaf_arrival
    }
  }
  if {$best ne "" && $best ne $old_net && abs($best_arrival - $mean) < abs($arrival - $mean)} {
    # A port register's own paths to and from other registers shift with its clock. In run
    # release11c-cnu2 ten list_q registers moved 35 ps earlier, and their direct paths to
    # channel_write_word went from +12.2 to -23.2 ps of hold. The shift at the slow corner is taken
    # as the shift at both, which overstates it at the fast one, and a move that would take setup or
    # hold under the ECO's triggers, and lower than now, is not made.
    set cell [get_cells -of_objects $clock_pin]
    set shift [expr {$best_arrival - $arrival}]
    set hold_out [register_slack $cell output slack_min]
    set hold_in [register_slack $cell input slack_min]
    set setup_out [register_slack $cell output slack_max]
    set setup_in [register_slack $cell input slack_max]
    set hold_now [smaller $hold_out $hold_in]
    set setup_now [smaller $setup_out $setup_in]
    set hold_moved [smaller [expr {$hold_out eq "" ? "" : $hold_out + $shift}] [expr {$hold_in eq "" ? "" : $hold_in - $shift}]]
    set setup_moved [smaller [expr {$setup_out eq "" ? "" : $setup_out - $shift}] [expr {$setup_in eq "" ? "" : $setup_in + $shift}]]
    if {($hold_moved ne "" && $hold_moved < $::env(ECO_HOLD_TRIGGER) && $hold_moved < $hold_now) \
        || ($setup_moved ne "" && $setup_moved < $::env(ECO_SETUP_TRIGGER) && $setup_moved < $setup_now)} {
      utl::warn FLW 1000 [format "%s: %.1f ps from the mean, kept on %s: on %s its paths would read setup %s and hold %s (now %s and %s)" \
        $name [expr {$arrival - $mean}] [$old_net getName] [$best getName] [show $setup_moved] [show $hold_moved] \
        [show $setup_now] [show $hold_now]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved_clock_nets $old_net $best
    incr port_moves
    utl::info FLW 954 [format "%s: %.1f ps from the mean, moved from %s to %s (%.1f ps)" $name \
      [expr {$arrival - $mean}] [$old_net getName] [$best getName] [expr {$best_arrival - $mean}]]
  } else {
    utl::warn FLW 955 [format "%s: %.1f ps from the mean, no nearer leaf within 30 um" $name [expr {$arrival - $mean}]]
  }
}
if {$port_registers == 0} {
  utl::error FLW 994 "no port register found for the leaf step"
}
utl::info FLW 995 "$port_registers port registers considered, $port_moves moved"

# Clock leaf buffers beside their sinks
# In run grid-cnu2 the tree left a ring_clk leaf buffer 60 um from its nine port registers at the
# south pins, and their clock slew read 81 ps at TT against the 60 ps limit. A leaf buffer more than
# 20 um from the middle of its sinks moves there, with its dummy load. The flow does this after the tree
# (flow/post_cts.tcl), so here it finds only a buffer that the later steps left far off.
proc leaf_sinks_centre {net} {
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
      # A buffer that also drives other tree buffers stays where the tree put it, as after the tree.
      return ""
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set centre [leaf_sinks_centre $net]
  if {$centre eq ""} {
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
  lappend moved_clock_nets $net
  utl::info FLW 957 [format "%s: %.1f um from its %d sinks, moved beside them" [$inst getName] $distance $count]
}

# Port buffers
# Ports that had no load before the scan stitch got no buffer from the flow, so each input that meets
# logic directly gets one here, beside its pin.
set port_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk ring_clk}} {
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
      -buffer_name eco_port_$name -net_name eco_port_net_$name
    utl::info FLW 952 "port buffer on [$bterm getName]"
  }
}

# Slew and capacitance, with the ECO's margins
# Each pin above the margin is named with its driver and net first, and again if the repair leaves it.
proc slew_pins {limit} {
  set file_name $::env(REPORTS_DIR)/6_eco_slew.rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -digits 1 > $file_name
  set_max_transition 320 [current_design]
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set table 0
  foreach line $lines {
    if {[string match ---* $line]} {
      set table 1
    } elseif {$table && [string trim $line] ne ""} {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> name lim slew slack]} {
        utl::error FLW 998 "unparsed line in the slew report: $line"
      }
      lappend pins [list $name $slew]
    }
  }
  return $pins
}
proc pin_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return "(port)"
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set names [lmap driver $drivers {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    format "%s (%s)" [$inst getName] [[$inst getMaster] getName]
  }]
  return "[join $names {, }] on [get_full_name $net]"
}
# Output ports
# A scan chain's last register drives its scan_out port from wherever the chain ends, through a
# buffer that need not lie near the pin: in run clean-cnu2 scan_out[0] read 351 ps with the 10 fF port
# load of the environment constraints (the load of the integration notes), and the slew steps below
# size and split only cells. So each output above the slew margin gets a buffer beside its pin, which
# then drives the port alone; the wire to it becomes a net of the block, which repair_design sees.
proc output_buffers {block dbu slews} {
  set out_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
  set count 0
  foreach entry $slews {
    lassign $entry name slew
    set bterm [$block findBTerm $name]
    if {[get_pins -quiet $name] ne "" || $bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 986 "output [$bterm getName] has no driving cell"
    }
    set inst [$driver getInst]
    lassign [$bterm getFirstPinLocation] ok x y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] != 1} {
      utl::error FLW 987 "output [$bterm getName] not found by the timer"
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $out_buffer -load_pins $port \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_out_$name -net_name eco_out_net_$name
    incr count
    utl::info FLW 988 [format "output buffer on %s at %.1f ps, driven by %s (%s) %.1f um away, %d other loads" \
      [$bterm getName] $slew [$inst getName] [[$inst getMaster] getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [expr {[llength [$net getITerms]] - 1}]]
  }
  utl::info FLW 989 "$count output buffers"
}

# Whether to repair
# Any edit below costs a second full detailed route (flow/eco_route.tcl), which cost the worst setup
# path 13.3, 14.6 and 20.8 ps in runs close-cnu2, clean-cnu2 and release-cnu2, and moves every slew.
# So the ECO edits only a block that comes within its triggers of failing sign-off (ECO_*_TRIGGER in
# flow/backend.mk), and then repairs it to the ECO_* margins, which cover that route. A block inside
# the triggers keeps its wires, and the route session only puts the fill back.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set trigger_slew [expr {320.0 * (100 - $::env(ECO_SLEW_TRIGGER)) / 100.0}]
set trigger_slews [slew_pins $trigger_slew]
set cap_violations [sta::max_capacitance_violation_count]
utl::info FLW 913 [format "setup %.2f ps (trigger %s), hold %.2f ps (trigger %s), %d pins above %.1f ps, %d capacitance violations" \
  $worst_setup $::env(ECO_SETUP_TRIGGER) $worst_hold $::env(ECO_HOLD_TRIGGER) [llength $trigger_slews] $trigger_slew \
  $cap_violations]
set repair [expr {$worst_setup < $::env(ECO_SETUP_TRIGGER) || $worst_hold < $::env(ECO_HOLD_TRIGGER) \
  || [llength $trigger_slews] > 0 || $cap_violations > 0}]

# Threshold-voltage swaps in place first (flow/eco_vt.tcl): slew, then setup, then hold. They move no
# wire, so they aim at the triggers' side of sign-off rather than at the margins that cover a second
# route: hold at ECO_HOLD_MARGIN, setup at its trigger, and each keeps the other checks inside their
# triggers.
source [file join [file dirname [info script]] eco_vt.tcl]
set vt_swaps {}
if {$repair && $cap_violations == 0} {
  # Outside global route's incremental mode: its end takes the wires of every net on a cell whose master
  # changed (on run release11-cnu2's block, the five nets of the one swapped flop lost theirs, and the
  # route session then routed the whole block again). swapMaster alone keeps them.
  global_route -end_incremental
  if {[llength $trigger_slews] > 0} {
    lappend vt_swaps {*}[vt_mend_slew [lmap entry $trigger_slews {lindex $entry 0}] $::env(ECO_HOLD_TRIGGER) \
      $trigger_slew]
  }
  if {[vt_worst max] < $::env(ECO_SETUP_TRIGGER)} {
    lappend vt_swaps {*}[vt_mend max $::env(ECO_SETUP_TRIGGER) $::env(ECO_HOLD_TRIGGER) $trigger_slew 50]
  }
  if {[vt_worst min] < $::env(ECO_HOLD_MARGIN)} {
    lappend vt_swaps {*}[vt_mend min $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_TRIGGER) $trigger_slew 50]
  }
  # A swapped cell keeps its place and pins, so its nets keep their wires.
  foreach swap $vt_swaps {
    set inst [lindex $swap 0]
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set worst_setup [vt_worst max]
  set worst_hold [vt_worst min]
  set trigger_slews [slew_pins $trigger_slew]
  set cap_violations [sta::max_capacitance_violation_count]
  utl::info FLW 929 [format "after %d swaps: setup %.2f ps, hold %.2f ps, %d pins above %.1f ps, %d capacitance violations" \
    [llength $vt_swaps] $worst_setup $worst_hold [llength $trigger_slews] $trigger_slew $cap_violations]
  set repair [expr {$worst_setup < $::env(ECO_SETUP_TRIGGER) || $worst_hold < $::env(ECO_HOLD_TRIGGER) \
    || [llength $trigger_slews] > 0 || $cap_violations > 0}]
  set stream [open $report a]
  foreach swap $vt_swaps {
    lassign $swap inst old_master new_master
    puts $stream "swap [$inst getName] $old_master $new_master"
  }
  puts $stream [format "after %d swaps: setup %.2f ps, hold %.2f ps, %d pins above %.1f ps" [llength $vt_swaps] \
    $worst_setup $worst_hold [llength $trigger_slews] $trigger_slew]
  close $stream
  global_route -start_incremental
}
if {$repair} {
  utl::info FLW 990 "the block is within the ECO's triggers of failing sign-off: repair to the ECO's margins"
} else {
  utl::info FLW 990 "the block meets the ECO's triggers: no slew, setup or hold repair"
}

set slew_limit [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set slews_before [slew_pins $slew_limit]
foreach entry $slews_before {
  lassign $entry name slew
  utl::info FLW 996 [format "slew %.1f ps at %s, driven by %s" $slew $name [pin_driver $name]]
}
if {$repair} {
  output_buffers $block $dbu $slews_before
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

  # A driver whose pins repair_design left above the margin (in run close-cnu2 a BUFx3 on a long net
  # that it did not buffer) goes one drive strength up in its own family and threshold voltage, twice
  # at most; the legalization below makes room, and its nets are routed again.
  # A family that the flow placed although synthesis may not use it (the scan flops) may grow in the ECO.
  proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  proc stronger_master {master} {
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem drive suffix vt]} {
      return ""
    }
    set family_placed [dont_use [$master getName]]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$candidate getName] -> c_stem c_drive c_suffix c_vt] \
          && $c_stem eq $stem && $c_vt eq $vt && $c_drive > $drive && ($family_placed || ![dont_use [$candidate getName]]) \
          && ($best eq "" || $c_drive < $best_drive)} {
          set best $candidate
          set best_drive $c_drive
        }
      }
    }
    return $best
  }
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [dict create]
    foreach entry [slew_pins $slew_limit] {
      lassign $entry name slew
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {![dict exists $drivers [$inst getName]]} {
          dict set drivers [$inst getName] [list $inst $name $slew]
        }
      }
    }
    dict for {inst_name entry} $drivers {
      lassign $entry inst name slew
      set master [$inst getMaster]
      set stronger [stronger_master $master]
      if {$stronger eq "" || [$master isBlock]} {
        utl::warn FLW 968 [format "%s (%s) drives %s at %.1f ps and has no stronger cell" $inst_name [$master getName] $name $slew]
        continue
      }
      $inst swapMaster $stronger
      utl::info FLW 999 [format "%s: %s to %s for %s at %.1f ps" $inst_name [$master getName] [$stronger getName] $name $slew]
    }
  }
  # A net that is still above the margin behind the strongest buffer or inverter of its family is long:
  # in run clean-cnu2 a BUFx24 drove place22527/A at 354 ps. Its loads above the margin go behind a
  # buffer halfway between the driver and the middle of those loads, once: the timer keeps the old
  # net's extracted parasitics after the split, so a second look at the driver's net would mislead.
  # (A weak logic driver with a buffer already on its output is left to the named list below.)
  set split_buffer [lindex [get_lib_cells */$::env(ECO_SPLIT_BUFFER)] 0]
  set splits 0
  for {set round 1} {$round <= 1} {incr round} {
    set nets [dict create]
    foreach entry [slew_pins $slew_limit] {
      lassign $entry name slew
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        continue
      }
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {[stronger_master [$inst getMaster]] ne "" || $lib_cell eq "" \
        || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        continue
      }
      dict lappend nets [get_full_name $net] [list $pin $name $slew $inst]
    }
    dict for {net_name loads} $nets {
      set sum_x 0
      set sum_y 0
      set pins {}
      set names {}
      foreach load $loads {
        lassign $load pin name slew inst
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        lappend pins $pin
        lappend names [format "%s (%.1f ps)" $name $slew]
      }
      lassign [$inst getLocation] driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
      set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
      incr splits
      insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name eco_split_$splits -net_name eco_split_net_$splits
      utl::info FLW 969 [format "eco_split_%d at (%.1f, %.1f) um on %s, driven by %s, for %s" $splits $x $y \
        $net_name [$inst getName] [join $names {, }]]
    }
  }
  foreach entry [slew_pins $slew_limit] {
    lassign $entry name slew
    utl::warn FLW 997 [format "slew %.1f ps at %s after the repair, driven by %s" $slew $name [pin_driver $name]]
  }

  # Setup and hold repair
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

  # repair_timing can stop with a few hold endpoints left (RSZ-0064), so each one left gets delay cells
  # in front of it, one at a time, up to three.
  set delay_cell [lindex [get_lib_cells */$::env(HOLD_BUF_CELL)] 0]
  set margin $::env(ECO_HOLD_MARGIN)
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "" && $iterm ne "NULL"} {
        dict set endpoints [get_full_name $pin] [list $pin $iterm]
      }
    }
    if {[dict size $endpoints] == 0} {
      break
    }
    dict for {name endpoint} $endpoints {
      lassign $endpoint pin iterm
      lassign [$iterm getAvgXY] ok x y
      incr added
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    }
  }
  utl::info FLW 950 "$added delay cells placed by hand after hold repair"
}

# Legalize the new, resized and moved cells only (a moved clock leaf is off the site grid until then)
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins moved, changed or are new
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_clock_nets {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "[dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed route runs in a session of its own (flow/eco_route.tcl). Here, with the parasitics and
# the timing graph loaded beside the routed block, the router grew past 41 GB at four threads and
# the machine stopped it.
write_db $::env(RESULTS_DIR)/6_eco_repaired.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# For the route session (flow/eco_route.tcl): the cells swapped in place, and the nets left without wires.
# With none of the latter it builds the block from the routed database that this session read, since
# this session's extraction dropped the router's patches from the wires it wrote.
set stream [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach swap $vt_swaps {
  lassign $swap inst old_master new_master
  puts $stream "[$inst getName] $new_master"
}
close $stream
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
set stream [open $::env(RESULTS_DIR)/6_eco_open_nets.txt w]
puts $stream $open_nets
close $stream
utl::info FLW 939 "$open_nets nets without wires, [llength $vt_swaps] cells swapped in place"

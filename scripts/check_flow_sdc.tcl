# Clock uncertainty that the flow constraints give the macro pins and the flops
#
# The flow places, builds the tree and routes against constraints/nbldpc_flow.sdc, which adds hold
# uncertainty at the 20 macro clock pins. A pin's uncertainty replaces its clock's, so the pins must
# carry the clock's setup uncertainty as well, or every setup check at a macro reads none. This check
# reads CHECK_SDC (the flow constraints unless given) on CHECK_ODB with the slow and fast libraries,
# reports a setup and a hold check at two data pins of each of the 18 macros and at a flop's D pin,
# and fails unless each macro check sees the flop's setup uncertainty and at least its hold
# uncertainty. The flop check carries the clock's own values, which the line for it gives.
#
# It then sources CHECK_ECO_TCL (flow/signoff_uncertainty.tcl unless given), the settings with which
# the ECO and the studies of the routed block go back to sign-off's uncertainty, and fails unless
# every macro check then sees exactly the flop's setup and hold uncertainty.
# Run by 'make sdc-check'. 'make sdc-check-selftest' runs it on the release-1.0 flow constraints
# (tests/cases/nbldpc_flow_release_1_0.sdc) and 'make sdc-check-eco-selftest' with the pins' hold
# entry unset (tests/cases/signoff_uncertainty_unset.tcl); both must fail.

proc fail {message} {
  puts "flow_sdc: FAIL $message"
  exit 1
}
foreach name {CHECK_ODB CHECK_SDC CHECK_ECO_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_ODB CHECK_SDC CHECK_ECO_TCL} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) cannot be read"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

# The uncertainty line of the one path that report_checks gives to a pin, or "" if it gives none
proc uncertainty {pin delay} {
  set file_name [file join $::env(CHECK_DIR) uncertainty.rpt]
  report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 2 > $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  if {[string match "*No paths found*" $text]} {
    return ""
  }
  set values [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty\s*$} $text]
  if {[llength $values] == 0} {
    # A path without the line has no uncertainty at all.
    if {![regexp -line {slack \((MET|VIOLATED)\)} $text]} {
      fail "no path and no 'No paths found' in the report for $pin ($delay):\n$text"
    }
    return 0.0
  }
  if {[llength $values] != 3} {
    fail "more than one uncertainty line for $pin ($delay):\n$text"
  }
  return [expr {abs([lindex $values 1])}]
}

# A flop's D pin in the clk domain, away from any macro
set flop_pin ""
foreach pin [lsort [lmap register_pin [all_registers -edge_triggered -data_pins -clock clk] {get_full_name $register_pin}]] {
  if {[string match */D $pin] && [uncertainty $pin max] ne ""} {
    set flop_pin $pin
    break
  }
}
if {$flop_pin eq ""} {
  fail "no flop D pin with a setup path in the clk domain"
}
set flop_setup [uncertainty $flop_pin max]
set flop_hold [uncertainty $flop_pin min]
if {$flop_hold eq ""} {
  fail "$flop_pin has no hold path"
}
puts [format "flow_sdc: flop %s setup %.2f ps hold %.2f ps (the clock's)" $flop_pin $flop_setup $flop_hold]
if {$flop_setup <= 0} {
  fail "the flop's setup check sees no uncertainty"
}

# The first data input of each macro with a setup and a hold path, and the first write input (the
# register files' write pins are on their own clock pin, wclk). With exact set, hold must equal the
# flop's; otherwise it may exceed it.
proc check_macros {label exact flop_setup flop_hold} {
  set macros 0
  set pins 0
  set failures 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set names [lsort [lmap input $inputs {get_full_name $input}]]
    foreach pattern {* */w*} {
      set checked ""
      foreach pin $names {
        if {[string match *clk $pin] || ![string match $pattern $pin]} {
          continue
        }
        set setup [uncertainty $pin max]
        set hold [uncertainty $pin min]
        if {$setup eq "" || $hold eq ""} {
          continue
        }
        set checked $pin
        break
      }
      if {$checked eq ""} {
        fail "$label: [$inst getName]: no data input matching $pattern with a setup and a hold path"
      }
      incr pins
      set verdict ok
      if {abs($setup - $flop_setup) > 0.005} {
        set verdict "setup differs from the clock's"
        incr failures
      } elseif {$exact && abs($hold - $flop_hold) > 0.005} {
        set verdict "hold differs from the clock's"
        incr failures
      } elseif {$hold < $flop_hold - 0.005} {
        set verdict "hold below the clock's"
        incr failures
      }
      puts [format "flow_sdc: %s: macro pin %s setup %.2f ps hold %.2f ps: %s" $label $checked $setup $hold $verdict]
    }
  }
  if {$macros != 18} {
    fail "$label: $macros macros found, 18 expected"
  }
  if {$failures > 0} {
    fail "$label: $failures of $pins macro pins see other uncertainty than the clock's"
  }
  return $pins
}

# Flow constraints as placement, the tree and global route see them
set pins [check_macros flow 0 $flop_setup $flop_hold]
puts "flow_sdc: flow: $pins pins of the 18 macros see the clock's setup uncertainty ($flop_setup ps) and at least its hold uncertainty"

# As the ECO and the studies see them, which must be sign-off's
source $::env(CHECK_ECO_TCL)
if {[uncertainty $flop_pin max] != $flop_setup || [uncertainty $flop_pin min] != $flop_hold} {
  fail "eco: the settings of $::env(CHECK_ECO_TCL) change the flop's uncertainty"
}
set pins [check_macros eco 1 $flop_setup $flop_hold]
puts "flow_sdc: PASS $pins pins of the 18 macros see the clock's setup uncertainty ($flop_setup ps) and at least its hold uncertainty with the flow constraints, and exactly the clock's ($flop_setup ps, $flop_hold ps) with the ECO's settings"

# Clock tree set-up, ahead of the tree builder
#
# The builder would give the 18 macros a tree of their own, clocked well before the flops beside them,
# so we take their clock pins off the net here, and post_cts.tcl hangs each one on the register tree
# next to the flops that drive it. The clock wires are modelled on M5, where the tree is routed, and
# not with the platform's much more resistive default.

set_wire_rc -clock -layer M5

# Macro clock pins
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_ports [lsort -unique [lmap pin [get_lib_pins -quiet -filter "is_clock" */[$master getName]/*] {get_name $pin}]]
  foreach port $clock_ports {
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $port [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 940 "no macro clock pin found"
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins leave the clock net while the tree is built"

# Macro rows: message banks along the north edge, channel banks along the south edge, output slots at
# the east end. Each row holds four facing pairs whose pin edges share one channel, and the orientations
# turn every read-data pin group (the low end of a fakeram's pin edge) toward the central band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master and instance name
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_message_bank_(\d+)[./]u_sram$} $name -> j]} {
    set message($j) $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_channel_bank_(\d+)[./]u_sram$} $name -> j]} {
    set channel($j) $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_output_slot_(\d+)[./]u_regfile$} $name -> j]} {
    set slot($j) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "macro $name ($master) has no place in the floorplan"
  }
}
if {[array size message] != 8 || [array size channel] != 8 || [array size slot] != 2} {
  utl::error FLW 902 "expected 8 message banks, 8 channel banks and 2 output slots, found\
    [array size message], [array size channel] and [array size slot]"
}

set bank_width [expr {[[$message(0) getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$message(0) getMaster] getHeight] / double($dbu)}]
set slot_width [expr {[[$slot(0) getMaster] getWidth] / double($dbu)}]
set slot_height [expr {[[$slot(0) getMaster] getHeight] / double($dbu)}]

# East end: reader logic between the last pair and the slots, and room for the bm_ pins beyond them
set pin_channel 24.0
set edge_gap 10.0
set east_reserve [expr {$pin_channel + $slot_width + $edge_gap}]

# Pairs stand back to back, one halo apart each, and the width left over goes to the west end, where
# the detector writer sits beside the det_ pins.
set halo [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pair_pitch [expr {$pair_width + $halo}]
set west_end [expr {$core_right - $east_reserve - $core_left - 4 * $pair_width - 3 * $halo}]
if {$west_end < 10.0} {
  utl::error FLW 903 "core too narrow for four macro pairs: [format %.1f $west_end] um left at the west end"
}
if {$core_top - $core_bottom < 2 * $bank_height + 20.0} {
  utl::error FLW 904 "core too low for two macro rows and a band"
}

# place_macro moves a macro so that its pins sit on M4 tracks, which can push it past the core edge by
# part of a track, so we step it back inside.
proc place_bank {inst x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set step [expr {[lindex [$tracks getGridPatternY 0] 2] / double([$block getDbUnitsPerMicron])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $step}]] -orientation $orientation
  } elseif {[[$inst getBBox] yMin] < [$core yMin]} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $step}]] -orientation $orientation
  }
}

# In each pair the left macro is mirrored so that its pins face the right one's.
for {set p 0} {$p < 4} {incr p} {
  set left [expr {$core_left + $west_end + $p * $pair_pitch}]
  set right [expr {$left + $bank_width + $pin_channel}]
  place_bank $message([expr {2 * $p}]) $left [expr {$core_top - $bank_height}] MY
  place_bank $message([expr {2 * $p + 1}]) $right [expr {$core_top - $bank_height}] R0
  place_bank $channel([expr {2 * $p}]) $left $core_bottom R180
  place_bank $channel([expr {2 * $p + 1}]) $right $core_bottom MX
}

# Output slots about the centre line, read-data ends together and pins toward the reader
set slot_x [expr {$core_right - $edge_gap - $slot_width}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_bank $slot(0) $slot_x [expr {$middle + 1.0}] R0
place_bank $slot(1) $slot_x [expr {$middle - 1.0 - $slot_height}] MX

set band [expr {$core_top - $core_bottom - 2 * $bank_height}]
utl::info FLW 905 [format "core %.1f x %.1f um, band %.1f um, west end %.1f um" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $band $west_end]

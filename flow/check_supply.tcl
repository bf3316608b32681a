# Stop the flow on a supply pin off its net, or on grid pieces cut off from the supply pins

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::error FLW 910 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Standard cells are not placed yet, so we judge the grid and the macros only.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

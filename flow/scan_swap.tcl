# Swap every plain flop for the scan flop of the same drive and Vt, enables on scan_en
#
# OpenROAD's scan_replace does not work on asap7, so we rebuild each flop by hand. SDFHx* has the
# DFFHQNx* pins plus SE and SI, and only QN, like the flop it replaces. Until the chains are stitched
# after global placement, each SI sits on its own flop's QN, which adds no wire that could pull
# placement.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no scan_en net to tie the scan enables to"
}

# Synchronizer stages keep their plain flops, so that no chain runs through a crossing.
set synchronizer_pattern {^u_control\..*\mu_\w*sync\.(first|second|q)\M}

set swapped 0
set kept {}
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $synchronizer_pattern $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan flop SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }

  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "${name}_qn"]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # The scan flop takes the plain flop's name, so the old one steps aside first.
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  [$scan findITerm D] connect $d
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $qn
  [$scan findITerm SI] connect $qn
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation $x $y
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }

  incr swapped
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
}

if {$swapped == 0} {
  utl::error FLW 922 "no DFFHQN flop to swap"
}
if {[llength $kept] == 0} {
  utl::error FLW 923 "no synchronizer flop matches $synchronizer_pattern"
}

set um2 [expr {double($dbu) * $dbu}]
utl::report [format "scan swap: %d flops to SDFH, %.1f um2 more cell area (%.1f to %.1f um2)" \
  $swapped [expr {($area_after - $area_before) / $um2}] [expr {$area_before / $um2}] [expr {$area_after / $um2}]]
utl::report "scan swap: [llength $kept] synchronizer flops stay out of the chains"
foreach name [lsort $kept] {
  utl::report "  $name"
}

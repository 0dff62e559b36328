# Swap every flip-flop for its scan twin
#
# The kit names each twin by an s in front (sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1).
# The masters differ in pins, so dbInst swapMaster refuses them: each flop is
# rebuilt under its own name with the same nets, and SCE goes to scan_en. SCD
# stays open until the chains are stitched after global placement.

set swap_db [ord::get_db]
set swap_block [ord::get_db_block]
set scan_enable_net [[$swap_block findBTerm scan_en] getNet]

set twins [dict create]
foreach lib [$swap_db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sg13g2_)(df[a-z]*_[0-9])$} $name -> prefix rest]} {
      set twin [$swap_db findMaster ${prefix}s$rest]
      if {$twin ne "NULL"} {
        dict set twins $name $twin
      }
    }
  }
}

set swapped 0
set area_before 0.0
set area_after 0.0
foreach inst [$swap_block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set twin [dict get $twins [$master getName]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $swap_block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }

  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
  incr swapped
}

set dbu [$swap_block getDbUnitsPerMicron]
puts [format "scan swap: %d flops, %.0f um2 -> %.0f um2 (+%.0f um2)" $swapped \
  [expr {$area_before / $dbu / $dbu}] [expr {$area_after / $dbu / $dbu}] \
  [expr {($area_after - $area_before) / $dbu / $dbu}]]

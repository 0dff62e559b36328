# Placement of rngcorr: global placement, scan chains, repair, detailed placement, reports

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $out_dir/1_floorplan.odb
read_sdc $::env(SDC)
set_kit_parasitics
source $flow_dir/layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0

# Macros and regions
set acc_banks {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_* { lappend acc_banks $inst }
    RM_IHPSG13_1P_256x64_* { set code_bank $inst }
    RM_IHPSG13_2P_256x32_* { set sample_buffer $inst }
  }
}
proc lane_of_bank {name} {
  return [lindex [regexp -all -inline {\d+} $name] 0]
}
proc box_um {box} {
  set scale [expr {1.0 / $::dbu}]
  return [list [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
    [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set bank_x [lindex [lsort -real [lmap bank $acc_banks {lindex [box_um [$bank getBBox]] 0}]] 0]
lassign [box_um [$code_bank getBBox]] code_x0 code_y0 code_x1 code_y1
lassign [box_um [$sample_buffer getBBox]] sample_x0 sample_y0 sample_x1 sample_y1

# Channels: the gaps between the banks of a pair, whose pins face each other
set channels {}
foreach bank $acc_banks {
  if {[$bank getOrient] ne "R0"} {
    continue
  }
  lassign [box_um [$bank getBBox]] x0 y0 x1 y1
  foreach other $acc_banks {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {[$other getOrient] eq "MX" && $oy1 < $y0 && $y0 - $oy1 < 80} {
      lappend channels [list $bank $other [list $x0 $oy1 $x1 $y0]]
    }
  }
}

set strip_x1 [expr {$bank_x - $halo}]
set strip_x0 [expr {$strip_x1 - 100.0}]
set regions [list \
  "west logic" [list $core_x0 $core_y0 [expr {$code_x1 + $halo}] [expr {$code_y0 - $halo}]] \
  "sample and code logic" [list $core_x0 [expr {$code_y1 + $halo}] [expr {$sample_x1 + $halo}] [expr {$sample_y0 - $halo}]] \
  "array" [list [expr {$code_x1 + $halo}] $core_y0 $strip_x0 $core_y1] \
  "dump strip" [list $strip_x0 $core_y0 $strip_x1 $core_y1]]
set index 0
foreach channel $channels {
  lappend regions "channel $index" [lindex $channel 2]
  incr index
}

# Synthesis buffers go first, since they were chosen without places
remove_buffers

# Flops at the macro outputs
# A flop that takes a macro output goes into rows beside the macro's pin edge,
# in the order of the pins, and stays there, since the read access leaves
# little of the cycle: into its pair's channel for an accumulator bank, and
# under the macro for the code bank and the sample buffer. The flops that drive
# macro inputs stay with the placer: their logic is deep (the 32-bit sum of the
# read-modify-write), and fixed in the channel they put its last wires inside
# the cycle (-1.55 ns against +0.12 ns at placement). The channels keep room for
# the inputs' hold cells.
proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}
proc macros_on {flop} {
  set macros {}
  foreach pin {D Q} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend macros [$load getInst]
      }
    }
  }
  return [lsort -unique $macros]
}

# Rows {y x0 x1 orientation} inside a box, nearest the given edge first
proc rows_in {box edge} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach row [$::block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$ry0 >= $y0 - 1e-6 && $ry1 <= $y1 + 1e-6 && $rx1 > $x0 && $rx0 < $x1} {
      lappend found [list $ry0 [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}] [$row getOrient]]
    }
  }
  set found [lsort -real -index 0 $found]
  return [expr {$edge eq "top" ? [lreverse $found] : $found}]
}

# Deals a macro's output flops over just enough rows, in pin order, packed from
# the left at the pins and then pushed back from the right end of each row
proc fix_output_flops {macro rows} {
  set site_width 0.48
  set pin_flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set pin [[$other getMTerm] getName]
      if {$inst ne $macro && [is_flop $inst] && $pin eq "D" && [llength [macros_on $inst]] == 1
          && ![dict exists $pin_flops $inst]} {
        dict set pin_flops $inst [expr {$pin_x / $::dbu}]
      }
    }
  }
  set total 0.0
  set ordered {}
  dict for {flop pin_x} $pin_flops {
    set total [expr {$total + double([[$flop getMaster] getWidth]) / $::dbu}]
    lappend ordered [list $pin_x $flop]
  }
  set row_width [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
  set used [expr {max(1, int(ceil($total / (0.8 * $row_width))))}]
  if {$used > [llength $rows] / 2} {
    error "place: no room beside [$macro getName] for its [llength $pin_flops] output flops"
  }
  set row_flops [lrepeat $used {}]
  set count 0
  foreach item [lsort -real -index 0 $ordered] {
    set row_index [expr {$count % $used}]
    lset row_flops $row_index [concat [lindex $row_flops $row_index] [list $item]]
    incr count
  }

  set moved 0
  for {set row_index 0} {$row_index < $used} {incr row_index} {
    lassign [lindex $rows $row_index] row_y row_x0 row_x1 row_orient
    set places {}
    set next_x $row_x0
    foreach item [lindex $row_flops $row_index] {
      lassign $item pin_x flop
      set width [expr {double([[$flop getMaster] getWidth]) / $::dbu}]
      set x [expr {ceil(max($next_x, $pin_x - $width / 2) / $site_width - 1e-6) * $site_width}]
      lappend places [list $flop $x $width]
      set next_x [expr {$x + $width}]
    }
    set limit $row_x1
    for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
      lassign [lindex $places $i] flop x width
      set x [expr {min($x, floor(($limit - $width) / $site_width + 1e-6) * $site_width)}]
      if {$x < $row_x0} {
        error "place: the rows beside [$macro getName] are full"
      }
      lset places $i 1 $x
      set limit $x
    }
    foreach place $places {
      lassign $place flop x
      $flop setOrient $row_orient
      $flop setLocation [expr {round($x * $::dbu)}] [expr {round($row_y * $::dbu)}]
      $flop setPlacementStatus FIRM
      incr moved
    }
  }
  return $moved
}

set moved 0
foreach channel $channels {
  lassign $channel upper lower box
  incr moved [fix_output_flops $upper [rows_in $box top]]
  incr moved [fix_output_flops $lower [rows_in $box bottom]]
}
puts "flops fixed in the bank channels: $moved"
set gap_box [list $sample_x0 $code_y1 $sample_x1 $sample_y0]
set moved [fix_output_flops $sample_buffer [rows_in $gap_box top]]
set under_code [list $code_x0 [expr {$code_y0 - 40.0}] $code_x1 $code_y0]
incr moved [fix_output_flops $code_bank [rows_in $under_code top]]
puts "flops fixed under the sample buffer and the code bank: $moved"

# Lane bands and peak-search pairs
# Band p holds lanes 2p and 2p + 1 beside bank pair p, so that a lane gate's
# leaf tree stays in its band and the dump chains run straight east into their
# banks. The first stage of the peak search, which compares the words of bank
# pair p, goes to a box beside that pair's channel, so that the read data of
# each pair meets at its own pair. Left to the placer, the stages of the four
# southern banks sat together beside bank 4, and their 128 read-data wires
# overflowed global routing there.
# Each band and box is a region for both placement passes. Its group takes the
# seed flops and every cell or flop whose loads all lie in that group (the
# adders, the band registers and the capture copies, the comparators). The
# regions fence their boxes, so they are removed after the second pass, which
# leaves the tree and the repairs free to put cells anywhere. The bands stop
# 220 um short of the dump strip, which gets that room for the read-modify-write
# and the peak search. Squeezed into its 100 um, the strip's logic spilled into
# the gap of the result pins, and global routing overflowed there. With 140 um
# the dump logic of banks 2 to 5 still ran west along the gap to the array's
# west edge, and its sums and magnitudes filled the gap's horizontal tracks.
# The peak boxes, a quarter full at 130 um wide, take half that width, so that
# the dump logic beside them keeps to its own pair.
proc seed_group {name} {
  if {[regexp {^g_slice\\?\[\d+\\?\]\.u_slice\.g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return [expr {$lane / 2}]
  }
  if {[regexp {^u_peak_search\.stage1_value\\?\[(\d+)\\?\]} $name -> bit]} {
    return [expr {4 + $bit / 32}]
  }
  if {[regexp {^u_peak_search\.stage1_lane\\?\[(\d+)\\?\]} $name -> pair]} {
    return [expr {4 + $pair}]
  }
  return ""
}
proc lane_band {name} {
  set group [seed_group $name]
  return [expr {$group ne "" && $group < 4 ? $group : ""}]
}
set array_x0 [expr {$code_x1 + $halo}]
set strip_room 220.0
set group_names {band0 band1 band2 band3 peak0 peak1 peak2 peak3}
set group_boxes [lrepeat 8 {}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y0 1e9
  set y1 -1e9
  foreach bank $acc_banks {
    if {[lane_of_bank [$bank getName]] / 2 == $pair} {
      lassign [box_um [$bank getBBox]] bx0 by0 bx1 by1
      set y0 [expr {min($y0, $by0)}]
      set y1 [expr {max($y1, $by1)}]
    }
  }
  lset group_boxes $pair [list $array_x0 $y0 [expr {$strip_x0 - $strip_room}] $y1]
}
foreach channel $channels {
  lassign $channel upper lower box
  set pair [expr {[lane_of_bank [$upper getName]] / 2}]
  set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  lset group_boxes [expr {4 + $pair}] \
    [list [expr {$strip_x0 - 70.0}] [expr {$middle - 50.0}] [expr {$strip_x0 - 5.0}] [expr {$middle + 50.0}]]
}

set group_of [dict create]
set pending {}
foreach inst [$block getInsts] {
  set group [seed_group [$inst getName]]
  if {$group ne ""} {
    dict set group_of $inst $group
    lappend pending $inst
  }
}
set seeds [dict size $group_of]
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set candidate [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $group_of $candidate]
            || [[$candidate getMaster] isBlock] || [$candidate isFixed]} {
          continue
        }
        set groups {}
        foreach output [$candidate getITerms] {
          set out_net [$output getNet]
          if {![$output isOutputSignal] || $out_net eq "NULL"} {
            continue
          }
          if {[llength [$out_net getBTerms]]} {
            lappend groups none
          }
          foreach load [$out_net getITerms] {
            if {[$load isInputSignal]} {
              set load_inst [$load getInst]
              lappend groups [expr {[dict exists $group_of $load_inst] ? [dict get $group_of $load_inst] : "none"}]
            }
          }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "none"} {
          dict set group_of $candidate $groups
          lappend next $candidate
        }
      }
    }
  }
  set pending $next
}

set placement_groups {}
set group_area [lrepeat 8 0.0]
foreach name $group_names box $group_boxes {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  lappend placement_groups [odb::dbGroup_create $region $name]
}
dict for {inst group} $group_of {
  [lindex $placement_groups $group] addInst $inst
  set master [$inst getMaster]
  lset group_area $group [expr {[lindex $group_area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach name $group_names box $group_boxes group $placement_groups area $group_area {
  lassign $box x0 y0 x1 y1
  puts [format "%s: %.1f-%.1f x %.1f-%.1f um, %d cells, %.0f um2, %.1f%% of the box" $name $x0 $x1 $y0 $y1 \
    [llength [$group getInsts]] $area [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
puts "seed flops $seeds, cells in groups [dict size $group_of]"

# Global placement
# A first pass places the cells with the pins loose on their edges, and the scan chains
# are stitched on it, before timing-driven placement can put buffers on the tie
# nets that mark the scan outputs. The pins are then placed against the cells,
# and the timing-driven pass goes on from the first one's places, which keeps
# the order of the chains. Started afresh, it moved flops that the chains had
# taken as neighbours to opposite sides of the code bank, and their scan wires
# overflowed the margin beside it.
global_placement -skip_io -density 0.60
source $flow_dir/scan_chains.tcl

# Reset synchronizers
# A first stage drives its second stage directly, so that the whole cycle is
# left for settling. Once the chains are stitched the nets are kept from every
# repair, which would otherwise buffer them to split off a scan input
# (route18).
foreach net [synchronizer_nets] {
  $net setDoNotTouch 1
}

# The netlist edits above leave the timer with stale exceptions, so the
# constraints are read again before timing-driven placement and the reports.
read_sdc $::env(SDC)
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84
global_placement -timing_driven -skip_initial_place -density 0.60

foreach group $placement_groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Reset trees
# Built on the places of timing-driven placement, whose own repair buffers on
# the reset networks they replace. The zones keep each leaf and branch net on
# one side of the dump strip's edges, so that only a few branch nets cross it.
source $flow_dir/reset_tree.tcl
set reset_zones [list "west logic" [dict get $regions "west logic"] \
  "sample and code logic" [dict get $regions "sample and code logic"]]
foreach band {0 1 2 3} box [lrange $group_boxes 0 3] {
  lassign $box x0 y0 x1 y1
  lappend reset_zones "band $band" $box "strip $band" [list $x1 $y0 $bank_x $y1]
}
foreach {name box} $regions {
  if {[string match "channel *" $name]} {
    lappend reset_zones $name $box
  }
}
build_reset_trees $reset_zones

# Port buffers
# Sign-off wants a buffer between every port and its logic. buffer_ports
# leaves out the inputs held by case analysis (scan_en, test_mode) and the
# resets rst_core_n and hresetn, so any input whose net still reaches other
# cells gets one by insert_buffer. Those are kept from later repairs, which
# take out buffers that gain no time.
estimate_parasitics -placement
buffer_ports
set data_inputs [lmap port [all_inputs -no_clocks] {get_name $port}]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] ni $data_inputs} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} {
    continue
  }
  set name [$port getName]
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
  puts "port buffer added on $name"
}

# Spare cells
# Set down once the cells and port buffers have their places and before any
# repair, so that the legalizer makes room for them with the rest.
source $flow_dir/spares.tcl
place_spares

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Scan enable and test mode
# Case analysis holds both in either mode, so timing repair sees no gain in
# the buffers that repair_design put on them and takes them out, which joined
# up to 12 scan-enable pins on one net in the tree stage. Their networks are
# kept from later repair as built here.
foreach port {scan_en test_mode} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
fix_spares
set reset_findings [report_reset_trees $report_dir/2_place_reset_trees.rpt]
if {[llength $reset_findings]} {
  error "reset trees: [join $reset_findings {; }] (2_place_reset_trees.rpt)"
}
set spare_findings [check_spares $report_dir/2_place_spares.rpt]
if {[llength $spare_findings]} {
  error "spares: [join $spare_findings {; }] (2_place_spares.rpt)"
}
source $flow_dir/fanout.tcl
check_fanout placement $report_dir/2_place_fanout.rpt unbuilt

write_db $out_dir/2_place.odb

# Density caps
# The floorplan's partial blockages steer the placement and the tree stage's
# legalization, so the database keeps them. A DEF blockage cannot be soft and
# partial at once, and OpenROAD refuses such a DEF, so the DEF is written
# without them.
remove_density_caps
write_def $out_dir/2_place.def
write_verilog $out_dir/2_place.v
write_sdc $out_dir/2_place.sdc

# Timing at the slow corner
read_sdc $::env(SDC)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $report_dir/2_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 3 \
  > $report_dir/2_place_setup_ends.rpt
report_tns -digits 3 > $report_dir/2_place_tns.rpt
report_wns -digits 3 >> $report_dir/2_place_tns.rpt
report_worst_slack -max -digits 3 >> $report_dir/2_place_tns.rpt
report_design_area >> $report_dir/2_place_tns.rpt

# Hold needed at the SRAM inputs, ideal clocks
set macro_inputs {}
foreach inst [list $sample_buffer $code_bank {*}$acc_banks] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend macro_inputs [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set hold_report [open $report_dir/2_place_sram_hold.rpt w]
foreach corner {slow fast} {
  set worst 1e9
  set timed 0
  set missing 0
  set need 0.0
  foreach pin $macro_inputs {
    set paths [find_timing_paths -path_delay min -to $pin -corner $corner]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr timed
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr missing
      set need [expr {$need - $slack}]
    }
  }
  puts $hold_report [format "%s: %d SRAM input pins timed, %d miss hold, worst %.3f ns, %.2f ns in all" \
    $corner $timed $missing $worst $need]
}
close $hold_report

# Utilization by region
proc region_report {regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list [format "%-24s %12s %12s %8s" region "cells um2" "rows um2" "util %"]]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      lassign [center $inst] cx cy
      set cx [expr {double($cx) / $dbu}]
      set cy [expr {double($cy) / $dbu}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    set rows 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      set w [expr {min($rx1, $x1) - max($rx0, $x0)}]
      set h [expr {min($ry1, $y1) - max($ry0, $y0)}]
      if {$w > 0 && $h > 0} {
        set rows [expr {$rows + $w * $h}]
      }
    }
    lappend lines [format "%-24s %12.0f %12.0f %8.1f" $name $cells $rows \
      [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
  }
  return [join $lines "\n"]
}
# Lane spread: the box of each lane's flops, and the 10% to 90% range in y
set lane_places [dict create]
foreach inst [$block getInsts] {
  set band [lane_band [$inst getName]]
  if {$band ne ""} {
    regexp {g_lane\\?\[(\d+)} [$inst getName] -> lane
    lassign [box_um [$inst getBBox]] x0 y0
    dict lappend lane_places $lane [list $x0 $y0]
  }
}
set lane_report [open $report_dir/2_place_lanes.rpt w]
puts $lane_report [format "%-5s %6s %16s %16s %16s" lane flops x y "y 10-90%"]
foreach lane [lsort -integer [dict keys $lane_places]] {
  set xs [lsort -real [lmap place [dict get $lane_places $lane] {lindex $place 0}]]
  set ys [lsort -real [lmap place [dict get $lane_places $lane] {lindex $place 1}]]
  set count [llength $ys]
  puts $lane_report [format "%-5s %6d %7.0f-%-8.0f %7.0f-%-8.0f %7.0f-%-8.0f" $lane $count \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] \
    [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {9 * $count / 10}]]]
}
close $lane_report

set utilization_report [open $report_dir/2_place_regions.rpt w]
puts $utilization_report [region_report $regions]
close $utilization_report

foreach file {2_place_tns.rpt 2_place_sram_hold.rpt 2_place_regions.rpt 2_place_lanes.rpt 2_place_spares.rpt} {
  puts [string trim [read [set channel [open $report_dir/$file]]]]
  close $channel
}

# Spare cells for metal-only fixes: groups at computed points in each region, and their check

source [file join [file dirname [file normalize [info script]]] reports.tcl]

# Group mix
# A late fix in this block would most likely be in the register map or the
# control: a flop with reset, a few gates and a mux to build a next-state or
# enable term, and a buffer to drive it across a region. Flops are tied off,
# kept out of the clock trees and the scan chains.
set spare_mix {
  flop1 sg13g2_dfrbp_1
  flop2 sg13g2_dfrbp_1
  nand1 sg13g2_nand2_1
  nand2 sg13g2_nand2_1
  nor1 sg13g2_nor2_1
  nor2 sg13g2_nor2_1
  mux sg13g2_mux2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  xor sg13g2_xor2_1
  xnor sg13g2_xnor2_1
  inv1 sg13g2_inv_2
  inv2 sg13g2_inv_2
  buf sg13g2_buf_4
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# Groups a region, and the largest distance from any standard cell to a group
# (Manhattan, um, cell centre to the centre of the group's cells). Groups are
# added at placement until every cell lies within the planning reach, which
# leaves room for the cells that repair and the trees add later.
set spare_groups {control 6 bus 2 sample 2 code 2 strip 2 band0 3 band1 3 band2 3 band3 3}
set spare_reach 300.0
set spare_planning_reach 250.0
set spare_prefix spare

# Room on the clock leaves
# A spare flop joins a leaf net of its region's clock, and the kit's default
# fanout limit of 8 binds the clock nets too. Release 1.2 found every hclk
# leaf near its groups full, so the routed layout must keep a leaf with two
# free loads within the reach of every group.
set spare_clock_fanout 8
set spare_clock_free 2

proc spare_domain {region} {
  switch $region {
    bus { return hclk }
    sample { return clk_smp }
    default { return clk_core }
  }
}

proc spare_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock of every flop
proc spare_flop_clocks {} {
  set block [ord::get_db_block]
  set clocks [dict create]
  dict for {clock regions} [clock_sinks] {
    dict for {region pins} $regions {
      foreach pin $pins {
        if {[regexp {^(.+)/CLK$} $pin -> name]} {
          dict set clocks [$block findInst $name] $clock
        }
      }
    }
  }
  return $clocks
}

# Region of a flop: the bus and sample regions by clock, the rest of clk_core
# by unit, and the array by band, the band being the bank pair nearest in y
proc spare_region {name clock y pair_ys} {
  if {$clock eq "hclk"} {
    return bus
  }
  if {$clock eq "clk_smp"} {
    return sample
  }
  if {[regexp {^g_slice} $name]} {
    set best 0
    for {set pair 1} {$pair < 4} {incr pair} {
      if {abs($y - [lindex $pair_ys $pair]) < abs($y - [lindex $pair_ys $best])} {
        set best $pair
      }
    }
    return band$best
  }
  if {[regexp {^u_(peak_search|range_out|acc_bank)} $name]} {
    return strip
  }
  if {[regexp {^u_code_} $name]} {
    return code
  }
  return control
}

# Flop places by region
proc spare_region_flops {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x32_* [[$inst getMaster] getName]]} {
      lappend pairs [lindex [spare_center $inst] 1]
    }
  }
  set pairs [lsort -real -decreasing $pairs]
  set pair_ys {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend pair_ys [expr {([lindex $pairs [expr {2 * $pair}]] + [lindex $pairs [expr {2 * $pair + 1}]]) / 2}]
  }
  set places [dict create]
  dict for {inst clock} [spare_flop_clocks] {
    set name [$inst getName]
    if {[string match "${::spare_prefix}_*" $name]} {
      continue
    }
    lassign [spare_center $inst] x y
    dict lappend places [spare_region $name $clock $y $pair_ys] [list $x $y]
  }
  return $places
}

# Gaps kept free of spares
# The gap between two stacked macros less than 100 um apart carries the wires
# of the macros' pins and of the logic packed beside them, and a group there
# tipped global routing over capacity under the sample buffer. The channels of
# the bank pairs are left open to spares, since they hold only the flops at
# the pins and their delay cells, and their far ends lie beyond the reach of
# any group outside them.
proc spare_gaps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [[$inst getMaster] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
    }
  }
  set gaps {}
  foreach lower $macros {
    lassign $lower lower_master x0 - x1 lower_top
    foreach upper $macros {
      lassign $upper upper_master ux0 upper_bottom ux1
      set height [expr {$upper_bottom - $lower_top}]
      if {$height <= 0 || $height >= 100 || $ux0 >= $x1 || $ux1 <= $x0} {
        continue
      }
      if {[string match RM_IHPSG13_1P_256x32_* $lower_master] && [string match RM_IHPSG13_1P_256x32_* $upper_master]} {
        continue
      }
      lappend gaps [list [expr {max($x0, $ux0)}] $lower_top [expr {min($x1, $ux1)}] $upper_bottom]
    }
  }
  return $gaps
}

proc spare_in_gap {place gaps} {
  lassign $place x y
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Group points of a region: k-means over its flops from a farthest-point
# start, each point then moved onto the flop nearest it outside the gaps, so
# that it never falls on a macro
proc spare_points {places count gaps} {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set middle [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  set centres [list [spare_nearest $places $middle]]
  while {[llength $centres] < $count} {
    set far ""
    foreach place $places {
      set distance [spare_distance $place [spare_nearest $centres $place]]
      if {$far eq "" || $distance > [lindex $far 0]} {
        set far [list $distance $place]
      }
    }
    lappend centres [lindex $far 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach place $places {
      set index [spare_nearest_index $centres $place]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $place 0]}] [expr {$y + [lindex $place 1]}] [incr n]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum x y n
      lappend moved [expr {$n ? [list [expr {$x / $n}] [expr {$y / $n}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set open {}
  foreach place $places {
    if {![spare_in_gap $place $gaps]} {
      lappend open $place
    }
  }
  return [lmap centre $centres {spare_nearest $open $centre}]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spare_nearest_index {points place} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach point $points {
    set distance [spare_distance $point $place]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc spare_nearest {points place} {
  return [lindex $points [spare_nearest_index $points $place]]
}

# Points added where a standard cell still lies beyond the planning reach,
# each at the farthest cell, or at the cell nearest it outside the gaps, and
# given to the region of the flop nearest it. Returns {region point} pairs.
proc spare_added_points {places points gaps} {
  set block [ord::get_db_block]
  set flops {}
  dict for {region list} $places {
    foreach place $list {
      lappend flops [concat $place $region]
    }
  }
  set cells {}
  set open_cells {}
  set reach {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master isFiller]} {
      continue
    }
    set place [spare_center $inst]
    lappend cells $place
    lappend reach [spare_distance $place [spare_nearest $points $place]]
    if {![spare_in_gap $place $gaps]} {
      lappend open_cells $place
    }
  }
  set added {}
  while {1} {
    set far 0
    set index 0
    foreach distance $reach {
      if {$distance > [lindex $reach $far]} {
        set far $index
      }
      incr index
    }
    if {[lindex $reach $far] <= $::spare_planning_reach} {
      break
    }
    set point [lindex $cells $far]
    if {[spare_in_gap $point $gaps]} {
      set point [spare_nearest $open_cells $point]
      if {[spare_distance $point [lindex $cells $far]] >= [lindex $reach $far]} {
        lset reach $far 0.0
        continue
      }
    }
    set flop [spare_nearest $flops $point]
    lappend added [lindex $flop 2] $point
    set index 0
    foreach place $cells distance $reach {
      lset reach $index [expr {min($distance, [spare_distance $place $point])}]
      incr index
    }
  }
  return $added
}

# Build
# Each group's cells are set down in two rows at its point and left to the
# legalizer. Every input gets a wire of its own to one of the group's tie
# cells, so that a metal change frees one input without touching another.
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set places [spare_region_flops]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set gaps [spare_gaps]
  set points {}
  foreach {region count} $::spare_groups {
    if {![dict exists $places $region] || [llength [dict get $places $region]] < $count} {
      error "spares: region $region has too few flops for $count groups"
    }
    foreach point [spare_points [dict get $places $region] $count $gaps] {
      lappend points $region $point
    }
  }
  set added [spare_added_points $places [lmap {region point} $points {set point}] $gaps]
  puts "spares: [expr {[llength $added] / 2}] groups added for reach ([join [lmap {region point} $added {set region}] {, }])"
  set created 0
  set dont_touch_cells {}
  set tie_nets {}
  set indexes [dict create]
  foreach {region point} [concat $points $added] {
    set index [expr {[dict exists $indexes $region] ? [dict get $indexes $region] : 0}]
    dict set indexes $region [expr {$index + 1}]
    set group ${::spare_prefix}_${region}_$index
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set inputs {}
    set offset 0
    set row 0
    foreach {role cell} $::spare_mix {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr created
      set offset [expr {$offset + [$master getWidth]}]
      if {$offset > 30 * $dbu} {
        set offset 0
        incr row
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {![string match flop* $role]} {
        lappend dont_touch_cells ${group}_$role
      }
    }
    set ties [expr {int(ceil(double([llength $inputs]) / $::spare_tie_fanout))}]
    set tie_master [$db findMaster $::spare_tie_cell]
    for {set tie 1} {$tie <= $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master ${group}_tie$tie]
      $inst setLocation [expr {$x + ($tie - 1) * [$tie_master getWidth]}] [expr {$y - $row_height}]
      $inst setPlacementStatus PLACED
      incr created
      set net [odb::dbNet_create $block ${group}_tie${tie}_low]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets [$net getName]
      lappend dont_touch_cells ${group}_tie$tie
    }
    set position 0
    foreach iterm $inputs {
      set tie [expr {$position / $::spare_tie_fanout + 1}]
      $iterm connect [$block findNet ${group}_tie${tie}_low]
      incr position
    }
  }
  global_connect
  set_dont_touch [get_cells $dont_touch_cells]
  set_dont_touch [get_nets $tie_nets]
  puts "spares: $created cells in [expr {([llength $points] + [llength $added]) / 2}] groups"
}

# Once legalized, the spares stay where they are
proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}_*" [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Check
# Counts complete groups a region and measures the largest distance from a
# standard cell to a group. A group is complete when it holds the whole mix,
# fixed, each input tied through a tie cell of its own group, every
# combinational spare kept from repair, and the flops' clock pins tied.
# Returns the findings; the report goes to the file.
proc check_spares {file} {
  set block [ord::get_db_block]
  set findings {}
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}_(\[a-z0-9\]+)_(\\d+)_(\[a-z0-9\]+)\$" [$inst getName] -> region index role]} {
      dict set groups ${region}_$index $role $inst
    }
  }
  set mix [dict create {*}$::spare_mix]
  set counts [dict create]
  set centres {}
  dict for {group cells} $groups {
    regexp {^(.*)_\d+$} $group -> region
    set problems {}
    dict for {role cell} $mix {
      if {![dict exists $cells $role]} {
        lappend problems "no $role"
        continue
      }
      set inst [dict get $cells $role]
      if {[[$inst getMaster] getName] ne $cell} {
        lappend problems "$role is [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$role is not fixed"
      }
      if {![string match flop* $role] && ![$inst isDoNotTouch]} {
        lappend problems "$role is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
          lappend problems "$role/$pin is open"
          continue
        }
        set drivers {}
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend drivers [[$driver getInst] getName]
          }
        }
        if {[llength $drivers] != 1 || ![regexp "^${::spare_prefix}_${group}_tie\\d+\$" [lindex $drivers 0]]} {
          lappend problems "$role/$pin is not tied in its group ($drivers)"
        }
      }
    }
    if {[llength $problems]} {
      lappend findings "group $group: [join $problems {, }]"
      continue
    }
    dict incr counts $region
    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $cells {
      lassign [spare_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}] $group]
  }

  set channel [open $file w]
  puts $channel [format "%-10s %8s %8s %6s" region planned complete state]
  foreach {region planned} $::spare_groups {
    set complete [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
    set state [expr {$complete >= $planned ? "ok" : "MISS"}]
    puts $channel [format "%-10s %8d %8d %6s" $region $planned $complete $state]
    if {$complete < $planned} {
      lappend findings "region $region has $complete complete groups of $planned"
    }
  }

  # Reach
  set far {0.0 "" ""}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match "${::spare_prefix}_*" [$inst getName]]} {
      continue
    }
    if {![$master isCore]} {
      continue
    }
    incr cells
    set place [spare_center $inst]
    set best ""
    foreach centre $centres {
      set distance [spare_distance $place $centre]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $centre 2]]
      }
    }
    if {$best eq ""} {
      break
    }
    if {[lindex $best 0] > [lindex $far 0]} {
      set far [list [lindex $best 0] [$inst getName] [lindex $best 1]]
    }
  }
  if {![llength $centres] || $cells == 0} {
    lappend findings "no complete group or no standard cell to measure"
  } elseif {[lindex $far 0] > $::spare_reach} {
    lappend findings [format "%s lies %.1f um from the nearest group %s, over %.0f um" \
      [lindex $far 1] [lindex $far 0] [lindex $far 2] $::spare_reach]
  }
  puts $channel ""
  puts $channel [format "spare cells: %d groups of %d cells and their ties" [llength $centres] [dict size $mix]]
  puts $channel [format "largest distance from a standard cell to a group: %.1f um (%s to %s), limit %.0f um, %d cells measured" \
    [lindex $far 0] [lindex $far 1] [lindex $far 2] $::spare_reach $cells]
  foreach finding $findings {
    puts $channel "FAIL $finding"
  }
  close $channel
  return $findings
}

# Clock leaves
# For every group, the leaf net of its region's clock with the most free
# loads within the reach, measured from the centre of the group's cells to
# the nearest cell on the net, where a new load would be joined. A leaf net
# drives a register or macro clock pin. The check needs the clock trees,
# since before them the leaves are the gates' and pins' own nets. Returns
# the findings and appends its table to the file.
# Leaf nets of each clock: {clock {net {loads cell_centres}}}
proc spare_clock_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {clock regions} [clock_sinks] {
    dict for {region pins} $regions {
      foreach pin $pins {
        regexp {^(.+)/([^/]+)$} $pin -> name terminal
        set net [[[$block findInst $name] findITerm $terminal] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $leaves $clock [$net getName]]} {
          continue
        }
        set loads 0
        set cells {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
          lappend cells [spare_center [$iterm getInst]]
        }
        dict set leaves $clock [$net getName] [list $loads $cells]
      }
    }
  }
  return $leaves
}

# Centre of each group's cells: {group {x y}}
proc spare_group_centres {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${::spare_prefix}_(\[a-z0-9\]+)_(\\d+)_\[a-z0-9\]+\$" [$inst getName] -> region index]} {
      dict lappend groups ${region}_$index [spare_center $inst]
    }
  }
  set centres [dict create]
  dict for {group places} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    dict set centres $group [list $x $y]
  }
  return $centres
}

# Leaf nets of the group's clock within reach, as {net loads free distance},
# the one with most room first
proc spare_leaves_in_reach {leaves group centre} {
  regexp {^(.*)_\d+$} $group -> region
  set clock [spare_domain $region]
  set found {}
  if {[dict exists $leaves $clock]} {
    dict for {net leaf} [dict get $leaves $clock] {
      lassign $leaf loads cells
      set distance [spare_distance $centre [spare_nearest $cells $centre]]
      if {$distance <= $::spare_reach} {
        lappend found [list $net $loads [expr {$::spare_clock_fanout - $loads}] $distance]
      }
    }
  }
  return [lsort -command spare_leaf_order $found]
}

proc spare_leaf_order {a b} {
  if {[lindex $a 2] != [lindex $b 2]} {
    return [expr {[lindex $b 2] - [lindex $a 2]}]
  }
  return [expr {[lindex $a 3] < [lindex $b 3] ? -1 : ([lindex $a 3] > [lindex $b 3] ? 1 : 0)}]
}

# Room on the leaves, made after the tree is built
# Where no leaf within reach of a group has two loads free, the nearest leaf
# that its parent net can feed once more is split in two: a second buffer of
# the same cell on the same parent net takes the half of the sinks nearest the
# group. Both halves sit at the same depth as before, so the skew barely moves.
proc spare_clock_room {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split {}
  set leaves [spare_clock_leaves]
  dict for {group centre} [spare_group_centres] {
    set reach [spare_leaves_in_reach $leaves $group $centre]
    if {[llength $reach] && [lindex $reach 0 2] >= $::spare_clock_free} {
      continue
    }
    foreach candidate [lsort -real -index 3 $reach] {
      set net [$block findNet [lindex $candidate 0]]
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
      }
      set parent [$input getNet]
      if {[llength [$parent getITerms]] > $::spare_clock_fanout} {
        continue
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [list [spare_distance $centre [spare_center [$iterm getInst]]] $iterm]
        }
      }
      set moved [lmap item [lrange [lsort -real -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]] {lindex $item 1}]
      set name [$driver getName]_split
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set half [odb::dbNet_create $block [$net getName]_split]
      $half setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $half
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $moved {
        lassign [spare_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $half
      }
      $buffer setLocation [expr {round($sum_x / [llength $moved] * $dbu)}] [expr {round($sum_y / [llength $moved] * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend split [list $group [$net getName] [llength $moved]]
      set leaves [spare_clock_leaves]
      break
    }
  }
  return $split
}

proc check_spare_clocks {file} {
  set leaves [spare_clock_leaves]
  set groups [spare_group_centres]
  set findings {}
  if {![dict size $groups]} {
    lappend findings "no spare group to measure"
  }
  set channel [open $file a]
  puts $channel ""
  puts $channel [format "%-12s %-9s %-44s %6s %5s %9s %6s" group clock "leaf net" loads free "dist um" state]
  set worst ""
  dict for {group centre} $groups {
    regexp {^(.*)_\d+$} $group -> region
    set clock [spare_domain $region]
    set reach [spare_leaves_in_reach $leaves $group $centre]
    if {![llength $reach]} {
      puts $channel [format "%-12s %-9s %-44s %6s %5s %9s %6s" $group $clock none - - - MISS]
      lappend findings [format "group %s has no %s leaf within %.0f um" $group $clock $::spare_reach]
      continue
    }
    set best [lindex $reach 0]
    lassign $best net loads free distance
    set state [expr {$free >= $::spare_clock_free ? "ok" : "MISS"}]
    puts $channel [format "%-12s %-9s %-44s %6d %5d %9.1f %6s" $group $clock $net $loads $free $distance $state]
    if {$free < $::spare_clock_free} {
      lappend findings [format "group %s: the %s leaf with the most room within %.0f um, %s, has %d loads, %d free of %d needed" \
        $group $clock $::spare_reach $net $loads $free $::spare_clock_free]
    }
    if {$worst eq "" || $free < [lindex $worst 4]} {
      set worst [list $group $clock $net $loads $free $distance]
    }
  }
  if {$worst ne ""} {
    puts $channel [format "fewest free loads on a leaf within reach of a group: %d (%s, %s, %d loads), %d needed, fanout limit %d" \
      [lindex $worst 4] [lindex $worst 0] [lindex $worst 2] [lindex $worst 3] $::spare_clock_free $::spare_clock_fanout]
  }
  foreach finding $findings {
    puts $channel "FAIL $finding"
  }
  close $channel
  return $findings
}

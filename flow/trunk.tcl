# clk_core trunk: placed, wired and padded by script around the leaf trees

set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set pad_cell sg13g2_buf_2
set trunk_step 500.0
set trunk_short_run 100.0
set trunk_prefix clk_core_trunk
set tap_prefix clk_core_tap
set pad_prefix clk_core_pad
set trunk_regions [concat code replay result [lmap i {0 1 2 3} {string cat band $i}] \
  {*}[lmap kind {lane dump rmw} {lmap i {0 1 2 3 4 5 6 7} {string cat $kind $i}}]]
set regional_gates [concat code {*}[lmap kind {lane dump} {lmap i {0 1 2 3 4 5 6 7} {string cat $kind $i}}]]

# Gates
# A gate of the plan (u_gate_NAME at the top) is a tap of the trunk and names
# its region. Any other gate gates a register group, and hangs below the
# ungated tap nearest to it.
proc trunk_region {name} {
  if {[regexp {^u_gate_([a-z]+[0-9]*)\.u_cell$} $name -> region] && $region in $::trunk_regions} {
    return $region
  }
  return ""
}

proc group_gate_tap {name} {
  set name [regsub {\.u_cell$} $name ""]
  set name [regsub -all {(^|\.)u_(gate_)?} $name {\1}]
  return [string map {. _ [ _ ] ""} $name]
}

proc trunk_um {value} {
  return [expr {round($value * $::trunk_dbu)}]
}

proc trunk_box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::trunk_dbu}}]
}

# Points of the trunk in um
# They come from the macros and from the regional gates that the floorplan
# placed, never from where the placer put the flops.
proc trunk_geometry {} {
  set block [ord::get_db_block]
  set banks {}
  set code_bank ""
  set sample_buffer ""
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
      RM_IHPSG13_1P_256x32_* { lappend banks $inst }
      RM_IHPSG13_1P_256x64_* { set code_bank $inst }
      RM_IHPSG13_2P_256x32_* { set sample_buffer $inst }
      sg13g2_*lgcp_* {
        set region [trunk_region [$inst getName]]
        if {$region ne ""} {
          dict set gates $region $inst
        }
      }
    }
  }
  set missing [lmap region $::trunk_regions {expr {[dict exists $gates $region] ? [continue] : $region}}]
  if {[llength $banks] != 8 || $code_bank eq "" || $sample_buffer eq "" || [llength $missing]
      || [dict size $gates] != [llength $::trunk_regions]} {
    error "trunk: expected eight banks, the code bank, the sample buffer and the gates $::trunk_regions\
      (missing: $missing)"
  }
  set core [trunk_box_um [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1

  # Bank pairs from north to south, each with the middle of its channel
  set banks [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} $banks]
  set mouths {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lassign [trunk_box_um [[lindex $banks [expr {2 * $pair}]] getBBox]] bank_x0 upper_y0
    lassign [trunk_box_um [[lindex $banks [expr {2 * $pair + 1}]] getBBox]] - - - lower_y1
    lappend mouths [list $bank_x0 [expr {($upper_y0 + $lower_y1) / 2}]]
  }

  # The lane gates stand on the spine and the dump gates at the channel mouths
  set gate_points {}
  dict for {region inst} $gates {
    lassign [trunk_box_um [$inst getBBox]] x0 y0 x1 y1
    dict set gate_points $region [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set spine_x [expr {[tcl::mathop::+ {*}[lmap lane {0 1 2 3 4 5 6 7} {lindex [dict get $gate_points lane$lane] 0}]] / 8}]
  set strip_x [expr {[tcl::mathop::+ {*}[lmap dump {0 1 2 3 4 5 6 7} {lindex [dict get $gate_points dump$dump] 0}]] / 8}]

  # The hub sits on the spine level with the result gap, halfway between the
  # middle two channels
  set hub_y [expr {([lindex $mouths 1 1] + [lindex $mouths 2 1]) / 2}]
  set north_y [expr {([lindex $mouths 0 1] + [lindex $mouths 1 1]) / 2}]
  set south_y [expr {([lindex $mouths 2 1] + [lindex $mouths 3 1]) / 2}]

  # The west: control logic between the pin and the array, under the code bank,
  # and the replay reader between the sample buffer and the code bank
  lassign [trunk_box_um [$code_bank getBBox]] code_x0 code_y0 code_x1 code_y1
  lassign [trunk_box_um [$sample_buffer getBBox]] sample_x0 sample_y0 sample_x1 sample_y1
  set west_x [expr {($core_x0 + $code_x1) / 2}]
  set control_height [expr {$code_y0 - $core_y0}]

  set pin_box [trunk_box_um [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]]
  set pin_y [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2}]

  return [dict create core $core spine_x $spine_x strip_x $strip_x mouths $mouths gates $gate_points \
    hub [list $spine_x $hub_y] north [list $spine_x $north_y] south [list $spine_x $south_y] \
    root [list [expr {$core_x0 + 10}] $pin_y] \
    west [list $west_x $hub_y] \
    control_sw [list $west_x [expr {$core_y0 + $control_height / 3}]] \
    control_centre [list $code_x1 [expr {$core_y0 + 2 * $control_height / 3}]] \
    crossing [list [expr {($sample_x0 + $sample_x1) / 2}] [expr {($code_y1 + $sample_y0) / 2}]]]
}

# Nodes as {name parent x y}, parents first, and taps as {name parent x y kind}
# with kind gate or buffer. The trunk runs from the pin to a hub on the spine,
# splits north and south to one branch node a bank pair, and each branch feeds
# the pair's lane, band, dump and dump_rmw gates. The south branch also feeds
# one small ungated tap for the few free flops of the strip. The west branch to
# the code, replay and result gates and to the control and crossing taps also
# leaves from the hub, so that every tap sees about the
# same length of trunk. Wire delay is what the
# placement's estimate gets least right, and an error common to all taps
# costs no skew.
proc trunk_layout {geometry} {
  set nodes {}
  set taps {}
  lappend nodes [list root "" {*}[dict get $geometry root]]
  lappend nodes [list hub root {*}[dict get $geometry hub]]
  lappend nodes [list north hub {*}[dict get $geometry north]]
  lappend nodes [list south hub {*}[dict get $geometry south]]
  lappend nodes [list west hub {*}[dict get $geometry west]]
  set spine_x [dict get $geometry spine_x]
  set strip_x [dict get $geometry strip_x]
  for {set pair 0} {$pair < 4} {incr pair} {
    set y [lindex [dict get $geometry mouths] $pair 1]
    set half [expr {$pair < 2 ? "north" : "south"}]
    lappend nodes [list band$pair $half [expr {$spine_x - 20}] $y]
    lappend nodes [list lanes$pair band$pair [expr {$spine_x + 20}] $y]
    lappend nodes [list dumps$pair band$pair [expr {$strip_x - 20}] $y]
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend taps [list lane$lane lanes$pair {*}[dict get $geometry gates lane$lane] gate]
      lappend taps [list dump$lane dumps$pair {*}[dict get $geometry gates dump$lane] gate]
      lappend taps [list rmw$lane dumps$pair {*}[dict get $geometry gates rmw$lane] gate]
    }
    lappend taps [list band$pair lanes$pair {*}[dict get $geometry gates band$pair] gate]
  }
  lappend taps [list strip south [expr {$strip_x - 60}] [lindex [dict get $geometry hub] 1] buffer]
  lappend taps [list result west {*}[dict get $geometry gates result] gate]
  lappend taps [list code west {*}[dict get $geometry gates code] gate]
  lappend taps [list replay west {*}[dict get $geometry gates replay] gate]
  foreach tap {control_sw control_centre crossing} {
    lappend taps [list $tap west {*}[dict get $geometry $tap] buffer]
  }
  return [list $nodes $taps]
}

# Placement
# Legal spots are taken on the rows nearest the point, clear of the reserved
# cells. The tree stage reserves fixed and firm cells and the trunk's own, and
# the cells it lands on are legalized afterwards. The balance stage on the
# routed layout reserves every placed cell, so that nothing else moves.
# Reserved boxes are kept in bins of 20 um for the search.
proc trunk_reserve_clear {} {
  set ::trunk_reserved {}
  set ::trunk_bin [trunk_um 20]
}

proc trunk_bins {x0 y0 x1 y1} {
  set bins {}
  for {set bx [expr {$x0 / $::trunk_bin}]} {$bx <= ($x1 - 1) / $::trunk_bin} {incr bx} {
    for {set by [expr {$y0 / $::trunk_bin}]} {$by <= ($y1 - 1) / $::trunk_bin} {incr by} {
      lappend bins $bx,$by
    }
  }
  return $bins
}

proc trunk_reserve {x0 y0 x1 y1} {
  foreach bin [trunk_bins $x0 $y0 $x1 $y1] {
    dict lappend ::trunk_reserved $bin [list $x0 $y0 $x1 $y1]
  }
}

proc trunk_release {x0 y0 x1 y1} {
  foreach bin [trunk_bins $x0 $y0 $x1 $y1] {
    if {[dict exists $::trunk_reserved $bin]} {
      dict set ::trunk_reserved $bin [lsearch -all -inline -not -exact [dict get $::trunk_reserved $bin] \
        [list $x0 $y0 $x1 $y1]]
    }
  }
}

proc trunk_reserve_fixed {} {
  trunk_reserve_clear
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      trunk_reserve [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Every placed cell and macro, and the hard placement blockages
proc trunk_reserve_placed {} {
  trunk_reserve_clear
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      trunk_reserve [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      trunk_reserve [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc trunk_free {x0 y0 x1 y1} {
  foreach bin [trunk_bins $x0 $y0 $x1 $y1] {
    if {![dict exists $::trunk_reserved $bin]} {
      continue
    }
    foreach box [dict get $::trunk_reserved $bin] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        return 0
      }
    }
  }
  return 1
}

proc trunk_legal_spot {x y width} {
  set block [ord::get_db_block]
  set px [trunk_um $x]
  set py [trunk_um $y]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $py)}]
    if {$dy > [trunk_um 60] || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] - $width}]
    if {$x1 < $x0} {
      continue
    }
    set center [expr {$x0 + round(double($px - $width / 2 - $x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$center + $step * $site}] [expr {$center - $step * $site}]] {
        if {$candidate < $x0 || $candidate > $x1} {
          continue
        }
        set cost [expr {$dy + abs($candidate + $width / 2 - $px)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        if {[trunk_free $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
          set best [list $cost $candidate [$box yMin] [$row getOrient]]
        }
      }
      if {$best ne "" && $step * $site > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error [format "trunk: no legal spot near %.1f %.1f" $x $y]
  }
  return [lrange $best 1 end]
}

proc trunk_buffer {name cell x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  lassign [trunk_legal_spot $x $y $width] lx ly orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM
  trunk_reserve $lx $ly [expr {$lx + $width}] [expr {$ly + [$master getHeight]}]
  lappend ::trunk_cells $inst
  return $inst
}

# A net takes its driver's name with a suffix, since the netlist reader of
# sign-off refuses a net and a cell of one name
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  return $net
}

# Buffer at x y driven from the net, returning its output net
proc trunk_stage {name cell net x y} {
  set inst [trunk_buffer $name $cell $x $y]
  [$inst findITerm A] connect $net
  set output [trunk_net $name]
  [$inst findITerm X] connect $output
  return $output
}

# Wire from a point to a point as an L, east-west first, with a repeater
# wherever a stretch would pass the step. Returns the last net and the number
# of repeaters.
proc trunk_run {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::trunk_step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set net [trunk_stage ${name}_repeater$index $::trunk_cell $net $x $y]
  }
  return [list $net [expr {max($count, 0)}]]
}

# Padding
# A tap's padding stands below it, between the gate or tap buffer and the leaf
# tree, so that it stops with the gate. Each tap has at least one stage, the
# delay that stands for a gate at an ungated tap, and stages are added or taken
# off at the leaf's end. The cell is a small buffer, chosen for its delay.
proc trunk_pad_name {tap index} {
  return ${::pad_prefix}_${tap}_$index
}

# Stages placed near the tap, each a few rows below the last
proc trunk_pad_stage {tap index net} {
  lassign [dict get $::trunk_points $tap] x y
  set inst [trunk_buffer [trunk_pad_name $tap $index] $::pad_cell $x [expr {$y - 4 * $index}]]
  [$inst findITerm A] connect $net
  return $inst
}

# First padding of a tap: its output's loads, other than the clock pins of the
# gates that hang below it, move to a new leaf net behind count stages
proc trunk_pad_first {tap count} {
  set block [ord::get_db_block]
  set output [dict get $::trunk_outputs $tap]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    lappend loads $iterm
  }
  set leaf [trunk_net [trunk_pad_name $tap leaf]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf
  }
  set net $output
  for {set index 1} {$index <= $count} {incr index} {
    set inst [trunk_pad_stage $tap $index $net]
    if {$index == $count} {
      [$inst findITerm X] connect $leaf
    } else {
      set net [trunk_net [trunk_pad_name $tap $index]]
      [$inst findITerm X] connect $net
    }
  }
  dict set ::trunk_leaves $tap $leaf
  dict set ::trunk_pads $tap $count
}

# Padding changed in place, with the leaf net kept. Returns the nets whose pins
# changed, of which the new ones have no wire yet.
proc trunk_repad {tap count} {
  set block [ord::get_db_block]
  set current [dict get $::trunk_pads $tap]
  set leaf [dict get $::trunk_leaves $tap]
  if {$count < 1} {
    error "trunk: tap $tap needs at least one padding stage"
  }
  if {$count == $current} {
    return {}
  }

  # Marks are taken off the stages and nets edited here and set again after,
  # since the database refuses to connect to a kept net
  set edited {}
  for {set index [expr {min($count, $current)}]} {$index <= $current} {incr index} {
    lappend edited [$block findInst [trunk_pad_name $tap $index]]
  }
  set marks {}
  foreach inst $edited {
    lappend marks inst [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend marks net [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 0
      }
    }
  }

  set touched [list $leaf]
  set last [$block findInst [trunk_pad_name $tap $current]]
  if {$count > $current} {
    [$last findITerm X] disconnect
    set net [trunk_net [trunk_pad_name $tap $current]]
    [$last findITerm X] connect $net
    lappend touched $net
    for {set index [expr {$current + 1}]} {$index <= $count} {incr index} {
      set inst [trunk_pad_stage $tap $index $net]
      if {$index == $count} {
        [$inst findITerm X] connect $leaf
      } else {
        set net [trunk_net [trunk_pad_name $tap $index]]
        [$inst findITerm X] connect $net
        lappend touched $net
      }
    }
  } else {
    set keep [$block findInst [trunk_pad_name $tap $count]]
    set dropped [[$keep findITerm X] getNet]
    [$keep findITerm X] disconnect
    for {set index $current} {$index > $count} {incr index -1} {
      set inst [$block findInst [trunk_pad_name $tap $index]]
      set output [[$inst findITerm X] getNet]
      set box [$inst getBBox]
      trunk_release [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
      odb::dbInst_destroy $inst
      if {$output ne $leaf} {
        odb::dbNet_destroy $output
      }
    }
    odb::dbNet_destroy $dropped
    [$keep findITerm X] connect $leaf
  }
  dict set ::trunk_pads $tap $count
  foreach {kind name mark} $marks {
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
      $object setDoNotTouch $mark
    }
  }
  return [lsort -unique $touched]
}

# Trunk state, emptied before it is built or found again
proc trunk_clear {} {
  set ::trunk_dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ::trunk_cells {}
  set ::trunk_inputs {}
  set ::trunk_outputs {}
  set ::trunk_points {}
  set ::trunk_pads {}
  set ::trunk_leaves {}
}

# Gate tap or tap buffer of a tap: {instance input output}
proc trunk_tap_cell {name kind gates} {
  if {$kind eq "gate"} {
    set inst [dict get $gates $name]
    return [list $inst [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  set inst [[ord::get_db_block] findInst ${::tap_prefix}_$name]
  if {$inst eq "NULL"} {
    error "trunk: no tap buffer ${::tap_prefix}_$name"
  }
  return [list $inst [$inst findITerm A] [$inst findITerm X]]
}

# Padding below a tap, walked from its output to the leaf net
proc trunk_find_pads {tap output} {
  set block [ord::get_db_block]
  set net [$output getNet]
  set pads 0
  while 1 {
    set next [$block findInst [trunk_pad_name $tap [expr {$pads + 1}]]]
    if {$next eq "NULL"} {
      break
    }
    if {[[$next findITerm A] getNet] ne $net} {
      error "trunk: [$next getName] is not driven from the stage above it"
    }
    set net [[$next findITerm X] getNet]
    incr pads
  }
  if {!$pads} {
    error "trunk: tap $tap has no padding"
  }
  dict set ::trunk_leaves $tap $net
  dict set ::trunk_pads $tap $pads
}

# Trunk of a built layout
# Taps, their outputs, padding and leaf nets are found again by name from the
# planned taps, and the group gates from the outputs of the ungated taps.
proc trunk_recover {} {
  set block [ord::get_db_block]
  trunk_clear

  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^(${::trunk_prefix}|${::tap_prefix}|${::pad_prefix})_" $name]} {
      lappend ::trunk_cells $inst
    } elseif {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set region [trunk_region $name]
      if {$region ne ""} {
        dict set gates $region $inst
      }
    }
  }
  lassign [trunk_layout [trunk_geometry]] nodes taps
  foreach tap $taps {
    lassign $tap name parent x y kind
    lassign [trunk_tap_cell $name $kind $gates] inst input output
    dict set ::trunk_inputs $name $input
    dict set ::trunk_outputs $name [$output getNet]
    dict set ::trunk_points $name [list $x $y]
    trunk_find_pads $name $output
    if {$kind eq "buffer"} {
      set outputs [list [$output getNet]]
      for {set index 2} {[set split [$block findInst [trunk_split_name $name $index]]] ne "NULL"} {incr index} {
        lappend outputs [[$split findITerm X] getNet]
      }
      foreach iterm [concat {*}[lmap net $outputs {$net getITerms}]] {
        set gate [$iterm getInst]
        if {[string match sg13g2_*lgcp_* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set group [group_gate_tap [$gate getName]]
          dict set ::trunk_inputs $group $iterm
          dict set ::trunk_outputs $group [[$gate findITerm GCLK] getNet]
          lassign [trunk_box_um [$gate getBBox]] x0 y0 x1 y1
          dict set ::trunk_points $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
          trunk_find_pads $group [$gate findITerm GCLK]
        }
      }
    }
  }
}

# Second tap buffers
# An ungated tap buffer drives its first padding stage and the group gates that
# hang below it, within the Liberty's fanout limit of 8. The nearest gates stay
# on it and the rest go to a second buffer of the same cell beside it, fed from
# the same net, so that every gate keeps its place and its depth. Moving gates
# to another tap instead moved the placement and the global route.
set trunk_fanout 8

proc trunk_split_name {tap index} {
  return ${::tap_prefix}_${tap}_$index
}

proc trunk_split_tap {tap} {
  set output [dict get $::trunk_outputs $tap]
  lassign [dict get $::trunk_points $tap] x y
  set gates {}
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [trunk_box_um [$inst getBBox]] x0 y0 x1 y1
      lappend gates [list [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}] $iterm]
    }
  }
  set rest [lmap item [lrange [lsort -real -index 0 $gates] [expr {$::trunk_fanout - 1}] end] {lindex $item 1}]
  set feed [[dict get $::trunk_inputs $tap] getNet]
  set index 2
  while {[llength $rest]} {
    set net [trunk_stage [trunk_split_name $tap $index] $::tap_cell $feed $x $y]
    foreach iterm [lrange $rest 0 [expr {$::trunk_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    puts "trunk: tap $tap drives [expr {min([llength $rest], $::trunk_fanout)}] group gates through [trunk_split_name $tap $index]"
    set rest [lrange $rest $::trunk_fanout end]
    incr index
  }
}

# Build
# Returns the leaf nets, on which the tree builder makes the leaf trees
proc build_trunk {} {
  set block [ord::get_db_block]
  trunk_clear
  set ::trunk_depths {}
  set ::trunk_node_points {}
  trunk_reserve_fixed

  set geometry [trunk_geometry]
  lassign [trunk_layout $geometry] nodes taps

  # Gates and ungated sinks off the pin
  set pin_net [[$block findBTerm clk_core] getNet]
  set sinks {}
  set gates {}
  set groups {}
  foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set region [trunk_region [$inst getName]]
      if {$region ne ""} {
        dict set gates $region $inst
      } else {
        lappend groups $iterm
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      error "trunk: clk_core already has a tree ([$inst getName])"
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }

  # Nodes
  set node_nets {}
  set depths {}
  foreach node $nodes {
    lassign $node name parent x y
    if {$parent eq ""} {
      set net [trunk_stage ${::trunk_prefix}_$name $::trunk_cell $pin_net $x $y]
      dict set depths $name 1
    } else {
      lassign [dict get $::trunk_node_points $parent] px py
      lassign [trunk_run ${::trunk_prefix}_$name [dict get $node_nets $parent] [list $px $py] [list $x $y]] net repeaters
      set net [trunk_stage ${::trunk_prefix}_$name $::trunk_cell $net $x $y]
      dict set depths $name [expr {[dict get $depths $parent] + $repeaters + 1}]
    }
    dict set node_nets $name $net
    dict set ::trunk_node_points $name [list $x $y]
  }

  # Taps: a gate's clock pin or a tap buffer's input, fed from its node
  set buffer_taps {}
  foreach tap $taps {
    lassign $tap name parent x y kind
    set parent_point [dict get $::trunk_node_points $parent]
    set feed [dict get $node_nets $parent]
    lassign $parent_point px py
    set run [expr {abs($x - $px) + abs($y - $py)}]
    set driven 0
    if {$run > $::trunk_short_run} {
      set feed [trunk_stage ${::tap_prefix}_${name}_driver $::trunk_cell $feed $px $py]
      set driven 1
    }
    lassign [trunk_run ${::tap_prefix}_$name $feed $parent_point [list $x $y]] net repeaters
    incr repeaters $driven
    dict set ::trunk_points $name [list $x $y]
    dict set ::trunk_depths $name [expr {[dict get $depths $parent] + $repeaters + 1}]
    if {$kind eq "gate"} {
      set inst [dict get $gates $name]
      set input [$inst findITerm CLK]
      $input connect $net
      dict set ::trunk_outputs $name [[$inst findITerm GCLK] getNet]
    } else {
      set inst [trunk_buffer ${::tap_prefix}_$name $::tap_cell $x $y]
      set input [$inst findITerm A]
      $input connect $net
      set output [trunk_net ${::tap_prefix}_$name]
      [$inst findITerm X] connect $output
      dict set ::trunk_outputs $name $output
      lappend buffer_taps $name
    }
    dict set ::trunk_inputs $name $input
  }

  # Each ungated sink goes to the nearest ungated tap
  proc nearest_buffer_tap {inst buffer_taps} {
    lassign [trunk_box_um [$inst getBBox]] x0 y0 x1 y1
    set best ""
    foreach tap $buffer_taps {
      lassign [dict get $::trunk_points $tap] tx ty
      set distance [expr {abs(($x0 + $x1) / 2 - $tx) + abs(($y0 + $y1) / 2 - $ty)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tap]
      }
    }
    return [lindex $best 1]
  }
  set tap_sinks {}
  foreach iterm $sinks {
    set tap [nearest_buffer_tap [$iterm getInst] $buffer_taps]
    $iterm connect [dict get $::trunk_outputs $tap]
    dict incr tap_sinks $tap
  }
  foreach tap $buffer_taps {
    if {![dict exists $tap_sinks $tap]} {
      error "trunk: no ungated sink is nearest to tap $tap"
    }
    puts "trunk: tap $tap takes [dict get $tap_sinks $tap] ungated sinks"
  }

  # Group gates hang from the nearest ungated tap. Each stays where the placer
  # put it, amid its registers, so that its leaf tree stays local and only one
  # wire a gate runs from the tap. Moved beside the tap buffer, the gates'
  # trees all spread from the control taps, and their wires overflowed global
  # routing east of the centre tap.
  foreach iterm $groups {
    set inst [$iterm getInst]
    set tap [nearest_buffer_tap $inst $buffer_taps]
    set group [group_gate_tap [$inst getName]]
    if {[dict exists $::trunk_inputs $group]} {
      error "trunk: two group gates named $group"
    }
    lassign [trunk_box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    trunk_reserve [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $iterm connect [dict get $::trunk_outputs $tap]
    dict set ::trunk_inputs $group $iterm
    dict set ::trunk_outputs $group [[$inst findITerm GCLK] getNet]
    dict set ::trunk_points $group [list $x $y]
    dict set ::trunk_depths $group [expr {[dict get $::trunk_depths $tap] + 1}]
  }

  foreach tap $buffer_taps {
    trunk_split_tap $tap
  }

  # Padding by design: every tap's sinks the same number of stages below the
  # pin, with at least one stage below each tap
  set deepest [tcl::mathfunc::max {*}[dict values $::trunk_depths]]
  dict for {tap depth} $::trunk_depths {
    trunk_pad_first $tap [expr {$deepest - $depth + 1}]
  }
  set padding [tcl::mathop::+ {*}[dict values $::trunk_pads]]
  puts "trunk: [expr {[llength $::trunk_cells] - $padding}] buffers and $padding padding stages,\
    [llength $taps] taps and [llength $groups] group gates at $deepest stages below the pin"
  return [dict values $::trunk_leaves]
}

# Balance
# Each tap is measured by the earliest and latest late arrival at its sinks, at
# both corners. Less its padding, counted in stages of the mean stage delay,
# that gives the tap's own window. The mean is taken over every tap's padding,
# from the first stage's input to the last stage's output. The padding
# then brings the taps into one band in whole stages, where the stage delay at
# each corner is that measured on the padding already placed. The tree stage
# takes the windows of the flops from the placement's estimate and leaves out
# the SRAM clock pins, which the tree builder clocks early. The balance stage
# takes them from the extracted routed layout, SRAM clock pins included.
proc trunk_tap_sinks {tap} {
  set block [ord::get_db_block]
  set sinks {}
  set gates {}
  clock_sink_walk [dict get $::trunk_leaves $tap] $tap sinks gates
  set flops {}
  set srams {}
  foreach pin [dict get $sinks $tap] {
    if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
      lappend srams $pin
    } else {
      lappend flops $pin
    }
  }
  return [list $flops $srams]
}

# Late arrivals at a tap's flops and at its SRAM clock pins
proc tap_arrivals {tap scene} {
  set result {}
  foreach pins [trunk_tap_sinks $tap] {
    set late {}
    foreach pin $pins {
      set arrival [rise_arrival $pin $scene]
      if {[llength $arrival]} {
        lappend late [lindex $arrival 1]
      }
    }
    lappend result $late
  }
  return $result
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Returns {tap {scene {low high}}}, the windows without padding, and the stage
# delay by scene. The windows span the flops, or with sinks "all" the SRAM
# clock pins too. The arrivals, padding included, are kept in trunk_arrivals
# as {tap {scene {flops srams}}}, and the flops' own windows in
# trunk_flop_windows.
proc trunk_measure {{sinks flops}} {
  set block [ord::get_db_block]
  set ::trunk_arrivals {}
  set pad_delay {slow {0.0 0} fast {0.0 0}}
  dict for {tap input} $::trunk_inputs {
    set count [dict get $::trunk_pads $tap]
    set first [$block findInst [trunk_pad_name $tap 1]]
    set last [$block findInst [trunk_pad_name $tap $count]]
    foreach scene {slow fast} {
      dict set ::trunk_arrivals $tap $scene [tap_arrivals $tap $scene]
      set padding [expr {[lindex [rise_arrival [iterm_name [$last findITerm X]] $scene] 1] \
        - [lindex [rise_arrival [iterm_name [$first findITerm A]] $scene] 1]}]
      lassign [dict get $pad_delay $scene] total stages
      dict set pad_delay $scene [list [expr {$total + $padding}] [expr {$stages + $count}]]
    }
  }
  set stage {}
  dict for {scene sum} $pad_delay {
    lassign $sum total stages
    if {!$stages} {
      error "trunk: no padding stage to measure at $scene"
    }
    dict set stage $scene [expr {$total / $stages}]
  }

  # A tap's own window is its arrivals less its stages at the mean stage
  # delay, so that the band for the padding in place is the one measured
  set windows {}
  set ::trunk_flop_windows {}
  dict for {tap scenes} $::trunk_arrivals {
    dict for {scene arrivals} $scenes {
      set shift [expr {[dict get $::trunk_pads $tap] * [dict get $stage $scene]}]
      lassign $arrivals flops srams
      set late $flops
      if {$sinks eq "all"} {
        lappend late {*}$srams
      }
      if {![llength $late]} {
        error "trunk: no arrival measured below tap $tap at $scene"
      }
      dict set windows $tap $scene [list [expr {[tcl::mathfunc::min {*}$late] - $shift}] \
        [expr {[tcl::mathfunc::max {*}$late] - $shift}]]
      if {[llength $flops]} {
        dict set ::trunk_flop_windows $tap $scene [list [expr {[tcl::mathfunc::min {*}$flops] - $shift}] \
          [expr {[tcl::mathfunc::max {*}$flops] - $shift}]]
      }
    }
  }
  return [list $windows $stage]
}

# Band of all taps at a corner for the given padding counts
proc trunk_band {windows stage counts scene} {
  set lows {}
  set highs {}
  dict for {tap window} $windows {
    set shift [expr {[dict get $counts $tap] * [dict get $stage $scene]}]
    lassign [dict get $window $scene] low high
    lappend lows [expr {$low + $shift}]
    lappend highs [expr {$high + $shift}]
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

# The band's width, the fast corner's weighed. With spread limits given as
# {all LIMIT flops {slow LIMIT fast LIMIT}}, the flops' own band counts too,
# scaled by the ratio of the limits, so that both limits bind alike.
proc trunk_cost {windows stage counts weight {limits {}}} {
  set cost 0.0
  foreach scene {slow fast} {
    lassign [trunk_band $windows $stage $counts $scene] low high
    set cost [expr {max($cost, ($high - $low) * ($scene eq "fast" ? $weight : 1.0))}]
    if {[llength $limits]} {
      lassign [trunk_band $::trunk_flop_windows $stage $counts $scene] low high
      set scale [expr {[dict get $limits all] / [dict get $limits flops $scene]}]
      set cost [expr {max($cost, ($high - $low) * $scale)}]
    }
  }
  return $cost
}

# Padding counts for the windows. Without a start, each window's middle is
# first brought to the latest one. From there, or from the given counts,
# single stages are moved while that narrows the band by more than the gain.
# The fast corner weighs by the ratio of the corners' insertion, so that both
# count alike.
proc trunk_decide {windows stage {counts {}} {gain 1e-4} {limits {}}} {
  set middle {}
  foreach scene {slow fast} {
    dict set middle $scene [tcl::mathfunc::max {*}[lmap tap [dict keys $windows] {
      tcl::mathop::+ {*}[dict get $windows $tap $scene]
    }]]
    dict set middle $scene [expr {[dict get $middle $scene] / 2}]
  }
  set weight [expr {[dict get $middle slow] / [dict get $middle fast]}]

  # Middles aligned
  if {![llength $counts]} {
    dict for {tap window} $windows {
      set best ""
      for {set count 1} {$count <= 24} {incr count} {
        set cost 0.0
        foreach scene {slow fast} {
          lassign [dict get $window $scene] low high
          set miss [expr {abs([dict get $middle $scene] - ($low + $high) / 2 - $count * [dict get $stage $scene])}]
          set cost [expr {max($cost, $miss * ($scene eq "fast" ? $weight : 1.0))}]
        }
        if {$best eq "" || $cost < [lindex $best 0] - 1e-6} {
          set best [list $cost $count]
        }
      }
      dict set counts $tap [lindex $best 1]
    }
  }

  # Single stages moved while the band narrows
  set cost [trunk_cost $windows $stage $counts $weight $limits]
  for {set move 0} {$move < 100} {incr move} {
    set best ""
    dict for {tap count} $counts {
      foreach step {1 -1} {
        if {$count + $step < 1} {
          continue
        }
        set trial [dict replace $counts $tap [expr {$count + $step}]]
        set trial_cost [trunk_cost $windows $stage $trial $weight $limits]
        if {$trial_cost < $cost - $gain && ($best eq "" || $trial_cost < [lindex $best 0])} {
          set best [list $trial_cost $trial]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cost counts
  }
  return $counts
}

proc trunk_balance {{rounds 2}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [trunk_measure] windows stage
    set counts [trunk_decide $windows $stage]
    lassign [trunk_band $windows $stage $counts slow] slow_low slow_high
    lassign [trunk_band $windows $stage $counts fast] fast_low fast_high
    puts [format "trunk balance %d: padding stage %.3f ns slow, %.3f ns fast; band %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
      $round [dict get $stage slow] [dict get $stage fast] $slow_low $slow_high $fast_low $fast_high]
    dict for {tap count} $counts {
      puts [format "  %-14s own %.3f to %.3f ns slow, %.3f to %.3f ns fast, padding %d -> %d" $tap \
        {*}[dict get $windows $tap slow] {*}[dict get $windows $tap fast] [dict get $::trunk_pads $tap] $count]
      trunk_repad $tap $count
    }
  }
  estimate_parasitics -placement
  lassign [trunk_measure] windows stage
  set counts [dict map {tap count} $::trunk_pads {set count}]
  foreach scene {slow fast} {
    lassign [trunk_band $windows $stage $counts $scene] low high
    puts [format "trunk balanced at %s: %.3f to %.3f ns, band %.3f ns" $scene $low $high [expr {$high - $low}]]
  }
}

# Routing rule and protection
# The trunk's long nets get double width and double spacing on Metal4 and
# Metal5. The few microns between padding stages are left off the rule: on
# it they stacked wide Metal4 jogs in the column of the dump_rmw gates, whose
# vertical tracks ran full. Once wired, trunk
# cells and nets are kept from the later steps, which would otherwise resize
# and rebuffer cells placed by hand.
proc protect_trunk {rule} {
  set block [ord::get_db_block]
  set nets [list [[[$block findBTerm clk_core] getNet] getName]]
  set pads {}
  foreach inst $::trunk_cells {
    set net [[$inst findITerm X] getNet]
    if {$net in [dict values $::trunk_leaves]} {
      continue
    }
    if {[string match ${::pad_prefix}_* [$inst getName]]} {
      lappend pads [$net getName]
    } else {
      lappend nets [$net getName]
    }
  }
  set_net_routing -layers Metal4-Metal5 [get_nets $nets]
  if {$rule ne ""} {
    foreach name $nets {
      assign_ndr -ndr $rule -net $name
    }
  }
  set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
  set_dont_touch [get_nets [concat $nets $pads]]
  return $nets
}

# Trunk cells, taps and padding for the reports
proc trunk_table {file} {
  set channel [open $file w]
  puts $channel [format "%-28s %-14s %9s %9s %s" cell master "x um" "y um" drives]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::trunk_cells] {
    lassign [$inst getLocation] x y
    puts $channel [format "%-28s %-14s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $::trunk_dbu}] [expr {double($y) / $::trunk_dbu}] [[[$inst findITerm X] getNet] getName]]
  }
  puts $channel ""
  puts $channel [format "%-14s %6s %7s %9s %9s" tap stages padding "x um" "y um"]
  dict for {tap depth} $::trunk_depths {
    lassign [dict get $::trunk_points $tap] x y
    puts $channel [format "%-14s %6d %7d %9.2f %9.2f" $tap $depth [dict get $::trunk_pads $tap] $x $y]
  }
  close $channel
}

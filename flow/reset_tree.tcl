# Planned reset trees from the reset synchronizers

proc reset_tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_tree_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_tree_is_reset_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}
    && [[$iterm getInst] findITerm CLK] ne "NULL"}]
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc reset_tree_prefix {synchronizer} {
  return "[string map {. _} $synchronizer]_tree_"
}

# Driver of a net, past any buffers
proc reset_tree_source {net} {
  while {$net ne "NULL"} {
    set driver [reset_tree_driver $net]
    if {$driver eq "NULL" || ![reset_tree_is_buffer $driver]} {
      return [list $driver $net]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list NULL NULL]
}

# Synchronizers
# Every reset pin is traced back through buffers to the cell that drives its
# network. That cell is a synchronizer's output gate when one of its inputs
# comes from a flop (the second stage) that takes another flop's output, the
# two sharing one asynchronous reset. Networks driven from a port, such as
# hresetn, are not synchronizers and are left to repair. The result is a list
# of {name gate second_stage}, the name being the instance path of the stages.
proc reset_synchronizers {} {
  set block [ord::get_db_block]
  set gates [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![reset_tree_is_reset_pin $iterm]
          || [dict exists $seen [[$iterm getNet] getName]]} {
        continue
      }
      dict set seen [[$iterm getNet] getName] 1
      set root [lindex [reset_tree_source [$iterm getNet]] 0]
      if {$root ne "NULL" && [$root findITerm CLK] eq "NULL"} {
        dict set gates $root 1
      }
    }
  }

  set found {}
  foreach gate [dict keys $gates] {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set second [lindex [reset_tree_source [$input getNet]] 0]
      if {$second eq "NULL" || [$second findITerm D] eq "NULL" || [$second findITerm RESET_B] eq "NULL"} {
        continue
      }
      set first [lindex [reset_tree_source [[$second findITerm D] getNet]] 0]
      if {$first eq "NULL" || [$first findITerm RESET_B] eq "NULL"} {
        continue
      }
      set raw [lindex [reset_tree_source [[$second findITerm RESET_B] getNet]] 1]
      if {$raw ne [lindex [reset_tree_source [[$first findITerm RESET_B] getNet]] 1]} {
        continue
      }
      set name [string map {\\ {}} [$second getName]]
      regsub {\.[^.]*$} $name {} name
      lappend found [list $name $gate $second]
    }
  }
  return [lsort -index 0 $found]
}

# Splits {x y payload} items into groups of at most size, halving along the
# wider side of their box, so that each group is a compact patch of the die
proc reset_tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [reset_tree_split [lrange $sorted $half end] $size]]
}

proc reset_tree_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A point inside a macro goes to the nearest side outside it, two rows off,
# so that legalization has no long way to move the buffer
proc reset_tree_clear_of_macros {x y} {
  set block [ord::get_db_block]
  set margin [expr {8 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::reset_tree_macros]} {
    set ::reset_tree_macros [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
    }]
  }
  foreach box $::reset_tree_macros {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    set core [$block getCoreArea]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move - new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        return [list $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

# One buffer driving the given input pins from a net of its own. It stands at
# the median of its loads, or at the place given. The net takes the buffer's
# name with a suffix, since a netlist holds nets and instances in one name
# space.
proc reset_tree_buffer {name master loads {place {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_reset]
  [$buffer findITerm X] connect $net
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [reset_tree_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  if {[llength $place]} {
    lassign $place x y
  } else {
    lassign [reset_tree_clear_of_macros [reset_tree_median $xs] [reset_tree_median $ys]] x y
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::reset_tree_built $buffer
  return $buffer
}

# Zone of a reset pin: the first box that holds it, else the nearest box
proc reset_tree_zone {x y zones} {
  set nearest ""
  set best 1e30
  foreach {name box} $zones {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    if {$dx == 0 && $dy == 0} {
      return $name
    }
    if {$dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set nearest $name
    }
  }
  return $nearest
}

# build_reset_tree SYNCHRONIZER GATE ZONES
# Replaces the network behind a synchronizer's output gate with a planned tree.
# ZONES is a list of names and boxes {x0 y0 x1 y1} in um. The reset pins of each
# zone are clustered by the fanout limit into leaves, and the leaves and the
# levels above them stay inside their zone, so that no leaf or branch net runs
# from one zone into the next. The zone roots are then joined by geometry up to
# a top buffer beside the gate. A zone with fewer pins than one leaf holds is
# merged into the rest. The gate's data loads, the logic that stays live through
# a reset, take a branch of their own beside the top buffer, so that the gate
# drives the tree alone. Every cell and net of the tree is dont_touch, so that
# repair neither takes the tree out nor buffers it again. Returns {buffers depth
# pins}.
proc build_reset_tree {synchronizer gate zones} {
  set cells {leaf sg13g2_buf_4 branch sg13g2_buf_8 top sg13g2_buf_16}
  # The kit's Liberty gives every net a fanout limit of 8
  set fanout 8
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_net [[reset_tree_output $gate] getNet]
  set prefix [reset_tree_prefix $synchronizer]
  set ::reset_tree_built {}

  # Buffers already on the network go first
  set buffers {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [reset_tree_is_buffer $inst]} {
        if {[$inst isDoNotTouch]} {
          error "reset tree: [$inst getName] on the network of $synchronizer is dont_touch"
        }
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
    set root_net [[reset_tree_output $gate] getNet]
  }

  set pins [lmap iterm [$root_net getITerms] {expr {[reset_tree_is_reset_pin $iterm] ? $iterm : [continue]}}]
  if {[llength $pins] == 0} {
    error "reset tree: $synchronizer reaches no reset pin"
  }

  # Leaves by zone
  set members [dict create]
  foreach iterm $pins {
    lassign [reset_tree_center [$iterm getInst]] x y
    dict lappend members [reset_tree_zone [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $zones] \
      [list $x $y $iterm]
  }
  set small {}
  dict for {zone items} $members {
    if {[llength $items] < $fanout} {
      lappend small {*}$items
      dict unset members $zone
    }
  }
  if {[llength $small]} {
    dict lappend members rest {*}$small
  }

  # Levels inside each zone
  set roots {}
  set count 0
  set depth 0
  dict for {zone items} $members {
    set zone_name [regsub -all {[^A-Za-z0-9]+} $zone _]
    set level 0
    while {$level == 0 || [llength $items] > 1} {
      set master [dict get $cells [expr {$level == 0 ? "leaf" : "branch"}]]
      set next {}
      set index 0
      foreach group [reset_tree_split $items $fanout] {
        set buffer [reset_tree_buffer $prefix${zone_name}_${level}_$index $master [lmap item $group {lindex $item 2}]]
        lappend next [list {*}[reset_tree_center $buffer] [$buffer findITerm A]]
        incr index
        incr count
      }
      set items $next
      incr level
    }
    lappend roots {*}$items
    set depth [expr {max($depth, $level)}]
  }

  # Zone roots joined up to the top buffer at the gate
  set level 0
  while {[llength $roots] > $fanout} {
    set next {}
    set index 0
    foreach group [reset_tree_split $roots $fanout] {
      set buffer [reset_tree_buffer ${prefix}join_${level}_$index [dict get $cells branch] \
        [lmap item $group {lindex $item 2}]]
      lappend next [list {*}[reset_tree_center $buffer] [$buffer findITerm A]]
      incr index
      incr count
    }
    set roots $next
    incr level
  }
  set top [reset_tree_buffer ${prefix}top [dict get $cells top] [lmap item $roots {lindex $item 2}] \
    [reset_tree_center $gate]]

  # Data branch
  # Leaves are filled evenly and joined only while the gate would drive more
  # than the limit with the top buffer.
  set data {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend data [list {*}[reset_tree_center [$iterm getInst]] $iterm]
    }
  }
  set data_level 0
  while {[llength $data] && ($data_level == 0 || [llength $data] > $fanout - 1)} {
    set size [expr {int(ceil([llength $data] / ceil([llength $data] / double($fanout))))}]
    set next {}
    set index 0
    foreach group [reset_tree_split $data $size] {
      set master [dict get $cells [expr {$data_level == 0 ? "leaf" : "branch"}]]
      set buffer [reset_tree_buffer ${prefix}data_${data_level}_$index $master [lmap item $group {lindex $item 2}]]
      lappend next [list {*}[reset_tree_center $buffer] [$buffer findITerm A]]
      incr index
      incr count
    }
    set data $next
    incr data_level
  }
  foreach item $data {
    [lindex $item 2] connect $root_net
  }
  [$top findITerm A] connect $root_net
  $root_net setDoNotTouch 1
  foreach buffer $::reset_tree_built {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  incr count
  return [list $count [expr {$depth + $level + 1}] [llength $pins]]
}

# build_reset_trees ZONES
# A tree for every synchronizer found, each placed by the given zones
proc build_reset_trees {zones} {
  unset -nocomplain ::reset_tree_macros
  set synchronizers [reset_synchronizers]
  if {[llength $synchronizers] == 0} {
    error "reset tree: no reset synchronizer drives a reset pin"
  }
  foreach item $synchronizers {
    lassign $item name gate
    lassign [build_reset_tree $name $gate $zones] buffers depth pins
    puts [format "reset tree %s: %d reset pins, %d buffers, depth %d" $name $pins $buffers $depth]
  }
  return [lmap item $synchronizers {lindex $item 0}]
}

# report_reset_trees FILE
# Reset pins, buffers, depth and wire of every synchronizer's network, counted
# from its gate. The wire is the routed length, or the half perimeter of each
# net before routing. A design without synchronizers, a network without reset
# pins and a network with buffers that its tree does not name are findings,
# which are returned.
proc report_reset_trees {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines [list [format "%-26s %6s %8s %8s %6s %10s %8s" synchronizer pins buffers "in tree" depth "wire um" routed]]
  set findings {}
  set synchronizers [reset_synchronizers]
  if {[llength $synchronizers] == 0} {
    lappend findings "no reset synchronizer drives a reset pin"
  }
  foreach item $synchronizers {
    lassign $item name gate
    set prefix [reset_tree_prefix $name]
    set pending [list [list [[reset_tree_output $gate] getNet] 0]]
    set pins 0
    set buffers 0
    set planned 0
    set depths {}
    set wire 0.0
    set routed 0
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if {[$net getWire] ne "NULL"} {
        set wire [expr {$wire + double([[$net getWire] getLength]) / $dbu}]
        incr routed
      } else {
        set box [$net getTermBBox]
        set wire [expr {$wire + double([$box dx] + [$box dy]) / $dbu}]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[reset_tree_is_reset_pin $iterm]} {
          incr pins
          lappend depths $depth
        } elseif {[$iterm isInputSignal] && [reset_tree_is_buffer $inst]} {
          incr buffers
          if {[string first $prefix [$inst getName]] == 0} {
            incr planned
          }
          lappend pending [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        }
      }
    }
    if {$pins == 0} {
      lappend findings "$name drives no reset pin"
      continue
    }
    if {$planned < $buffers} {
      lappend findings "$name has [expr {$buffers - $planned}] buffers outside its tree"
    }
    lappend lines [format "%-26s %6d %8d %8d %2d-%-3d %10.0f %8d" $name $pins $buffers $planned \
      [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $wire $routed]
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  foreach finding $findings {
    puts $channel "FAIL $finding"
  }
  close $channel
  puts [join $lines "\n"]
  return $findings
}

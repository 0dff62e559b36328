# Routing of a metal-only patch in a scratch session
#
# Every net that the patch leaves alone is made special, its wires copied as
# special wires, so that the router can neither rip nor move it. A net that
# lost a pin, and every new net, is routed again on the patch's layers. A pin
# that only joins a net gets a stub: a net of its own to a terminal cut into
# the old wiring, which stays in place. The wiring is spliced into the
# patched DEF afterwards.

set out_dir $::env(OUT_DIR)
set patched_def $::env(PATCHED_DEF)
set nets_file $::env(NETS)
set bottom_layer $::env(BOTTOM_LAYER)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

source flow/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
  puts "ECO-ERROR $text"
  exit 1
}

# What the patch touched
set reroute [dict create]
set joins {}
set handle [open $nets_file]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    new - lost { dict set reroute [lindex $line 1] 1 }
    gained { lappend joins [lrange $line 1 3] }
  }
}
close $handle

# Layers the stubs may land on
set layer_names {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $bottom_layer} {
    set inside 1
  }
  if {$inside} {
    lappend layer_names [$layer getName]
  }
  if {[$layer getName] eq $top_layer} {
    break
  }
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set x [expr {[$box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
      set y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
      return [list $x $y]
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire shapes of a net, as {layer x1 y1 x2 y2} for rectangles and {via NAME x y} for vias
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "[$net getName] has a generated via"
      }
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Stub terminal: a piece of the net's wire on the patch's layers near the joining pins,
# clear of its vias, with spacing left on both sides
proc stub_window {shapes point} {
  lassign $point px py
  set vias {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lappend vias [lrange $shape 4 7]
    }
  }
  set best ""
  foreach shape $shapes {
    if {[lindex $shape 0] ne "rect" || [[lindex $shape 1] getName] ni $::layer_names} {
      continue
    }
    lassign $shape - layer x1 y1 x2 y2
    set horizontal [expr {($x2 - $x1) > ($y2 - $y1)}]
    set half [$layer getPitch]
    set space [$layer getPitch]
    set step [expr {max(10, [$layer getWidth] / 2)}]
    set low [expr {($horizontal ? $x1 : $y1) + $half + $space}]
    set high [expr {($horizontal ? $x2 : $y2) - $half - $space}]
    for {set at $low} {$at <= $high} {incr at $step} {
      if {$horizontal} {
        set pin_box [list [expr {$at - $half}] $y1 [expr {$at + $half}] $y2]
        set cut [list [expr {$at - $half - $space}] $y1 [expr {$at + $half + $space}] $y2]
        set reach [expr {abs($at - $px) + abs(($y1 + $y2) / 2 - $py)}]
      } else {
        set pin_box [list $x1 [expr {$at - $half}] $x2 [expr {$at + $half}]]
        set cut [list $x1 [expr {$at - $half - $space}] $x2 [expr {$at + $half + $space}]]
        set reach [expr {abs(($x1 + $x2) / 2 - $px) + abs($at - $py)}]
      }
      set clear 1
      foreach via $vias {
        if {[overlaps $cut $via]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend best [list $reach $layer $pin_box $cut $shape]
      }
    }
  }
  return [lsort -real -index 0 $best]
}

# Highest routing layer that a net's wires reach
proc wire_top {shapes} {
  set top 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      set level [[[lindex $shape 1] getTopLayer] getRoutingLevel]
    } else {
      set level [[lindex $shape 1] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# A net that gains pins is routed again if its wires stay on the patch's layers, and
# otherwise keeps them and gets a stub
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set by_net [dict create]
foreach join $joins {
  lassign $join net_name inst_name pin_name
  if {![dict exists $reroute $net_name]} {
    dict lappend by_net $net_name [list $inst_name $pin_name]
  }
}
set cuts [dict create]
set stub_count 0
set stubs [open $out_dir/eco_stubs.txt w]
dict for {net_name pins} $by_net {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in the patched DEF"
  }
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "no instance $inst_name in the patched DEF"
    }
    set iterm [$inst findITerm $pin_name]
    lappend iterms $iterm
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  set shapes [wire_shapes $net]
  if {[wire_top $shapes] <= $top_level} {
    dict set reroute $net_name 1
    puts $stubs "reroute $net_name"
    continue
  }
  set windows [lrange [stub_window $shapes $center] 0 0]
  if {![llength $windows]} {
    fail "$net_name has wires above $top_layer and no room for a stub on $layer_names"
  }
  incr stub_count
  set stub_name eco_stub_$stub_count
  set stub [odb::dbNet_create $block $stub_name]
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $stub
  }
  set bterm [odb::dbBTerm_create $stub $stub_name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach window $windows {
    lassign $window reach layer pin_box cut shape
    odb::dbBox_create $bpin $layer {*}$pin_box
    dict lappend cuts $net_name [list $shape $cut]
    puts $stubs "stub $stub_name $net_name [$layer getName] [join $pin_box { }] [format %.1f [expr {$reach / double($dbu)}]] [join $names { }]"
  }
}
close $stubs

# Held nets become special, their wires copied shape by shape; stub windows are cut out
proc cut_rect {rect cut} {
  lassign $rect x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  set pieces {}
  if {($x2 - $x1) > ($y2 - $y1)} {
    if {$cx1 > $x1} { lappend pieces [list $x1 $y1 $cx1 $y2] }
    if {$cx2 < $x2} { lappend pieces [list $cx2 $y1 $x2 $y2] }
  } else {
    if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  }
  return $pieces
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $reroute $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial] || [string match eco_stub_* $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_cuts [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
      incr held_shapes
      continue
    }
    set pieces [list [lrange $shape 2 5]]
    foreach item $net_cuts {
      if {[lindex $item 0] eq $shape} {
        set next {}
        foreach piece $pieces {
          if {[overlaps $piece [lindex $item 1]]} {
            lappend next {*}[cut_rect $piece [lindex $item 1]]
          } else {
            lappend next $piece
          }
        }
        set pieces $next
      }
    }
    foreach piece $pieces {
      # The DEF writer takes no special rectangle that is odd both ways
      lassign $piece x1 y1 x2 y2
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        set piece [list $x1 $y1 [expr {$x2 + 1}] $y2]
      }
      odb::dbSBox_create $swire [lindex $shape 1] {*}$piece NONE
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held with $held_shapes shapes; nets to route [dict size $reroute]; stubs $stub_count"

# Route the patch on its layers alone
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  -output_drc $out_dir/eco_route_drc.rpt
write_def $out_dir/eco_scratch.def

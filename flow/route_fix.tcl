# Structural checks and ECO repairs on the routed layout, before the trunk balance
#
# The stages that run timing repair keep the synchronizer nets whole and put
# port buffers back themselves, so on a clean run nothing is found there. The
# stage stays as the last check of both, and as the place for ECOs on the
# routed database, where the nets over the fanout limit are mended: only the
# nets whose pins change are routed again.

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/trunk.tcl

read_kit_liberty
read_db $out_dir/4_route.odb
set ::clock_tree_built 1
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl
set block [ord::get_db_block]
set channel [open $report_dir/4_route_fix.rpt w]
set touched {}
global_route -start_incremental

# Reset synchronizer stages
# A first stage must drive its second stage directly, so that the whole cycle
# is left for settling. The placer's timing repair may buffer the net to
# split off a scan input; such a buffer is taken out.
set sync_nets [synchronizer_nets]
foreach net $sync_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set loads [[$inst findITerm X] getNet]
    foreach load [$loads getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    $iterm disconnect
    [$inst findITerm X] disconnect
    puts $channel "synchronizer net [$net getName]: buffer [$inst getName] taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $loads
    lappend touched $net
  }
  $net setDoNotTouch 1
}

# Port buffers
# Every data input that reaches logic must do so through a buffer of its own.
# Repair may have taken out the buffer that placement left on a port.
set added {}
foreach pair [restore_port_buffers] {
  lassign $pair port buffer
  lappend added $buffer
  puts $channel "port $port: buffer [$buffer getName] added"
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
}

# Fanout
# The Liberty's fanout limit of 8 binds every net, clock nets included. The
# tree and reset-tree stages keep it, and fail if they do not, so on a clean
# run nothing is found here. As an ECO on a routed layout, an ungated tap
# buffer over the limit hands its farthest gates to the nearest other ungated
# tap with room, and the balance stage that follows pads every tap again. Any
# other net keeps its nearest seven loads and drives the rest through a buffer
# beside them, a planned reset tree's top buffer staying on its root. A net or
# cell kept from repair is kept again after the edit.
set fanout_limit 8
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_gate_clock {iterm} {
  return [expr {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]
    && [[$iterm getMTerm] getName] eq "CLK"}]
}

set tap_buffers {}
set gates_moved 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_tap_(.+)$} [$inst getName] -> tap] && ![regexp {_(driver|repeater[0-9]+)$} $tap]} {
    dict set tap_buffers [$inst getName] [[$inst findITerm X] getNet]
  }
}
dict for {name net} $tap_buffers {
  while {[llength [net_loads $net]] > $fanout_limit} {
    set here [center [$block findInst $name]]
    set gates [lmap iterm [net_loads $net] {expr {[is_gate_clock $iterm] ? $iterm : [continue]}}]
    set far [lindex [lsort -real -decreasing -index 0 [lmap iterm $gates {
      list [distance $here [center [$iterm getInst]]] $iterm
    }]] 0 1]
    set gate_point [center [$far getInst]]
    set best ""
    dict for {other other_net} $tap_buffers {
      if {$other eq $name || [llength [net_loads $other_net]] >= $fanout_limit} {
        continue
      }
      set cost [distance $gate_point [center [$block findInst $other]]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $other $other_net]
      }
    }
    if {$best eq ""} {
      error "route fix: no ungated tap has room for [[$far getInst] getName]"
    }
    lassign $best - other other_net
    foreach object [list $net $other_net] {
      $object setDoNotTouch 0
    }
    $far disconnect
    $far connect $other_net
    foreach object [list $net $other_net] {
      $object setDoNotTouch 1
    }
    puts $channel "fanout: [[$far getInst] getName] moved from $name to $other"
    lappend touched $net $other_net
    set gates_moved 1
  }
}

# The trunk's layers and rule are set again on its nets before they are
# routed, since the layers are not kept in the database
if {$gates_moved} {
  trunk_recover
  protect_trunk clock_trunk
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [lsearch -all -inline -regexp [lmap iterm $loads {[$iterm getMTerm] getName}] {CLK$}]]} {
    continue
  }
  # A planned tree's top buffer stays on its root
  set here [center $driver]
  set far [lmap pair [lrange [lsort -real -increasing -index 0 [lmap iterm $loads {
    set cost [distance $here [center [$iterm getInst]]]
    if {[string match *_tree_top [[$iterm getInst] getName]]} {
      set cost -1
    }
    list $cost $iterm
  }]] [expr {$fanout_limit - 1}] end] {lindex $pair 1}]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${name}_fanout -net_name ${name}_fanout
  set buffer ""
  foreach iterm [net_loads $net] {
    if {[string match ${name}_fanout* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "route fix: no buffer found on [$net getName] after insertion"
  }
  $net setDoNotTouch $kept
  if {$kept} {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  lappend added $buffer
  puts $channel "fanout: [$net getName] had [llength $loads] loads, [llength $far] moved behind [$buffer getName]"
  lappend touched $net [[$buffer findITerm X] getNet]
}

# Legalize and route the touched nets again
# Cells that the legalizer moves to make room lose their wires too.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && $inst ni $added} {
    continue
  }
  puts $channel "cell $name placed or moved"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
check_placement
global_connect
reroute_nets $touched
puts $channel "nets routed again [llength $touched]"
set markers [router_markers $report_dir/4_route_fix_drc.rpt]
puts $channel "router markers $markers"
set unwired {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
puts $channel "touched nets left without wires [llength $unwired] $unwired"
close $channel
if {$markers || [llength $unwired]} {
  error "route fix: $markers router markers, [llength $unwired] nets without wires (4_route_fix.rpt)"
}
source $flow_dir/fanout.tcl
check_fanout "route fix" $report_dir/4_route_fix_fanout.rpt

extract_kit_parasitics
report_corner_timing 4_route_fix $report_dir
show_reports $report_dir {4_route_fix.rpt 4_route_fix_timing.rpt}
write_db $out_dir/4_route_fix.odb

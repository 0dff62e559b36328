# Timing modes and stage reports shared by the tree, routing and final stages

# Slack that repair aims at, in ns, in every scene: setup at the release's
# target for the 6.25 ns grade, hold at its target plus the 20 ps by which
# the flow's timing may stand off sign-off's
set setup_aim 0.30
set hold_aim 0.07

# Repair on routed wires aims this much past the aims, because the nets that it
# touches are routed and extracted again afterwards and can lose a few ps
set repair_guard 0.005

# Both modes at both corners: func gives the scenes slow and fast, shift the
# scenes shift_slow and shift_fast. The first mode named takes over the
# corners' scenes, so func is read first.
proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set slow_libraries {}
  set fast_libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_slow_* $name]} {
      lappend slow_libraries $name
    } elseif {[string match *_fast_* $name]} {
      lappend fast_libraries $name
    }
  }
  if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
  }
  set_mode func
  set ::read_constraints read_modes
}

# Clock sinks by region
# Walks each clock net from its port through buffers and inverters. A clock
# gate ends the walk of its clock and starts a region of its own, named after
# the gate (lane0, rmw3, u_search_ctrl.u_gate_config), and a trunk tap buffer
# names the region of the ungated sinks behind it (control_sw, strip2). Register and macro clock
# pins are the sinks.
proc clock_sink_walk {net region sinks_name gates_name} {
  upvar 1 $sinks_name sinks $gates_name gates
  set pending [list [list $net $region]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net region
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        lappend gates $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set next $region
        if {[regexp {^clk_core_tap_(.+)$} [$inst getName] -> tap] && ![regexp {_(driver|repeater[0-9]+)$} $tap]} {
          set next $tap
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next]
          }
        }
      } else {
        dict lappend sinks $region "[$inst getName]/$pin"
      }
    }
  }
}

proc gate_region {name} {
  if {[regexp {^u_gate_([a-z]+[0-9]*)[./]u_cell$} $name -> region]} {
    return $region
  }
  return [regsub {[./]u_cell$} [string map {/ .} $name] ""]
}

# Returns {clock {region {pin ...}}}; the regions of clk_core are its gates and trunk taps
proc clock_sinks {} {
  set block [ord::get_db_block]
  set result {}
  foreach clock {clk_core clk_smp hclk} {
    set sinks {}
    set gates {}
    clock_sink_walk [[$block findBTerm $clock] getNet] ungated sinks gates
    foreach gate $gates {
      clock_sink_walk [[$gate findITerm GCLK] getNet] [gate_region [$gate getName]] sinks gates
    }
    dict set result $clock $sinks
  }
  return $result
}

# Parasitics of a routed database are extracted, and those of a placed one
# estimated. Returns which.
proc layout_parasitics {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      extract_kit_parasitics
      return extracted
    }
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# Early and late arrival of the rising edge at a pin, in one scene
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Insertion (latest late arrival) and skew (spread of late arrivals) per clock
# and region, at both corners
proc report_clock_regions {file} {
  set channel [open $file w]
  puts $channel [format "%-9s %-9s %-6s %6s %8s %8s %8s %8s" clock region corner sinks \
    "min ns" "mean ns" "max ns" "skew ns"]
  dict for {clock regions} [clock_sinks] {
    foreach scene {slow fast} {
      set all {}
      dict for {region pins} $regions {
        set late {}
        foreach pin $pins {
          set arrival [rise_arrival $pin $scene]
          if {[llength $arrival]} {
            lappend late [lindex $arrival 1]
          }
        }
        if {![llength $late]} {
          continue
        }
        set low [tcl::mathfunc::min {*}$late]
        set high [tcl::mathfunc::max {*}$late]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts $channel [format "%-9s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $region $scene \
          [llength $late] $low $mean $high [expr {$high - $low}]]
        lappend all {*}$late
      }
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      puts $channel [format "%-9s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock all $scene \
        [llength $all] $low [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
    }
  }
  close $channel
}

# Enable setup and hold slack at each clock gate, against its early clock
proc report_gate_enables {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $file a]
  puts $channel [format "\n%-32s %-44s %8s %8s %10s %10s %10s %10s" region gate "x um" "y um" \
    "setup slow" "setup fast" "hold slow" "hold fast"]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set slacks {}
    foreach delay {max min} {
      foreach scene {slow fast} {
        set paths [find_timing_paths -path_delay $delay -scene $scene -to [get_pins $name/GATE]]
        lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      }
    }
    lappend rows [list [gate_region $name] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] {*}$slacks]
  }
  foreach row [lsort -index 0 $rows] {
    puts $channel [format "%-32s %-44s %8.1f %8.1f %10s %10s %10s %10s" {*}$row]
  }
  close $channel
}

# Setup and hold at both corners: summary, worst paths and endpoints
proc report_corner_timing {stage report_dir} {
  set summary [open $report_dir/${stage}_timing.rpt w]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1]
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set ends [find_timing_paths -path_delay $delay -scene $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      foreach path $ends {
        set total [expr {$total + [get_property $path slack]}]
      }
      set aim [expr {$check eq "setup" ? $::setup_aim : $::hold_aim}]
      puts $summary [format "%-10s %-5s worst %8.3f ns  aim %6.3f ns  %-6s tns %10.3f ns  failing ends %d" \
        $scene $check $worst $aim [expr {$worst >= $aim ? "met" : "below"}] $total [llength $ends]]
      report_checks -path_delay $delay -scene $scene -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $report_dir/${stage}_${check}_${scene}.rpt
    }
  }
  close $summary
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts {cell 0 macro 0 fill 0}
  set areas {cell 0.0 macro 0.0 fill 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
      set kind fill
    } else {
      set kind cell
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set channel [open $file w]
  puts $channel [format "core %.0f um2" $core_area]
  foreach kind {cell macro fill} {
    if {[dict get $counts $kind]} {
      puts $channel [format "%-6s %7d instances %10.0f um2 %6.1f%%" $kind [dict get $counts $kind] \
        [dict get $areas $kind] [expr {100 * [dict get $areas $kind] / $core_area}]]
    }
  }
  puts $channel [format "utilization %.1f%% (cells and macros)" \
    [expr {100 * ([dict get $areas cell] + [dict get $areas macro]) / $core_area}]]
  close $channel
}

# Routes the given nets again inside an incremental global route that the
# caller has started: their wires go, the global route ends, and the detailed
# router wires them
proc reroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}

# Router check afresh, returning the marker count
proc router_markers {file} {
  detailed_route -check_only -output_drc $file
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

proc write_counts {file markers} {
  set channel [open $file w]
  puts $channel "router violations $markers"
  puts $channel "antenna violations [check_antennas]"
  puts $channel "wiring faults [check_wiring]"
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  puts $channel "unconnected supply pins $loose"
  close $channel
}

proc show_reports {report_dir files} {
  foreach file $files {
    set channel [open $report_dir/$file]
    puts "== $file\n[string trim [read $channel]]"
    close $channel
  }
}

# First stages of the reset synchronizers, whose nets must run to the second
# stage with no buffer, so that the whole cycle is left for settling
proc synchronizer_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {(_reset|\.u_core_release)\.stage1$} [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Port buffers
# Every data input that reaches logic must do so through a buffer of its own,
# and timing repair can take out the one that placement left. Each port whose
# net reaches other cells gets a kept buffer again. Returns {port buffer} pairs.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set data_inputs [lmap port [all_inputs -no_clocks] {get_name $port}]
  set added {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] ni $data_inputs} {
      continue
    }
    set logic 0
    foreach load [$net getITerms] {
      if {![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {!$logic} {
      continue
    }
    # Bus bits lose their brackets in the new names, which the router otherwise
    # left unwired (scan_in[8] on route15).
    set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]
    lappend added [list [$port getName] [[lindex [[$port getNet] getITerms] 0] getInst]]
  }
  return $added
}

# Routing margin after global route
# For each named box {name {x0 y0 x1 y1}} in um, the gcells whose middle lies
# in it, and on each routing layer the least margin (capacity less usage, in
# tracks) and the gcells left with none. Gcells under macros have no capacity
# and are not counted. Returns {name {layer {least bare}}}.
proc route_margins {boxes layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set result {}
  foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach layer_name $layers {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set least ""
      set bare 0
      for {set i 0} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i] + $step_x / 2.0) / $dbu}]
        if {$x < $x0 || $x > $x1} {
          continue
        }
        for {set j 0} {$j < [llength $ys]} {incr j} {
          set y [expr {([lindex $ys $j] + $step_y / 2.0) / $dbu}]
          if {$y < $y0 || $y > $y1} {
            continue
          }
          set capacity [$grid getCapacity $layer $i $j]
          if {$capacity <= 0} {
            continue
          }
          set margin [expr {int($capacity - [$grid getUsage $layer $i $j])}]
          if {$least eq "" || $margin < $least} {
            set least $margin
          }
          if {$margin < 1} {
            incr bare
          }
        }
      }
      dict set result $name $layer_name [list $least $bare]
    }
  }
  return $result
}

# Worst slack of each scene and check, {scene {setup worst hold worst}}
proc worst_slacks {} {
  set result {}
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1]
      if {![llength $paths]} {
        error "timing: no $check path at $scene"
      }
      dict set result $scene $check [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
  }
  return $result
}

# Repair on the extracted wires of every scene
# Cells that repair adds, sizes or the legalizer moves lose their wires, and
# only those nets are routed again. The routed wires of a repaired net can take
# back more than the guard (11 ps of hold at an SRAM input in route25), so the
# repair runs again on the new extraction, up to three passes. Returns the nets
# routed again.
proc repair_extracted {} {
  set block [ord::get_db_block]
  set rerouted {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin [expr {$::setup_aim + $::repair_guard}] -skip_pin_swap
    repair_timing -hold -hold_margin [expr {$::hold_aim + $::repair_guard}] -hold_missed_only
    foreach pair [restore_port_buffers] {
      puts "port buffer on [lindex $pair 0] put back"
    }
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
      }
      lappend touched {*}[inst_nets $inst]
    }
    if {![llength $touched]} {
      global_route -end_incremental
      break
    }
    lappend rerouted {*}[place_and_reroute $touched]
    extract_kit_parasitics
    set summary [timing_summary]
    set below [expr {[failing_ends $summary setup] + [failing_ends $summary hold]}]
    puts "repair pass $pass: [llength $touched] nets changed, $below ends below the aims"
    if {$below == 0} {
      break
    }
  }
  return [lsort -unique $rerouted]
}

# Worst slack and the ends below the aim by scene and check
proc timing_summary {} {
  set summary {}
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay aim} [list setup max $::setup_aim hold min $::hold_aim] {
      set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1]
      if {![llength $paths]} {
        error "timing: no $check path at $scene"
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set ends [find_timing_paths -path_delay $delay -scene $scene -slack_max $aim -group_path_count 100000 \
        -endpoint_path_count 1]
      dict set summary $scene $check [list $worst [llength $ends]]
    }
  }
  return $summary
}

# Ends below the aim of one check, summed over the scenes
proc failing_ends {summary check} {
  set count 0
  dict for {scene checks} $summary {
    incr count [lindex [dict get $checks $check] 1]
  }
  return $count
}

proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Legalizes after edits and routes again the given nets and those of every
# cell that the legalizer moves; global_route -start_incremental must come
# before the edits. Returns the nets routed again.
proc place_and_reroute {touched} {
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      lappend touched {*}[inst_nets $inst]
    }
  }
  set touched [lsort -unique $touched]
  global_connect
  reroute_nets $touched
  return $touched
}

# Removes the floorplan's partial blockages, which no DEF can carry
proc remove_density_caps {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

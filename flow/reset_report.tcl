# Reset networks of a placed or routed database: sinks, buffer depth, arrival, recovery and removal

set flow_dir [file dirname [file normalize [info script]]]
set database $::env(DB)
set report_dir $::env(REPORT_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {![file exists $database]} {
  error "reset report: no database '$database'"
}
file mkdir $report_dir
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock tree counts as built once the clk_core pin no longer reaches a flop directly
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm D] ne "NULL"} {
    set ::clock_tree_built 0
    break
  }
}
read_modes
set_kit_parasitics

set parasitics [layout_parasitics]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin]} {
    lappend unannotated $pin
  }
}

# Resets of the RTL
# Each synchronizer is found by its second stage, and its network starts at that
# flop's output. The bus reset has no synchronizer in hclk and starts at its pin.
# The pins listed with each are the raw resets that test_mode passes in scan shift.
set resets {
  core       u_core_reset              clk_core "rst_core_n"
  sample     u_smp_reset               clk_smp  "rst_smp_n"
  smp_xing   u_smp_xing_reset          clk_smp  "rst_smp_n rst_core_n"
  core_xing  u_core_xing_reset         clk_core "rst_smp_n rst_core_n"
  bridge     u_bus_core_reset          clk_core "hresetn rst_core_n"
  core_up    u_ahb_regs.u_core_release hclk     "rst_core_n"
  bus        hresetn                   hclk     ""
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# Every reset synchronizer in the netlist must be one of the list, so that a
# new one cannot go unmeasured. A synchronizer is a pair of flops named stage1
# and stage2 with asynchronous resets, the second taking the first's output.
set listed [lmap {label source clock pins} $resets {set source}]
set found {}
foreach inst [$block getInsts] {
  if {![regexp {^(.+)\.stage2\$} [$inst getName] -> prefix] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set first NULL
  foreach other [$block getInsts] {
    if {[string first "$prefix.stage1\$" [$other getName]] == 0 && [is_flop $other]} {
      set first $other
    }
  }
  if {$first eq "NULL" || [$first findITerm Q] eq "NULL" || [$first findITerm RESET_B] eq "NULL"
      || [$inst findITerm RESET_B] eq "NULL"} {
    continue
  }
  set between [[$first findITerm Q] getNet]
  if {$between eq "NULL" || $between ne [[$inst findITerm D] getNet]} {
    continue
  }
  lappend found $prefix
  if {$prefix ni $listed} {
    error "reset report: synchronizer $prefix is in the netlist but not in the list of resets"
  }
}

proc stage2_of {prefix} {
  foreach inst [$::block getInsts] {
    if {[string first "$prefix.stage2\$" [$inst getName]] == 0 && [is_flop $inst]} {
      return $inst
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc unit_of {name} {
  set name [string map {\\ {}} [file dirname $name]]
  if {![regexp {^([^.]+)\.} $name -> top]} {
    return top
  }
  return [regsub {\[\d+\]$} $top {}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Network walk
# From the start net through buffers, inverters and delay cells. A flop's
# reset pin is a sink. A synchronizer's output gate, the AND-OR with the raw
# pin under test_mode, is passed once. Any other gate or flop input is a data
# load, where the walk stops. Each sink keeps its count of buffers and the
# longest run of them that drive one load each.
proc walk_network {start_net gates_allowed} {
  set sinks {}
  set data_loads {}
  set sram_pins {}
  set buffers {}
  set gates {}
  set pending [list [list $start_net 0 0 0 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth run longest levels
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      error "reset report: net [$net getName] reached twice"
    }
    dict set seen [$net getName] 1
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set full "[$inst getName]/$pin"
      if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [list $full $depth]
      } elseif {[is_flop $inst]} {
        if {$pin in {RESET_B SET_B}} {
          lappend sinks [list $full $depth [expr {max($run, $longest)}]]
        } else {
          lappend data_loads $full
        }
      } elseif {[is_buffer $master]} {
        set next_run [expr {[llength $loads] == 1 ? $run + 1 : 1}]
        lappend buffers [list $inst [expr {$depth + 1}]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}] $next_run [expr {max($longest, $next_run)}] $levels]
          }
        }
      } elseif {$levels < $gates_allowed} {
        lappend gates $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $depth 0 $longest [expr {$levels + 1}]]
          }
        }
      } else {
        lappend data_loads $full
      }
    }
  }
  return [list $sinks $data_loads $sram_pins $buffers $gates]
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc format_ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set report [open $report_dir/reset_network.rpt w]
set paths_file $report_dir/reset_paths.rpt
file delete -force $paths_file
puts $report "Reset networks of $database, parasitics $parasitics"
puts $report "Depth counts the buffers, inverters and delay cells from the source to a reset pin."
puts $report "Arrival is the release (rising) edge at the reset pins, from the launching clock edge at its pin.\n"

set failures {}
set summary {}
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach {label source clock raw_pins} $resets {
  # Start of the network
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    if {[$port getNet] eq "NULL"} {
      lappend failures "$label: port $source drives nothing"
      continue
    }
    set start_net [$port getNet]
    set start_name $source
    set path_start [list -from [get_ports $source]]
    set gates_allowed 0
  } else {
    set stage2 [stage2_of $source]
    if {$stage2 eq "NULL"} {
      lappend failures "$label: no synchronizer $source in the netlist"
      continue
    }
    set start_net [[$stage2 findITerm Q] getNet]
    set start_name "[$stage2 getName]/Q"
    set path_start [list -through [get_pins $start_name]]
    set gates_allowed 1
  }
  lassign [walk_network $start_net $gates_allowed] sinks data_loads sram_pins buffers gates

  puts $report [string repeat = 100]
  puts $report "$label reset: $source ($clock), network from $start_name"
  puts $report [format "reset pins %d, SRAM pins %d, data loads %d, buffers %d" \
    [llength $sinks] [llength $sram_pins] [llength $data_loads] [llength $buffers]]
  foreach gate $gates {
    puts $report "output gate [$gate getName] ([[$gate getMaster] getName]) at [format {%.1f %.1f} {*}[location $gate]] um"
  }
  if {[llength $data_loads]} {
    puts $report "data loads: [lrange $data_loads 0 9][expr {[llength $data_loads] > 10 ? " ..." : ""}]"
  }
  if {[llength $sinks] == 0} {
    puts $report "no reset pins: the synchronizer's output is used as data\n"
    lappend summary [format "%-10s %-26s %5d flops, output used as data (%d loads)" $label $source 0 [llength $data_loads]]
    if {[llength $data_loads] == 0} {
      lappend failures "$label: $source drives nothing"
    }
    continue
  }

  # Tree shape
  set depths [lmap sink $sinks {lindex $sink 1}]
  set max_depth [tcl::mathfunc::max {*}$depths]
  set min_depth [tcl::mathfunc::min {*}$depths]
  set longest_run [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
  set histogram {}
  foreach depth $depths {
    dict incr histogram $depth
  }
  puts $report "depth $min_depth to $max_depth, longest run of buffers with one load each $longest_run"
  puts $report "reset pins by depth: [join [lmap depth [lsort -integer [dict keys $histogram]] {string cat $depth: [dict get $histogram $depth]}] {, }]"
  set kinds {}
  foreach item $buffers {
    set inst [lindex $item 0]
    if {[string match *_tree_* [$inst getName]]} {
      set kind "planned tree"
    } else {
      set kind [expr {[regexp {^([a-z_]+?)_?[0-9]+$} [$inst getName] -> prefix] ? $prefix : "synthesis"}]
    }
    dict incr kinds $kind
  }
  puts $report "buffers by origin (instance name): [join [lmap kind [lsort [dict keys $kinds]] {string cat $kind " " [dict get $kinds $kind]}] {, }]"
  set wire 0.0
  set wired 0
  set nets [list $start_net]
  foreach item [concat $buffers [lmap gate $gates {list $gate 0}]] {
    foreach output [[lindex $item 0] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $nets {
    set wire_object [$net getWire]
    if {$wire_object ne "NULL"} {
      set wire [expr {$wire + double([$wire_object getLength]) / $dbu}]
      incr wired
    }
  }
  puts $report [format "nets %d, routed %d, wire %.0f um" [llength $nets] $wired $wire]

  # Parasitics on every net of the network
  set missing 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $unannotated} {
        incr missing
      }
    }
  }
  if {$missing} {
    lappend failures "$label: $missing nets of the network have no parasitics"
  }

  # Timing of the release at every reset pin, per scene
  # Every path of one scene leaves the source at the same time, so the network's
  # own delay is the arrival less the source's on the worst path.
  set pins [get_pins [lmap sink $sinks {lindex $sink 0}]]
  set timing {}
  foreach scene $scenes {
    foreach {check delay} {recovery max removal min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene {*}$path_start -to $pins \
        -group_path_count 100000 -endpoint_path_count 1]
      set arrivals [lmap path $paths {get_property $path arrival}]
      set worst [worst_of $paths]
      set slack ""
      set edge ""
      set source_arrival ""
      if {$worst ne ""} {
        set slack [get_property $worst slack]
        set edge [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
        foreach point [get_property $worst points] {
          if {[get_full_name [get_property $point pin]] eq [string map {\\ {}} $start_name]} {
            set source_arrival [get_property $point arrival]
          }
        }
        if {$source_arrival eq ""} {
          lappend failures "$label: the worst $delay path at $scene does not pass $start_name"
          set source_arrival $edge
        }
        with_output_to_variable path_text [list report_checks -path_delay $delay -scene $scene {*}$path_start \
          -to [get_property $worst endpoint] -digits 3]
        if {![string match "*$check check*" $path_text]} {
          lappend failures "$label: the worst $delay path at $scene is not a $check check"
        }
        set channel [open $paths_file a]
        puts $channel "== $label $check $scene\n$path_text"
        close $channel
      }
      dict set timing $scene $check [list [llength $paths] $slack $edge \
        [expr {$edge eq "" ? "" : $edge - $source_arrival}]]
    }
  }

  puts $report [format "\n%-11s %6s %9s %9s %9s %6s %9s %9s %9s" scene timed recovery latest network \
    timed removal earliest network]
  foreach scene $scenes {
    lassign [dict get $timing $scene recovery] late_count recovery_slack latest late_network
    lassign [dict get $timing $scene removal] early_count removal_slack earliest early_network
    puts $report [format "%-11s %6d %9s %9s %9s %6d %9s %9s %9s" $scene \
      $late_count [format_ns $recovery_slack] [format_ns $latest] [format_ns $late_network] \
      $early_count [format_ns $removal_slack] [format_ns $earliest] [format_ns $early_network]]
    if {$late_count == 0 || $early_count == 0} {
      lappend failures "$label: no recovery or removal path timed at $scene"
    } elseif {$late_count < [llength $sinks] || $early_count < [llength $sinks]} {
      lappend failures "$label: only $late_count and $early_count of [llength $sinks] reset pins timed at $scene"
    }
  }

  # Raw pins under test_mode, timed by their bounds in shift
  if {[llength $raw_pins]} {
    set raw [get_ports $raw_pins]
    foreach scene {shift_slow shift_fast} {
      set paths [find_timing_paths -path_delay max -scene $scene -from $raw -to $pins \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst [worst_of $paths]
      puts $report [format "pins %s to the reset pins at %s: %d timed, worst slack %s" \
        [join $raw_pins " and "] $scene [llength $paths] [format_ns [expr {$worst eq "" ? "" : [get_property $worst slack]}]]]
    }
  }

  # Reset pins by unit
  set units {}
  foreach sink $sinks {
    dict lappend units [unit_of [lindex $sink 0]] $sink
  }
  set slow_arrivals {}
  foreach path [find_timing_paths -path_delay max -scene slow {*}$path_start -to $pins \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set slow_arrivals [get_full_name [get_property $path endpoint]] [list [get_property $path arrival] [get_property $path slack]]
  }
  puts $report [format "\n%-18s %6s %7s %10s %10s %17s %17s" unit pins depth "latest" "recovery" "x um" "y um"]
  foreach unit [lsort [dict keys $units]] {
    set unit_sinks [dict get $units $unit]
    set unit_depths [lmap sink $unit_sinks {lindex $sink 1}]
    set late {}
    set slacks {}
    set xs {}
    set ys {}
    foreach sink $unit_sinks {
      set name [string map {\\ {}} [lindex $sink 0]]
      if {[dict exists $slow_arrivals $name]} {
        lassign [dict get $slow_arrivals $name] arrival slack
        lappend late $arrival
        lappend slacks $slack
      }
      lassign [location [$block findInst [file dirname [lindex $sink 0]]]] x y
      lappend xs $x
      lappend ys $y
    }
    puts $report [format "%-18s %6d %3d-%-3d %10s %10s %8.0f-%-8.0f %8.0f-%-8.0f" $unit [llength $unit_sinks] \
      [tcl::mathfunc::min {*}$unit_depths] [tcl::mathfunc::max {*}$unit_depths] \
      [format_ns [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}]] \
      [format_ns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  puts $report ""

  lassign [dict get $timing slow recovery] - slow_recovery slow_latest slow_network
  lassign [dict get $timing fast recovery] - fast_recovery
  lassign [dict get $timing slow removal] - slow_removal
  lassign [dict get $timing fast removal] - fast_removal
  lappend summary [format "%-10s %-26s %5d flops, depth %2d, latest %s ns (network %s), recovery %s / %s, removal %s / %s ns (slow / fast)" \
    $label $source [llength $sinks] $max_depth [format_ns $slow_latest] [format_ns $slow_network] [format_ns $slow_recovery] [format_ns $fast_recovery] \
    [format_ns $slow_removal] [format_ns $fast_removal]]
}

foreach prefix $listed {
  if {[$block findBTerm $prefix] eq "NULL" && [stage2_of $prefix] ne "NULL" && $prefix ni $found} {
    lappend failures "$prefix: its stage2 flop does not take a stage1 flop's output"
  }
}
set failures [lsort -unique $failures]
puts $report [string repeat = 100]
puts $report [join $summary "\n"]
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

puts [join $summary "\n"]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "reset report: [llength $failures] failures, see $report_dir/reset_network.rpt"
}
puts "reset network: measured, report in $report_dir/reset_network.rpt"

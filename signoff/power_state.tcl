# Power of one operating state at one corner, from its simulation window on the routed layout

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl
source $flow_dir/views_corners.tcl

set corner $::env(CORNER)
set out $::env(OUT)
set failures {}

read_corner_liberty $corner
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set scene [lindex [sta::scenes] 0]

# Parasitics of the corner, as every timing run of the flow reads them
extract_kit_parasitics [dict create [$scene name] $corner]

# Activity of the window
# The dump holds the block's nets, so each net gives its pins their activity.
# The report has no vcd line when the window annotates nothing.
read_vcd -scope power_tb/dut -nets -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) $::env(VCD)
with_output_to_variable annotation report_activity_annotation
if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
  puts "FAIL power: unreadable activity annotation\n$annotation"
  exit 1
}
if {![regexp -line {^vcd\s+([0-9]+)$} $annotation -> annotated]} {
  set annotated 0
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
  lappend failures "the window annotates $annotated of $pins pins"
}

# Groups as the power report forms them
with_output_to_variable text {report_power -scene $scene -format json -digits 6}
set group_names {Clock Sequential Combinational Macro}
set groups {}
foreach group [concat $group_names Total] {
  set pattern [format {"%s": \{[^\}]*"total": ([-+0-9.e]+)} $group]
  if {![regexp $pattern $text -> total]} {
    puts "FAIL power: no $group group in the power report"
    exit 1
  }
  dict set groups $group $total
}

# Clock networks
# Each clock is walked from its port through buffers, inverters and the
# regional gates. Register and SRAM clock pins end the walk and give the
# instance its clock.
set block [ord::get_db_block]
set clock_names {clk_core clk_smp hclk}
set network {}
set clock_pins {}
foreach clock $clock_names {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      dict set clock_pins $name [[$iterm getMTerm] getName] $clock
      if {[regexp {^sg13g2_(buf|inv)_|^sg13g2_s?lgcp_} $master]} {
        dict set network $name $clock
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# Class of each master
set class_of_master {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set name [$cell getName]
    set library_cell [get_lib_cells -quiet */$name]
    if {$library_cell eq "" || [string match sg13g2_fill_* $name]} {
      dict set class_of_master $name none
    } elseif {[get_property $library_cell is_memory] || [$cell getType] eq "BLOCK"} {
      dict set class_of_master $name Macro
    } elseif {[get_property $library_cell is_sequential]} {
      dict set class_of_master $name Sequential
    } else {
      dict set class_of_master $name Combinational
    }
  }
}

proc instance_class {inst} {
  global class_of_master network
  if {[dict exists $network [$inst getName]]} {
    return Clock
  }
  return [dict get $class_of_master [[$inst getMaster] getName]]
}

# Logic by the clock of the registers it feeds
# A cell's clock is that of the registers, SRAM ports and gate enables in its
# fan-out cone, found by walking back from their data pins. An SRAM data pin
# belongs to the clock pin of its own port (A_ or B_). A cell that feeds
# several clocks is shared out equally between them.
proc net_driver {net} {
  global driver_cache
  if {[dict exists $driver_cache $net]} {
    return [dict get $driver_cache $net]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  dict set driver_cache $net $driver
  return $driver
}

set driver_cache {}
set logic_clocks {}
foreach name [dict keys $clock_pins] {
  set inst [$block findInst $name]
  set pin_clocks [dict get $clock_pins $name]
  set pending {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || [dict exists $pin_clocks $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [lindex [dict values $pin_clocks] 0]
    if {[regexp {^([AB])_} $pin -> port] && [dict exists $pin_clocks ${port}_CLK]} {
      set clock [dict get $pin_clocks ${port}_CLK]
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne ""} {
      lappend pending $driver $clock
    }
  }
  while {[llength $pending]} {
    set clock [lindex $pending end]
    set driver [lindex $pending end-1]
    set pending [lrange $pending 0 end-2]
    set driver_name [$driver getName]
    if {[instance_class $driver] ne "Combinational"
        || ([dict exists $logic_clocks $driver_name] && $clock in [dict get $logic_clocks $driver_name])} {
      continue
    }
    dict lappend logic_clocks $driver_name $clock
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set next [net_driver [$iterm getNet]]
        if {$next ne ""} {
          lappend pending $next $clock
        }
      }
    }
  }
}

# Spare flops have their clock pin tied, and only they may be on no clock.
proc clock_tied {inst} {
  set tied 0
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        return 0
      }
      set tied 1
    }
  }
  return $tied
}

# Instance power by class and clock, in mW
# The sample buffer's single instance goes to clk_core, whose port reads it
# ten times for each write.
set domains [concat $clock_names none]
foreach class $group_names {
  foreach domain $domains {
    dict set split $class $domain 0.0
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  set class [instance_class $inst]
  if {$class eq "none"} {
    continue
  }
  set name [$inst getName]
  set power [expr {1000.0 * [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
  set shares {}
  if {$class eq "Clock"} {
    set shares [list [dict get $network $name]]
  } elseif {$class eq "Combinational"} {
    if {[dict exists $logic_clocks $name]} {
      set shares [dict get $logic_clocks $name]
    }
  } elseif {[dict exists $clock_pins $name]} {
    set pin_clocks [dict values [dict get $clock_pins $name]]
    set shares [expr {"clk_core" in $pin_clocks ? "clk_core" : [lindex $pin_clocks 0]}]
  }
  if {![llength $shares]} {
    set shares none
    if {$class ne "Combinational" && ![clock_tied $inst]} {
      lappend unclocked $name
    }
  }
  foreach domain $shares {
    dict set split $class $domain [expr {[dict get $split $class $domain] + $power / [llength $shares]}]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers or SRAMs on no clock, such as [lrange $unclocked 0 4]"
}

# The split must add up to the report's groups
foreach class $group_names {
  set reported [expr {1000.0 * [dict get $groups $class]}]
  set summed 0.0
  foreach domain $domains {
    set summed [expr {$summed + [dict get $split $class $domain]}]
  }
  if {abs($summed - $reported) > 0.001 + 0.002 * $reported} {
    lappend failures [format "%s: instances add up to %.4f mW, the report gives %.4f mW" $class $summed $reported]
  }
}

# Results, one line per figure
set channel [open $out w]
puts $channel "pins\t$pins\t$annotated"
puts $channel "window\t$::env(BEGIN_PS)\t$::env(END_PS)"
foreach class $group_names {
  puts $channel [format "group\t%s\t%.4f" $class [expr {1000.0 * [dict get $groups $class]}]]
}
puts $channel [format "group\tTotal\t%.4f" [expr {1000.0 * [dict get $groups Total]}]]
foreach class $group_names {
  foreach domain $domains {
    puts $channel [format "split\t%s\t%s\t%.4f" $class $domain [dict get $split $class $domain]]
  }
}
close $channel

foreach failure $failures {
  puts "FAIL power: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "power %s %s: %.2f mW, %d of %d pins annotated" $::env(STATE) $corner \
  [expr {1000.0 * [dict get $groups Total]}] $annotated $pins]

# Spare cells of a patched layout against the released one

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
source $flow_dir/eco_patch.tcl

set patch_file $::env(PATCH)
set start_db $::env(START_DB)
set patched_db $::env(DATABASE)
set spare_pattern "^${spare_prefix}_(\[a-z0-9\]+)_(\\d+)_(\[a-z0-9\]+)\$"
set tree_cells {^sg13g2_(s?lgcp|buf|inv)_}

set lines [read_patch $patch_file]
set used [patch_spares $lines]
if {![dict size $used]} {
  error "eco spares: $patch_file names no spare cell"
}

set findings {}
set faulty [dict create]
proc finding {inst text} {
  lappend ::findings "$inst: $text"
  dict set ::faulty $inst 1
}

# Registers by their name in the RTL, as the patch names them
proc register_index {block} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> base]} {
      dict set registers $base $inst
    }
  }
  return $registers
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc main_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q_N"} {
      return $iterm
    }
  }
  return ""
}

# Pins on a net other than the given one
proc other_pins {net iterm} {
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

# Tie cell on a pin's net, if a tie cell is its only driver
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $::spare_tie_cell} {
    return ""
  }
  return [[lindex $drivers 0] getName]
}

# Nets reached from a net through buffers, inverters and clock gates
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp $::tree_cells [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Spares of the released layout and the nets that the patch takes from it
read_db $start_db
set block [ord::get_db_block]
set start [dict create]
set start_ties [dict create]
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> region index role]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $region $index $role]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set start_ties "[$inst getName] [[$iterm getMTerm] getName]" [tie_of $iterm]
    }
  }
}
if {![dict size $start]} {
  error "eco spares: no spare cell in $start_db"
}
set registers [register_index $block]
set was [dict create]
set moved_loads [dict create]
foreach entry $lines {
  set line [lindex $entry 1]
  switch [lindex $line 0] {
    drive {
      lassign $line - register pin
      if {[dict exists $registers $register] && [set iterm [[dict get $registers $register] findITerm $pin]] ne "NULL"} {
        dict set was "$register $pin" [net_name $iterm]
      }
    }
    loads {
      lassign $line - name spare
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        finding $spare "the patch moves the loads of $name, which $start_db does not hold"
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend moved_loads $spare [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
}
ord::clear

read_db $patched_db
set block [ord::get_db_block]
set registers [register_index $block]
set flop_clocks [dict create]
dict for {inst clock} [spare_flop_clocks] {
  dict set flop_clocks [$inst getName] $clock
}

# Every spare and tie cell where it was
foreach {name place} $start {
  lassign $place master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    finding $name "missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    finding $name "is [[$inst getMaster] getName], was $master"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    finding $name "moved from $location $orient to [$inst getLocation] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    finding $name "is [$inst getPlacementStatus], not fixed"
  }
}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && ![dict exists $start [$inst getName]]} {
    finding [$inst getName] "is not in $start_db"
  }
}

# Pins that the patch wires, with the nets it gives them
set wired [dict create]
foreach entry $lines {
  set line [lindex $entry 1]
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  lassign $line - spare pin source
  lassign $source kind name extra
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    finding $spare "the patch connects $pin, which the layout does not hold"
    continue
  }
  dict set wired "$spare $pin" 1
  set iterm [$inst findITerm $pin]
  set nets {}
  switch $kind {
    net {
      set nets [list $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        set nets [list [$net getName]]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set nets [list [net_name [main_output [[lindex $loads 0] getInst]]]]
        }
      }
    }
    out {
      set driver [$block findInst $name]
      if {$driver ne "NULL" && [main_output $driver] ne ""} {
        set nets [list [net_name [main_output $driver]]]
      }
    }
    was {
      if {[dict exists $was "$name $extra"]} {
        set nets [list [dict get $was "$name $extra"]]
      }
    }
    clock {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set nets [tree_nets [$bterm getNet]]
      }
    }
    reset {
      if {[dict exists $registers $name] && [set reset [[dict get $registers $name] findITerm RESET_B]] ne "NULL"} {
        set root [$reset getNet]
        while {1} {
          set driver ""
          foreach other [$root getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            break
          }
          set input ""
          foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
              set input [$other getNet]
            }
          }
          if {$input eq ""} {
            break
          }
          set root $input
        }
        set nets [tree_nets $root]
      }
    }
  }
  set actual [net_name $iterm]
  if {$actual ne "" && $actual in $nets} {
    continue
  }
  set tie [tie_of $iterm]
  if {$tie ne ""} {
    set place "is still tied ($tie)"
  } else {
    set place "is on [expr {$actual eq "" ? "no net" : $actual}]"
  }
  set missing [expr {[llength $nets] && "" ni $nets ? "" : ", which has no net in the layout"}]
  finding $spare "$pin $place, the patch gives it $source$missing"
  dict set wired "$spare $pin" 0
}

# Registers and loads that the used spares drive
foreach entry $lines {
  set line [lindex $entry 1]
  if {[lindex $line 0] ne "drive"} {
    continue
  }
  lassign $line - register pin spare
  set inst [$block findInst $spare]
  set output [expr {$inst eq "NULL" ? "" : [main_output $inst]}]
  if {![dict exists $registers $register] || [set iterm [[dict get $registers $register] findITerm $pin]] eq "NULL"} {
    finding $spare "drives $register $pin, which the layout does not hold"
  } elseif {$output eq "" || [net_name $iterm] ne [net_name $output]} {
    finding $spare "$register $pin is on [net_name $iterm], not on the spare's output"
  }
}
dict for {spare loads} $moved_loads {
  set inst [$block findInst $spare]
  set output [expr {$inst eq "NULL" ? "" : [net_name [main_output $inst]]}]
  foreach load $loads {
    lassign $load name pin
    set load_inst [$block findInst $name]
    if {$load_inst eq "NULL" || [$load_inst findITerm $pin] eq "NULL"} {
      finding $spare "load $name/$pin is gone"
    } elseif {$output eq "" || [net_name [$load_inst findITerm $pin]] ne $output} {
      finding $spare "load $name/$pin is on [net_name [$load_inst findITerm $pin]], not on the spare's output"
    }
  }
}

# Used spares: inputs left alone still tied, the output driving, the other outputs open
dict for {spare heading} $used {
  set inst [$block findInst $spare]
  if {![dict exists $start $spare] || $inst eq "NULL"} {
    finding $spare "the patch names it, but it is not a spare of $start_db and $patched_db"
    continue
  }
  lassign [dict get $start $spare] - - - region index
  set clock [spare_domain $region]
  if {[dict exists $wired "$spare CLK"] && [dict get $wired "$spare CLK"]} {
    if {![dict exists $flop_clocks $spare]} {
      finding $spare "CLK reaches no clock pin"
    } elseif {[dict get $flop_clocks $spare] ne $clock} {
      finding $spare "is on [dict get $flop_clocks $spare], the region's clock is $clock"
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![dict exists $wired "$spare $pin"]} {
      if {![regexp "^${spare_prefix}_${region}_${index}_tie\\d+\$" [tie_of $iterm]]} {
        finding $spare "$pin is not wired by the patch and not tied in its group (on [net_name $iterm])"
      }
    } elseif {[$iterm isOutputSignal] && $iterm eq [main_output $inst]} {
      if {![llength [other_pins [$iterm getNet] $iterm]]} {
        finding $spare "$pin drives nothing"
      }
    } elseif {[$iterm isOutputSignal] && [llength [other_pins [$iterm getNet] $iterm]]} {
      finding $spare "$pin is not open ([join [other_pins [$iterm getNet] $iterm] {, }])"
    }
  }
}

# The others whole: inputs on their own tie cells, outputs open, off every clock
dict for {name place} $start {
  lassign $place - - - region index role
  set inst [$block findInst $name]
  if {[dict exists $used $name] || [string match tie* $role] || $inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set tie [tie_of $iterm]
      if {![regexp "^${spare_prefix}_${region}_${index}_tie\\d+\$" $tie]} {
        finding $name "$pin is not tied in its group (on [expr {[net_name $iterm] eq "" ? "no net" : [net_name $iterm]}])"
      } elseif {$tie ne [dict get $start_ties "$name $pin"]} {
        finding $name "$pin moved from [dict get $start_ties "$name $pin"] to $tie"
      }
    } elseif {[$iterm isOutputSignal] && [llength [other_pins [$iterm getNet] $iterm]]} {
      finding $name "$pin is not open ([join [other_pins [$iterm getNet] $iterm] {, }])"
    }
  }
  if {[dict exists $flop_clocks $name]} {
    finding $name "is on [dict get $flop_clocks $name]"
  }
}

# Tie cells drive their own group only
dict for {name place} $start {
  lassign $place - - - region index role
  set inst [$block findInst $name]
  if {![string match tie* $role] || $inst eq "NULL"} {
    continue
  }
  set output [$inst findITerm L_LO]
  if {$output eq "NULL"} {
    continue
  }
  foreach pin [other_pins [$output getNet] $output] {
    if {![string match "${spare_prefix}_${region}_${index}_*" $pin]} {
      finding $name "drives $pin, outside its group"
    }
  }
}

# Report
set report [open $::env(REPORT) w]
puts $report "spare cells of $patched_db after [file tail $patch_file], against $start_db"
puts $report ""
puts $report [format "%-10s %6s %6s %6s %6s %6s %6s %8s" region groups spares used left whole ties findings]
set totals {0 0 0 0 0 0 0}
set regions [dict keys [dict create {*}$spare_groups]]
foreach {name place} $start {
  if {[lindex $place 3] ni $regions} {
    lappend regions [lindex $place 3]
  }
}
foreach region $regions {
  set groups [dict create]
  set spares 0
  set taken 0
  set left 0
  set ties 0
  set faults 0
  dict for {name place} $start {
    lassign $place - - - place_region index role
    if {$place_region ne $region} {
      continue
    }
    dict incr groups $index 0
    if {[dict exists $used $name] || [dict exists $faulty $name]} {
      dict set groups $index 1
    }
    set clean [expr {![dict exists $faulty $name]}]
    incr faults [expr {!$clean}]
    if {[string match tie* $role]} {
      incr ties $clean
    } else {
      incr spares
      incr taken [expr {[dict exists $used $name] && $clean}]
      incr left [expr {![dict exists $used $name] && $clean}]
    }
  }
  set whole [llength [lsearch -all [dict values $groups] 0]]
  set counts [list [dict size $groups] $spares $taken $left $whole $ties $faults]
  puts $report [format "%-10s %6d %6d %6d %6d %6d %6d %8d" $region {*}$counts]
  set totals [lmap total $totals count $counts {expr {$total + $count}}]
}
puts $report [format "%-10s %6d %6d %6d %6d %6d %6d %8d" total {*}$totals]
puts $report ""
puts $report "Used spares are wired as the patch says, left spares are whole and tied, whole groups"
puts $report "are those the patch left alone, and ties are tie cells in place that drive their own"
puts $report "group only. Findings count the cells with one or more findings."
puts $report ""
puts $report "spares used"
foreach spare [lsort [dict keys $used]] {
  set inst [$block findInst $spare]
  set output [expr {$inst eq "NULL" ? "" : [main_output $inst]}]
  set loads [expr {$output eq "" ? 0 : [llength [other_pins [$output getNet] $output]]}]
  puts $report [format "  %-20s %-16s %-28s %2d loads  %s" $spare \
    [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}] [expr {$output eq "" ? "" : [net_name $output]}] $loads [dict get $used $spare]]
}
puts $report ""
foreach item $findings {
  puts $report "FAIL $item"
  puts "FAIL $item"
}
set plural [expr {[llength $findings] == 1 ? "finding" : "findings"}]
if {[llength $findings]} {
  puts $report "eco spares: [llength $findings] $plural"
} else {
  puts $report "eco spares: [dict size $used] spares used as the patch wires them, [lindex $totals 3] left whole and tied, no finding"
}
close $report
if {[llength $findings]} {
  error "eco spares: [llength $findings] $plural on $patched_db ($::env(REPORT))"
}
puts "eco spares: [dict size $used] used, [lindex $totals 3] left, no finding"

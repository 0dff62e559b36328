# Netlist patch onto spare cells: reads a patch file and rewires a placed or routed database

set db_in $::env(DB_IN)
set patch_file $::env(PATCH)
set out_dir $::env(OUT_DIR)
set out_name $::env(OUT_NAME)
set max_fanout 8

source flow/kit.tcl
read_db $db_in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir
set report [open $out_dir/${out_name}_patch.txt w]

proc fail {text} {
  puts "ECO-ERROR $text"
  exit 1
}

proc note {text} {
  puts $::report $text
  puts $text
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  set pa [location $a]
  set pb [location $b]
  return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers by their name in the RTL, without escapes and the mapped cell's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

proc find_spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    fail "no spare cell $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Touched nets, by what happened to their pins
set gained [dict create]
set lost [dict create]
set created [dict create]
set gained_pins [dict create]

proc touch {kind net} {
  dict set ::$kind [$net getName] 1
}

# Spares, ties and tie nets are held against repair; a used spare is held again once wired
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    touch lost $old
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  touch gained $net
  dict lappend ::gained_pins [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
}

# Output net of a spare, made on first use
proc spare_output {name} {
  set inst [find_spare $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q_N"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_rev02_$name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
        touch created $net
      }
      return $net
    }
  }
  fail "$name has no output"
}

# Nets of a buffer tree from its root, each with the count of the given pin among its loads
proc tree_nets {root pin} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        incr sinks
      }
    }
    lappend nets $net $sinks
  }
  return $nets
}

# Clock rule: a net of the clock's tree with a free load, leaf nets before upper nets, the most free
# load first and then the nearest driver
proc clock_net {clock inst} {
  set bterm [$::block findBTerm $clock]
  if {$bterm eq "NULL"} {
    fail "no clock port $clock"
  }
  set leaves {}
  set upper {}
  foreach {net sinks} [tree_nets [$bterm getNet] CLK] {
    if {$sinks} {
      lappend leaves $net
    } else {
      lappend upper $net
    }
  }
  if {[llength $leaves] + [llength $upper] == 1} {
    note "  $clock has no tree yet: [$inst getName] joins [[$bterm getNet] getName]"
    return [$bterm getNet]
  }
  foreach group [list $leaves $upper] level {leaf upper} {
    set best ""
    foreach net $group {
      set count [llength [loads_of $net]]
      set driver [driver_of $net]
      if {$count >= $::max_fanout || $driver eq ""} {
        continue
      }
      set reach [distance $inst [$driver getInst]]
      if {$best eq "" || $count < $best_count || ($count == $best_count && $reach < $best_reach)} {
        set best $net
        set best_reach $reach
        set best_count $count
      }
    }
    if {$best ne ""} {
      note [format "  %s CLK joins %s net %s (%d loads before, driver %.1f um away)" [$inst getName] $level [$best getName] $best_count $best_reach]
      return $best
    }
  }
  fail "no net of $clock has a free load for [$inst getName]"
}

# Reset rule: a net of the named register's reset buffer tree with a free load, nearest driver first
proc reset_net {register inst} {
  set start [[find_iterm [find_register $register] RESET_B] getNet]
  set root $start
  while 1 {
    set driver [driver_of $root]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set root $input
  }
  set best ""
  foreach {net resets} [tree_nets $root RESET_B] {
    set count [llength [loads_of $net]]
    set driver [driver_of $net]
    if {!$resets || $count >= $::max_fanout || $driver eq ""} {
      continue
    }
    set reach [distance $inst [$driver getInst]]
    if {$best eq "" || $reach < $best_reach} {
      set best $net
      set best_reach $reach
      set best_count $count
    }
  }
  if {$best eq ""} {
    note "  no net of [$root getName]'s reset tree has a free load: [$inst getName] joins $register's net [$start getName]"
    return $start
  }
  note [format "  %s RESET_B joins %s (%d loads before, driver %.1f um away, tree from %s)" [$inst getName] [$best getName] $best_count $best_reach [$root getName]]
  return $best
}

# Input port's net after its buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc synthesized_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [driver_of $net] eq ""} {
    fail "no driven net $name"
  }
  return $net
}

# A spare input may only leave its own tie cell
proc check_tied {iterm} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
  }
}

# Patch lines
set lines {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend lines $line
}
close $handle
note "patch [file tail $patch_file] on [file tail $db_in]: [llength $lines] lines"

# Nets of driven register pins, as they were
set was [dict create]
foreach line $lines {
  if {[lindex $line 0] eq "drive"} {
    lassign $line - register pin spare
    set net [[find_iterm [find_register $register] $pin] getNet]
    dict set was "$register $pin" $net
  }
}

# Moved loads, then driven register pins, then spare inputs
foreach line $lines {
  if {[lindex $line 0] eq "loads"} {
    lassign $line - name spare
    set net [synthesized_net $name]
    set target [spare_output $spare]
    set moved 0
    foreach iterm [loads_of $net] {
      move_iterm $iterm $target
      incr moved
    }
    note "  $moved loads of $name move to [$target getName]"
  }
}
foreach line $lines {
  if {[lindex $line 0] eq "drive"} {
    lassign $line - register pin spare
    move_iterm [find_iterm [find_register $register] $pin] [spare_output $spare]
  }
}
set used [dict create]
foreach line $lines {
  switch [lindex $line 0] {
    connect {
      lassign $line - spare pin source
      set inst [find_spare $spare]
      dict set used $spare 1
      set iterm [find_iterm $inst $pin]
      check_tied $iterm
      lassign $source kind name extra
      switch $kind {
        net { set net [synthesized_net $name] }
        port { set net [port_net $name] }
        out { set net [spare_output $name] }
        was {
          if {![dict exists $was "$name $extra"]} {
            fail "$name $extra is not driven by the patch"
          }
          set net [dict get $was "$name $extra"]
        }
        clock { set net [clock_net $name $inst] }
        reset { set net [reset_net $name $inst] }
        default { fail "unknown source $source" }
      }
      move_iterm $iterm $net
    }
    loads - drive {}
    default { fail "unknown line: $line" }
  }
}
foreach line $lines {
  if {[lindex $line 0] in {loads drive}} {
    dict set used [lindex $line end] 1
  }
}

# Every used spare drives something, and nothing else lost its driver
foreach spare [dict keys $used] {
  set output [spare_output $spare]
  if {![llength [loads_of $output]]} {
    fail "$spare drives nothing"
  }
}
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[llength [loads_of $net]] && [driver_of $net] eq ""} {
    fail "$name lost its driver"
  }
}

# Touched nets for the router: new nets, nets that lost a pin, nets that only gained one
set touched [open $out_dir/${out_name}_nets.txt w]
foreach name [lsort [dict keys $created]] {
  puts $touched "new $name"
}
foreach name [lsort [dict keys $lost]] {
  if {![dict exists $created $name]} {
    puts $touched "lost $name"
  }
}
foreach name [lsort [dict keys $gained]] {
  if {![dict exists $created $name] && ![dict exists $lost $name]} {
    foreach pin [dict get $gained_pins $name] {
      puts $touched "gained $name [lindex $pin 0] [lindex $pin 1]"
    }
  }
}
close $touched
note "spares used: [dict size $used], nets new [dict size $created], nets with a pin lost [dict size $lost]"
foreach spare [lsort [dict keys $used]] {
  set inst [find_spare $spare]
  note [format "  %-22s %-16s %s" $spare [[$inst getMaster] getName] [[spare_output $spare] getName]]
}
close $report

write_db $out_dir/$out_name.odb
write_def $out_dir/$out_name.def
write_verilog $out_dir/$out_name.v

# SRAM clock lead: each clk_core SRAM clocked ahead of the flops that take its DOUT
#
# DOUT of every SRAM goes straight into a flop beside the macro, and the read
# takes 5.13 to 5.33 ns of the 6.25 ns cycle at the slow corner. The tree
# builder gives each SRAM clock pin a chain of single-load buffers of its own.
# Stages are taken off the head of that chain until the pin is clocked
# within half a stage (0.05 ns) of the lead ahead of the mean arrival at its
# DOUT flops, at the slow corner, so the read gains the lead and the SRAM
# inputs, which have about 4 ns of setup room, lose it. A stage of about
# 0.1 ns taken off a pin already within that tolerance leads it by a tenth of
# a nanosecond more than asked, which the all-sink spread pays for. The lead is counted from the DOUT flops, not
# added to what the tree builder already gives.

# Flops whose D is driven by one of the macro's DOUT pins of the given port,
# through buffers that repair may have put on the way
proc sram_read_flops {macro port} {
  set flops {}
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$load getMTerm] getName] eq "D"} {
        lappend flops "[$inst getName]/CLK"
      }
    }
  }
  return $flops
}

# The buffer that drives a clock pin's net alone, if its input comes from
# another clock buffer of the same chain
proc sram_chain_head {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [[$inst findITerm A] getNet]
    foreach upstream [$input getITerms] {
      if {[$upstream isOutputSignal] && [string match clkbuf_* [[$upstream getInst] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# Takes chain stages off until every clk_core SRAM clock pin leads its DOUT
# flops by lead ns at slow; returns rows {pin flops lead_before lead_after stages_removed}
proc sram_clock_lead {lead} {
  set block [ord::get_db_block]
  set rows {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^([AB])_CLK$} $pin -> port] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set flops [sram_read_flops $macro $port]
      if {![llength $flops]} {
        continue
      }
      set pin_name "[$macro getName]/$pin"
      set flop_late {}
      foreach flop $flops {
        set arrival [rise_arrival $flop slow]
        if {![llength $arrival]} {
          error "sram clock: no arrival at $flop"
        }
        lappend flop_late [lindex $arrival 1]
      }
      set target [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late] - $lead}]
      set before [lindex [rise_arrival $pin_name slow] 1]
      set removed 0
      while {[lindex [rise_arrival $pin_name slow] 1] > $target + 0.05} {
        set head [sram_chain_head $iterm]
        if {$head eq ""} {
          break
        }
        set upstream [[$head findITerm A] getNet]
        set net [$iterm getNet]
        $iterm disconnect
        [$head findITerm A] disconnect
        odb::dbInst_destroy $head
        odb::dbNet_destroy $net
        $iterm connect $upstream
        incr removed
        estimate_parasitics -placement
      }
      set after [lindex [rise_arrival $pin_name slow] 1]
      set mean [expr {$target + $lead}]
      lappend rows [list $pin_name [llength $flops] [expr {$mean - $before}] [expr {$mean - $after}] $removed]
    }
  }
  return $rows
}

proc report_sram_clock_lead {rows lead file} {
  set channel [open $file w]
  puts $channel [format "SRAM clock lead at slow against the mean of the DOUT flops, target %.3f ns" $lead]
  puts $channel [format "%-40s %6s %10s %10s %8s" pin flops "before ns" "after ns" removed]
  foreach row $rows {
    puts $channel [format "%-40s %6d %10.3f %10.3f %8d" {*}$row]
  }
  close $channel
}

# Lead of one SRAM clock pin at slow over the mean of its DOUT flops
proc sram_pin_lead {pin flops} {
  set late {}
  foreach flop $flops {
    set arrival [rise_arrival $flop slow]
    if {![llength $arrival]} {
      error "sram clock: no arrival at $flop"
    }
    lappend late [lindex $arrival 1]
  }
  set arrival [rise_arrival $pin slow]
  if {![llength $arrival]} {
    error "sram clock: no arrival at $pin"
  }
  return [expr {[tcl::mathop::+ {*}$late] / [llength $late] - [lindex $arrival 1]}]
}

# Buffers that drive one SRAM clock pin's chain alone, nearest the pin first
proc sram_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] ||
        ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Leaf buffers that clock a pin's DOUT flops, where those flops are at
# least half of their loads
proc sram_flop_leaves {flops} {
  set block [ord::get_db_block]
  set counts {}
  foreach flop $flops {
    set net [[[$block findInst [file dirname $flop]] findITerm CLK] getNet]
    dict incr counts [$net getName]
  }
  set leaves {}
  dict for {name count} $counts {
    set net [$block findNet $name]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && [string match clkbuf_* [$driver getName]] &&
        [regexp {^sg13g2_buf_} [[$driver getMaster] getName]] && 2 * $count >= $loads} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Whether every clock sink below a buffer arrives inside the bounds,
# {scene {flop_low sram_low high}}, with its slew under the limit below
proc sram_sinks_inside {buffer bounds} {
  set pins {}
  set pending [list [[$buffer findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] isBlock]]
      }
    }
  }
  dict for {scene bound} $bounds {
    lassign $bound flop_low sram_low high
    foreach pair $pins {
      lassign $pair pin sram
      set late [lindex [rise_arrival $pin $scene] 1]
      if {$late eq "" || $late < ($sram ? $sram_low : $flop_low) || $late > $high} {
        return 0
      }
    }
  }
  foreach pair $pins {
    if {[sink_slew [lindex $pair 0]] > $::sram_trim_slew} {
      return 0
    }
  }
  return 1
}

# Sign-off holds the clock pins' slew to 150 ps at the typical corner. A leaf
# at 0.27 ns at slow read 0.174 ns there, so a size may not take a sink's
# rising slew at slow past 0.20 ns.
set sram_trim_slew 0.20

# Latest rising slew at a pin at slow
proc sink_slew {pin} {
  with_output_to_variable text [list report_slews -scenes slow -digits 4 [get_pins $pin]]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "sram clock: no slew at $pin"
  }
  return $high
}

# Fine trim of the lead on the routed layout
# A whole stage moves the lead by 0.12 to 0.14 ns, and taking the pin's own
# buffer out or hanging it a level higher moves it as far. Here the pin's own
# buffers and the leaf buffers of its DOUT flops are sized instead, one cell
# at a time, each size moving the lead by 2 to 30 ps. The size that brings
# the lead nearest the target is kept while it gains. The wires stay as they
# are until the caller routes the touched nets again. A size is taken only
# where the sinks that it moves stay inside the bounds of
# sram_sinks_inside, so that neither spread grows. Returns rows {pin flops lead_before
# lead_after sized} and the touched nets.
proc sram_lead_trim {lead tolerance bounds} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set db [ord::get_db]
  set rows {}
  set touched {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^([AB])_CLK$} $pin -> port] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set flops [sram_read_flops $macro $port]
      if {![llength $flops]} {
        continue
      }
      set pin_name "[$macro getName]/$pin"
      set before [sram_pin_lead $pin_name $flops]
      set best $before
      set sized {}
      set buffers [concat [sram_chain $iterm] [sram_flop_leaves $flops]]
      for {set round 0} {$round < 8 && abs($best - $lead) > $tolerance / 2} {incr round} {
        set choice ""
        foreach buffer $buffers {
          set current [[$buffer getMaster] getName]
          foreach size $sizes {
            if {$size eq $current} {
              continue
            }
            $buffer swapMaster [$db findMaster $size]
            set trial [sram_pin_lead $pin_name $flops]
            set inside [sram_sinks_inside $buffer $bounds]
            $buffer swapMaster [$db findMaster $current]
            if {$inside && abs($trial - $lead) < abs($best - $lead) - 0.002} {
              set best $trial
              set choice [list $buffer $size]
            }
          }
        }
        if {$choice eq ""} {
          break
        }
        lassign $choice buffer size
        $buffer swapMaster [$db findMaster $size]
        lappend sized $buffer
        lappend touched {*}[inst_nets $buffer]
      }
      lappend rows [list $pin_name [llength $flops] $before [sram_pin_lead $pin_name $flops] \
        [llength [lsort -unique $sized]]]
    }
  }
  return [list $rows [lsort -unique $touched]]
}

# Lead of every clk_core SRAM clock pin as it stands, rows {pin flops lead}
proc sram_leads {} {
  set rows {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![regexp {^([AB])_CLK$} [[$iterm getMTerm] getName] -> port] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set flops [sram_read_flops $macro $port]
      if {[llength $flops]} {
        set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
        lappend rows [list $pin_name [llength $flops] [sram_pin_lead $pin_name $flops]]
      }
    }
  }
  return $rows
}

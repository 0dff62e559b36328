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

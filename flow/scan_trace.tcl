# Clock and data tracing for the scan chains

# Clock source of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Driver of a net through buffers: the instance, a port name or "const"
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *tie* $master]} {
      return [list const $master]
    }
    if {[regexp {_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# A first stage takes its D from another clock's flop or from a port of another
# clock, or it is a reset synchronizer's: a constant D and a reset from a port.
proc first_stage {inst clock port_clocks} {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  switch $kind {
    const {
      lassign [data_source [[$inst findITerm RESET_B] getNet]] reset_kind
      return [expr {$reset_kind eq "port"}]
    }
    port {
      return [expr {[dict exists $port_clocks $source] && [dict get $port_clocks $source] ne $clock}]
    }
    inst {
      set clk [$source findITerm CLK]
      if {$clk eq "NULL"} {
        return 0
      }
      return [expr {[clock_source $clk] ne $clock}]
    }
  }
  return 0
}

# Clock of each data port
proc port_clocks {} {
  set clocks [dict create \
    clk_core clk_core rst_core_n clk_core res_ready clk_core \
    clk_smp clk_smp rst_smp_n clk_smp smp_valid clk_smp \
    hclk hclk hresetn hclk]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match smp_* $name]} {
      dict set clocks $name clk_smp
    } elseif {[string match ahb_* $name]} {
      dict set clocks $name hclk
    }
  }
  return $clocks
}


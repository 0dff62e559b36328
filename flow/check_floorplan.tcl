# Floorplan and scan targets on the placed design (openroad, reading DEF)

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$out_dir/2_place.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$out_dir/1_floorplan.def"}]
source $flow_dir/kit.tcl

set failures 0
proc item {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

# Utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
odb::read_lef $floorplan_db $cell_lef
foreach lef $sram_lefs {
  odb::read_lef $floorplan_db $lef
}
set floorplan_block [[odb::read_def [$floorplan_db getTech] $floorplan_def] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
item [expr {abs($utilization - 52.0) <= 2.0}] [format "utilization at the floorplan %.1f%% (52 +/- 2)" $utilization]

# Placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
item [expr {abs($aspect - 1.6) <= 0.016}] [format "outline %.1f x %.1f um, %.3f:1 (1.6 +/- 1%%)" \
  [um [$die dx]] [um [$die dy]] $aspect]

# Tracks: Metal1 to Metal5 on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set pitches {}
  if {$grid ne "NULL"} {
    set pitches [list [um [lindex [$grid getGridPatternX 0] 2]] [um [lindex [$grid getGridPatternY 0] 2]]]
  }
  item [expr {$pitches eq {0.48 0.42}}] "$layer tracks at $pitches (0.48 0.42)"
}

# Routing layers as the flow sets them, and nothing of ours on TopMetal2
source $flow_dir/layers.tcl
set top [[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]]
set bottom [[$block getTech] findRoutingLayer [$block getMinRoutingLayer]]
item [expr {$top ne "NULL" && [$top getName] eq "Metal5" && $bottom ne "NULL"}] \
  "signal routing [expr {$bottom ne "NULL" ? [$bottom getName] : "?"}] to [expr {$top ne "NULL" ? [$top getName] : "?"}] (within Metal1 to Metal5)"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
item [expr {$top_metal2 == 0}] "supply shapes on TopMetal2: $top_metal2"

# Macros
set acc_banks {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_* { lappend acc_banks $inst }
    RM_IHPSG13_1P_256x64_* { set code_bank $inst }
    RM_IHPSG13_2P_256x32_* { set sample_buffer $inst }
  }
}
proc lane_of {inst} {
  return [lindex [regexp -all -inline {\d+} [$inst getName]] end]
}
set acc_banks [lsort -command {apply {{a b} {expr {[lane_of $a] - [lane_of $b]}}}} $acc_banks]
item [expr {[llength $acc_banks] == 8 && [info exists code_bank] && [info exists sample_buffer]}] \
  "ten macros: eight accumulator banks, a code bank and a sample buffer"

set core [$block getCoreArea]
set previous_bottom [$core yMax]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [lindex $acc_banks [expr {2 * $pair}]]
  set lower [lindex $acc_banks [expr {2 * $pair + 1}]]
  set ub [$upper getBBox]
  set lb [$lower getBBox]
  set gap [um [expr {[$ub yMin] - [$lb yMax]}]]
  set east [expr {[um [expr {[$core xMax] - [$ub xMax]}]] < 5 && [um [expr {[$core xMax] - [$lb xMax]}]] < 5}]
  item [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] \
    "pair $pair: bank [lane_of $upper] [$upper getOrient], bank [lane_of $lower] [$lower getOrient] (R0 over MX)"
  item [expr {$gap >= 40.0 && $gap <= 72.5 && $east && [$ub yMax] <= $previous_bottom}] \
    [format "pair %d: on the east edge, north to south in order, channel %.1f um (40 to 72)" $pair $gap]
  lappend channels [list [$lb xMin] [$lb yMax] [$ub xMax] [$ub yMin]]
  set previous_bottom [$lb yMin]
}
set sb [$sample_buffer getBBox]
set cb [$code_bank getBBox]
item [expr {[$sample_buffer getOrient] eq "R0" && [um [expr {[$sb xMin] - [$core xMin]}]] < 65
            && [um [expr {[$core yMax] - [$sb yMax]}]] < 5}] \
  "sample buffer [$sample_buffer getOrient] in the north-west corner (R0, pins south)"
item [expr {[$code_bank getOrient] eq "R0" && [$cb yMax] < [$sb yMin] && [um [expr {[$cb xMin] - [$core xMin]}]] < 65}] \
  "code bank [$code_bank getOrient] below the sample buffer (R0, pins south)"

# Keep-outs: a hard blockage around every macro, a soft one in every channel
foreach inst [list $sample_buffer $code_bank {*}$acc_banks] {
  set box [$inst getBBox]
  set found 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= [$box xMin] - 10 * $dbu && [$b xMax] >= [$box xMax] + 10 * $dbu
        && [$b yMin] < [$box yMin] && [$b yMax] > [$box yMax]} {
      set found 1
    }
  }
  item $found "keep-out around [$inst getName]"
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set found 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$blockage isSoft] && [$b xMin] <= $x0 && [$b xMax] >= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1} {
      set found 1
    }
  }
  item $found [format "soft blockage in the channel at y %.1f" [um $y0]]
}

# Pins on their edges
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return [list left [$box yMin]] }
    if {[$box xMax] >= [$die xMax]} { return [list right [$box yMin]] }
    if {[$box yMin] <= [$die yMin]} { return [list bottom [$box xMin]] }
    if {[$box yMax] >= [$die yMax]} { return [list top [$box xMin]] }
  }
  return {none 0}
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set result_low [expr {[lindex $channels 2 3] + [[[lindex $acc_banks 4] getMaster] getHeight] - 11 * $dbu}]
set result_high [expr {[lindex $channels 1 1] - [[[lindex $acc_banks 3] getMaster] getHeight] + 11 * $dbu}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  lassign [edge_of $bterm] edge position
  if {$name in {clk_core rst_core_n}} {
    set ok [expr {$edge eq "left" && $position < [$core yMin] + 30 * $dbu}]
  } elseif {$name in {clk_smp rst_smp_n} || [string match smp_* $name]} {
    set ok [expr {$edge eq "left" && $position > [$cb yMax] && $position < [$sb yMin]}]
  } elseif {$name in {hclk hresetn} || [string match ahb_* $name]} {
    set ok [expr {$edge eq "bottom" && $position < $middle_x}]
  } elseif {[string match res_* $name]} {
    set ok [expr {$edge eq "right" && $position >= $result_low && $position <= $result_high}]
  } elseif {$name in {test_mode scan_en} || [string match scan_* $name]} {
    set ok [expr {$edge eq "bottom" && $position >= $middle_x}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
item [expr {[llength $misplaced] == 0}] "$signal_pins pins on their edges[expr {[llength $misplaced] ? ": off [lrange $misplaced 0 9]" : ""}]"

# Scan chains
source $flow_dir/scan_trace.tcl
set port_clocks [port_clocks]
# Scan inputs and the scan port behind a net, through buffers and inverter pairs
proc scan_loads {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [expr {$inverted ? "inverted" : $inst}]
        } elseif {[regexp {_(buf|inv)_} $master -> kind]} {
          set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inverted ^ ($kind eq "inv")}]]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [expr {$inverted ? "inverted" : [$bterm getName]}]
        }
      }
    }
    set frontier $next
  }
  return $found
}
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_smp hclk}
set in_chains 0
for {set index 0} {$index < 10} {incr index} {
  set clock [lindex $chain_clocks $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "a branch or an open after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    if {[clock_source [$load findITerm CLK]] ne $clock} {
      incr wrong_clock
    }
    set last $load
    incr length
    set net [[$load findITerm Q] getNet]
  }
  set ends_right [expr {$end eq "scan_out\[$index\]"}]
  set last_first_stage [expr {$last ne "" && [first_stage $last $clock $port_clocks]}]
  item [expr {$ends_right && $length > 0 && $wrong_clock == 0 && !$last_first_stage}] \
    "chain $index: $length flops on $clock, ends at $end[expr {$wrong_clock ? ", $wrong_clock on other clocks" : ""}][expr {$last_first_stage ? ", last flop is a synchronizer first stage" : ""}]"
  incr in_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
item [expr {$in_chains == $scan_flops}] "$in_chains of $scan_flops scan flops in the chains"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: passed"}]
exit [expr {$failures ? 1 : 0}]

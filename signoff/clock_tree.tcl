# Clock tree of a built database at one corner: insertion delay and skew per clock and
# region, gated share of clk_core, enable slack at every clock gate, clock-tree slew, and
# the clk_core trunk against its planned points

set signoff_dir [file dirname [file normalize [info script]]]
source [file join $signoff_dir .. flow kit.tcl]
source [file join $signoff_dir .. flow reports.tcl]
set corner $::env(CORNER)
set sdc $::env(SDC)
set table $::env(TABLE)

# Limits of the specification: insertion delay and skew in ns
set limits {clk_core {3.0 0.6} clk_smp {2.7 0.5} hclk {2.7 0.5}}
set gated_share_min 60.0

# One corner a run, so that every figure below is this corner's
set libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_suffix sram_suffix
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$cell_suffix.lib
foreach macro $sram_macros {
  read_liberty -corner $corner $sram_lib_dir/${macro}_$sram_suffix.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set parasitics [layout_parasitics]

set failures 0
proc verdict {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

# A figure that the timer left unset or infinite counts as missing
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Region of a clock gate: a gate at the top names its region, and a group gate
# inside a unit is its own region
source [file join $signoff_dir .. flow trunk.tcl]
proc gate_region {inst} {
  set name [$inst getName]
  set region [trunk_region $name]
  if {$region ne ""} {
    return $region
  }
  return [group_gate_tap $name]
}

# Tree walk
# From each clock port through buffers, inverters and clock gates to the flop and
# SRAM clock pins. Every pin passed is kept for the slew check, and a load that is
# none of these is reported, since the tree would then not be fully measured.
set sinks {}
set tree_pins {}
set gates {}
set unknown {}
foreach clock {clk_core clk_smp hclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "$clock: no port or no net"
    continue
  }
  set frontier [list [list [$bterm getNet] ungated ""]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net region tap
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set full "[$inst getName]/$pin"
        lappend tree_pins $full
        if {[string match *lgcp* [$master getName]] && $pin eq "CLK"} {
          set gate_region [gate_region $inst]
          if {$gate_region eq ""} {
            lappend unknown "$full (a clock gate of no region)"
            continue
          }
          dict set gates $gate_region $inst
          set output [[$inst findITerm GCLK] getNet]
          lappend tree_pins "[$inst getName]/GCLK"
          if {$output ne "NULL"} {
            lappend next [list $output $gate_region ""]
          }
        } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} [$master getName] -> kind]} {
          set output_pin [expr {[string match *inv $kind] ? "Y" : "X"}]
          lappend tree_pins "[$inst getName]/$output_pin"
          set output [[$inst findITerm $output_pin] getNet]
          set name [$inst getName]
          if {[regexp {^clk_core_tap_(.+)$} $name -> tap_name] && ![regexp {_(driver|repeater[0-9]+)$} $tap_name]} {
            set tap $tap_name
          }
          if {$output ne "NULL"} {
            lappend next [list $output $region $tap]
          }
        } elseif {($pin eq "CLK" && [$inst findITerm D] ne "NULL") || ([$master isBlock] && [string match *_CLK $pin])} {
          lappend sinks [list $full $clock $region [$master isBlock] $tap]
        } else {
          lappend unknown $full
        }
      }
    }
    set frontier $next
  }
}
verdict [expr {[llength $unknown] == 0}] "clock loads that are neither tree cells nor sinks: [llength $unknown] [lrange $unknown 0 4]"
set expected_regions $::trunk_regions
set missing [lmap region $expected_regions {expr {[dict exists $gates $region] ? [continue] : $region}}]
verdict [expr {[llength $missing] == 0}] "gates at the trunk found: [llength [lmap region $expected_regions {\
  expr {[dict exists $gates $region] ? $region : [continue]}}]] of [llength $expected_regions][expr {[llength $missing] ? ", missing $missing" : ""}]"
set group_regions [lsort [lmap region [dict keys $gates] {expr {$region in $expected_regions ? [continue] : $region}}]]

# Gated share of the clk_core flops, behind the seventeen regional gates and
# behind any gate
set core_flops 0
set regional_flops 0
set gated_flops 0
foreach sink $sinks {
  lassign $sink pin clock region macro
  if {$clock eq "clk_core" && !$macro} {
    incr core_flops
    if {$region in $::regional_gates} {
      incr regional_flops
    }
    if {$region ne "ungated"} {
      incr gated_flops
    }
  }
}
set share [expr {$core_flops ? 100.0 * $regional_flops / $core_flops : 0.0}]
set any_share [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : 0.0}]
verdict [expr {$share >= $gated_share_min}] [format "clk_core flops behind the regional gates: %d of %d, %.1f%% (at least %.0f%%)" \
  $regional_flops $core_flops $share $gated_share_min]
puts [format "clk_core flops behind any gate: %d of %d, %.1f%%" $gated_flops $core_flops $any_share]

# Enable slack at each gate, with the constraints' derates
set gate_rows {}
foreach region [concat $expected_regions $group_regions] {
  if {![dict exists $gates $region]} {
    continue
  }
  set inst [dict get $gates $region]
  set enable [get_pins "[$inst getName]/GATE"]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  lassign [$inst getLocation] x y
  lappend gate_rows [list $region [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $setup $hold]
  verdict [expr {[finite $setup] && [finite $hold] && $setup >= 0 && $hold >= 0}] \
    [format "%-6s enable slack setup %s, hold %s ns" $region $setup $hold]
}

# Insertion delay and skew, nominal: the tree's own delays without the OCV derates
unset_timing_derate
set arrivals {}
set taps {}
foreach sink $sinks {
  lassign $sink pin clock region macro tap
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![finite $arrival]} {
    verdict 0 "$pin: no clock arrival ($arrival)"
    continue
  }
  dict lappend arrivals $clock $arrival
  dict lappend arrivals "$clock $region" $arrival
  if {$tap ne ""} {
    dict lappend arrivals "$clock $tap" $arrival
    if {$tap ni $taps} {
      lappend taps $tap
    }
  }
}
set region_rows {}
foreach clock {clk_core clk_smp hclk} {
  lassign [dict get $limits $clock] insertion_limit skew_limit
  set groups [list $clock]
  if {$clock eq "clk_core"} {
    lappend groups {*}[lmap region [concat ungated [lsort $taps] $expected_regions $group_regions] {string cat "$clock " $region}]
  }
  foreach group $groups {
    if {![dict exists $arrivals $group]} {
      verdict 0 "$group: no sinks"
      continue
    }
    set values [lsort -real [dict get $arrivals $group]]
    set low [lindex $values 0]
    set high [lindex $values end]
    set skew [expr {$high - $low}]
    lappend region_rows [list $group [llength $values] $low $high $skew]
    verdict [expr {$high <= $insertion_limit && $skew <= $skew_limit}] \
      [format "%-17s %5d sinks, insertion %.3f to %.3f ns (at most %.1f), skew %.3f ns (at most %.1f)" \
        $group [llength $values] $low $high $insertion_limit $skew $skew_limit]
  }
}

# Slew at every clock-tree pin, where the constraints limit it on clock paths
set channel [open $sdc]
set text [read $channel]
close $channel
set slew_limit ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> value]} {
    set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
  }
}
if {$slew_limit eq ""} {
  puts "clock-tree slew: the constraints set no limit on clock paths"
} else {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [lsort -unique $tree_pins] {
    set object [get_pins $pin]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $object $property]
      if {![finite $slew]} {
        verdict 0 "$pin: no slew ($slew)"
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  verdict [expr {$over == 0}] [format "clock-tree slew: %d pins, worst %.3f ns at %s, %d over %.3f ns" \
    [llength [lsort -unique $tree_pins]] $worst $worst_pin $over $slew_limit]
}

# Trunk against its plan
# The planned points are computed afresh from the macros and gates, as the
# layout flow computes them. Each trunk node and ungated tap buffer must stand
# within the tolerance of its point, each tap must be fed by the trunk, and the
# pin must drive the root alone.
set tolerance 20.0
set ::trunk_dbu $dbu
set trunk_rows {}
set cell_rows {}
if {[catch {trunk_layout [trunk_geometry]} layout]} {
  verdict 0 "trunk plan: $layout"
  set layout {{} {}}
}
lassign $layout planned_nodes planned_taps

# Buffers from an input pin back to the clk_core pin
proc stages_above {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? -1 : $count}]
}

set pin_loads [[[$block findBTerm clk_core] getNet] getITerms]
verdict [expr {[llength $pin_loads] == 1 && [[[lindex $pin_loads 0] getInst] getName] eq "clk_core_trunk_root"}] \
  "clk_core pin drives the trunk root alone ([llength $pin_loads] loads)"
set pads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_core_pad_(.+)_[0-9]+$} $name -> tap]} {
    dict incr pads $tap
  } elseif {[string match clk_core_trunk_* $name] || [string match clk_core_tap_* $name]} {
    lassign [$inst getLocation] x y
    lappend cell_rows [list $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
foreach item [concat [lmap node $planned_nodes {list {*}$node node}] $planned_taps] {
  lassign $item name parent px py kind
  switch $kind {
    node { set inst [$block findInst clk_core_trunk_$name] }
    buffer { set inst [$block findInst clk_core_tap_$name] }
    gate { set inst [expr {[dict exists $gates $name] ? [dict get $gates $name] : "NULL"}] }
  }
  if {$inst eq "NULL"} {
    verdict 0 "trunk $kind $name: no cell"
    continue
  }
  lassign [trunk_box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
  set stages [stages_above $input]
  set padding [expr {$kind ne "node" && [dict exists $pads $name] ? [dict get $pads $name] : 0}]
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  set fed [expr {$stages > 0 && [string match clk_core_* [[[[$input getNet] getFirstOutput] getInst] getName]]}]
  if {$kind eq "node" && $name eq "root"} {
    set fed [expr {$stages == 0}]
  }
  verdict [expr {$distance <= $tolerance && $fed}] [format "trunk %-6s %-14s at %.1f %.1f, planned %.1f %.1f (%.1f um off, at most %.0f), %d stages below the pin" \
    $kind $name $x $y $px $py $distance $tolerance $stages]
  lappend trunk_rows [list $name $kind [[$inst getMaster] getName] $px $py $x $y $stages $padding]
}

# Figures for the trunk plan
set channel [open $table w]
puts $channel [list corner $corner parasitics $parasitics share $share any_share $any_share]
foreach row $gate_rows {
  puts $channel [list gate {*}$row]
}
foreach row $region_rows {
  puts $channel [list group {*}$row]
}
foreach row $trunk_rows {
  puts $channel [list trunk {*}$row]
}
foreach row $cell_rows {
  puts $channel [list cell {*}$row]
}
close $channel

puts "clock tree at $corner ($parasitics, [file tail $sdc]): [expr {$failures ? "$failures failed" : "passed"}]"
exit [expr {$failures ? 1 : 0}]

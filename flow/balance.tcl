# Trunk balance of rngcorr on the routed layout: padding set from extracted arrivals

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl
source $flow_dir/trunk.tcl
source $flow_dir/sram_clock.tcl

read_kit_liberty
read_db $out_dir/4_route_fix.odb
set ::clock_tree_built 1
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Spread of the clk_core sinks in ns, of the flops at each corner and of all
# sinks, SRAM clock pins included, against the specification's skew
set flop_spread_limit {slow 0.30 fast 0.15}
set all_spread_limit 0.5

# Arrivals are read without the derate, as the trunk plan reads them, so the
# derate is taken off the functional mode for each measurement and the SDC's
# own derate lines are run again after it
proc derate_off {} {
  set_mode func
  unset_timing_derate
}

proc derate_on {} {
  set_mode func
  set channel [open $::env(SDC)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
    }
  }
  close $channel
}

proc hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Power of the clock network at the slow corner, in mW. The SDC sets no
# activity, so the tool's default input activity stands; clock nets toggle
# at their clock's rate.
proc clock_power {} {
  with_output_to_variable text {report_power -scene slow -digits 4}
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] || ![string is double -strict $total]} {
    error "balance: no clock row in the power report"
  }
  return [expr {1000.0 * $total}]
}

# Windows, stage delay and figures of the trunk as it stands, without derate
# unless asked
proc measure_trunk {{derated 0}} {
  if {!$derated} {
    derate_off
  }
  lassign [trunk_measure all] windows stage
  if {!$derated} {
    derate_on
  }
  set flops {slow {} fast {}}
  set all {slow {} fast {}}
  set sinks 0
  dict for {tap scenes} $::trunk_arrivals {
    dict for {scene lists} $scenes {
      lassign $lists flop_arrivals sram_arrivals
      dict lappend flops $scene {*}$flop_arrivals
      dict lappend all $scene {*}$flop_arrivals {*}$sram_arrivals
      if {$scene eq "slow"} {
        incr sinks [expr {[llength $flop_arrivals] + [llength $sram_arrivals]}]
      }
    }
  }
  set spread {}
  foreach scene {slow fast} {
    foreach {kind values} [list flops [dict get $flops $scene] all [dict get $all $scene]] {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set spread $scene $kind [list $low $high [expr {$high - $low}]]
    }
  }
  return [dict create windows $windows stage $stage arrivals $::trunk_arrivals spread $spread sinks $sinks \
    pads $::trunk_pads]
}

proc window_text {values} {
  if {![llength $values]} {
    return [format "%13s" -]
  }
  return [format "%6.3f %6.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Trunk as found
# The extraction's wires are the ones timing sees from here on. The trunk's
# layers, rule and marks are set again, since the layers are not kept in the
# database.
extract_kit_parasitics
trunk_recover
trunk_reserve_placed
protect_trunk clock_trunk

# Every clk_core clock pin must be timed below some tap
set clock_pins 0
dict for {region pins} [dict get [clock_sinks] clk_core] {
  incr clock_pins [llength $pins]
}
proc check_sinks {state} {
  if {[dict get $state sinks] != $::clock_pins} {
    error "balance: [dict get $state sinks] of the $::clock_pins clk_core clock pins timed below the taps"
  }
}

set before [measure_trunk]
check_sinks $before
set before_timing [timing_summary]
set before_hold_cells [hold_cells]
set before_power [clock_power]

# Padding
# The band spans every clk_core sink, SRAM clock pins included. A tap's SRAM
# pins keep their lead on its own flops, which the hold of the SRAM inputs
# relies on, so a tap whose SRAM pins set the bottom of the band is padded as a
# whole. The flops' own band counts against its limit as well. Counts start
# from the padding in place, and a stage is moved only where it narrows the
# band by 5 ps or more, so that few of the trunk's nets change.
set counts [trunk_decide [dict get $before windows] [dict get $before stage] $::trunk_pads 0.005 \
  [dict create all $all_spread_limit flops $flop_spread_limit]]
set changes {}
dict for {tap count} $counts {
  if {$count != [dict get $::trunk_pads $tap]} {
    dict set changes $tap [list [dict get $::trunk_pads $tap] $count]
  }
}

# Moves against the aims
# A tap's padding shifts the clock of every sink below it by the stage delay
# per step: paths captured there gain setup and lose hold, paths launched
# there the opposite. A move is kept only where the tap's worst paths stay at
# the aims at both corners, or get no worse than they are.
proc tap_worst {pins scene delay side} {
  set paths [find_timing_paths -path_delay $delay -scene $scene $side $pins -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
proc move_keeps_aims {tap steps stage} {
  lassign [trunk_tap_sinks $tap] flops srams
  set pins [get_pins [concat $flops $srams]]
  foreach scene {slow fast} {
    set shift [expr {$steps * [dict get $stage $scene]}]
    foreach {side delay aim sign} [list -to max $::setup_aim 1 -to min $::hold_aim -1 \
        -from max $::setup_aim -1 -from min $::hold_aim 1] {
      set worst [tap_worst $pins $scene $delay $side]
      if {$worst eq ""} {
        continue
      }
      set moved [expr {$worst + $sign * $shift}]
      if {$moved < $aim && $moved < $worst} {
        return [list 0 [format "%s %s %s at %s %.3f to %.3f ns" $tap $side [expr {$delay eq "max" ? "setup" : "hold"}] \
          $scene $worst $moved]]
      }
    }
  }
  return {1 {}}
}
set refused {}
dict for {tap change} $changes {
  lassign [move_keeps_aims $tap [expr {[lindex $change 1] - [lindex $change 0]}] [dict get $before stage]] keep reason
  if {!$keep} {
    dict unset changes $tap
    dict set counts $tap [lindex $change 0]
    lappend refused $reason
  }
}
foreach reason $refused {
  puts "balance: padding move refused, $reason"
}
puts "balance: [dict size $changes] taps change their padding: $changes"

# Edits and routing
# New padding cells take free sites beside their tap, and nothing else
# moves. Only the nets whose pins changed lose their wires.
set touched {}
if {[dict size $changes]} {
  global_route -start_incremental
  dict for {tap change} $changes {
    lappend touched {*}[trunk_repad $tap [lindex $change 1]]
  }
  global_connect
  protect_trunk clock_trunk
  reroute_nets $touched
  extract_kit_parasitics
}
check_placement

# SRAM clock lead
# The tree stage sets the lead by whole stages on placement estimates; here it
# is trimmed on the extracted wires at slow, where the SRAM reads are timed.
set sram_lead 0.25
set sram_tolerance 0.02
# A size is kept only where the sinks that it moves stay inside the band
# that the limits allow above the earliest flop, so that neither spread can
# pass its limit. The lead is read with the derate, as timing sees it, so the
# band is too.
set trimmed [measure_trunk 1]
set bounds {}
foreach scene {slow fast} {
  set earliest [lindex [dict get $trimmed spread $scene flops] 0]
  set latest [expr {$earliest + [dict get $flop_spread_limit $scene]}]
  dict set bounds $scene [list $earliest [expr {$latest - $all_spread_limit}] $latest]
}
global_route -start_incremental
lassign [sram_lead_trim $sram_lead $sram_tolerance $bounds] sram_rows sram_nets
if {[llength $sram_nets]} {
  lappend touched {*}[place_and_reroute $sram_nets]
  extract_kit_parasitics
} else {
  global_route -end_incremental
}
set sram_final {}
foreach row [sram_leads] {
  dict set sram_final [lindex $row 0] [lindex $row 2]
}

# Repair after the edits
# Ends that the edits left below an aim are repaired on the routed layout, as
# the routing stage does.
set after_timing [timing_summary]
set hold_misses [failing_ends $after_timing hold]
set setup_misses [failing_ends $after_timing setup]
if {$hold_misses || $setup_misses} {
  set repaired [repair_extracted]
  lappend touched {*}$repaired
  set after_timing [timing_summary]
}

set after [measure_trunk]
check_sinks $after
set after_hold_cells [hold_cells]
set after_power [clock_power]
set markers [router_markers $report_dir/4_balance_drc.rpt]
set antennas [check_antennas -report_file $report_dir/4_balance_antenna.rpt]
report_corner_timing 4_balance $report_dir

# Report
set channel [open $report_dir/4_balance.rpt w]
puts $channel "Trunk balance on $out_dir/4_route_fix.odb, extracted, without derate"
puts $channel [format "Padding stage %.3f ns slow, %.3f ns fast (measured before the edits)" \
  [dict get $before stage slow] [dict get $before stage fast]]
puts $channel ""
puts $channel "Arrivals by tap in ns, flops and SRAM clock pins, earliest and latest, padding included"
puts $channel [format "%-16s %-6s %7s  %-13s %-13s  %-13s %-13s" tap corner padding "flops before" "SRAMs before" \
  "flops after" "SRAMs after"]
foreach tap [lsort -dictionary [dict keys $counts]] {
  foreach scene {slow fast} {
    lassign [dict get $before arrivals $tap $scene] flops_before srams_before
    lassign [dict get $after arrivals $tap $scene] flops_after srams_after
    puts $channel [format "%-16s %-6s %3d %3d  %s %s  %s %s" $tap $scene [dict get $before pads $tap] \
      [dict get $after pads $tap] [window_text $flops_before] [window_text $srams_before] \
      [window_text $flops_after] [window_text $srams_after]]
  }
}
puts $channel ""
puts $channel [format "%-40s %20s %20s" figure before after]
foreach scene {slow fast} {
  foreach {kind label} {flops "flops" all "flops and SRAM pins"} {
    set row {}
    foreach state [list $before $after] {
      lassign [dict get $state spread $scene $kind] low high spread
      lappend row [format "%.3f (%.3f-%.3f)" $spread $low $high]
    }
    puts $channel [format "%-40s %20s %20s" "spread at $scene, $label" {*}$row]
  }
  set row {}
  foreach state [list $before $after] {
    lappend row [format "%.3f" [expr {[lindex [dict get $state spread $scene all] 2] - \
      [lindex [dict get $state spread $scene flops] 2]}]]
  }
  puts $channel [format "%-40s %20s %20s" "SRAM pins' share of the spread, $scene" {*}$row]
}
puts $channel [format "%-40s %20d %20d" "clk_core clock pins" [dict get $before sinks] [dict get $after sinks]]
puts $channel [format "%-40s %20d %20d" "padding stages" [tcl::mathop::+ {*}[dict values [dict get $before pads]]] \
  [tcl::mathop::+ {*}[dict values [dict get $after pads]]]]
puts $channel [format "%-40s %20d %20d" "hold cells" $before_hold_cells $after_hold_cells]
foreach {scene check} {slow setup fast setup slow hold fast hold shift_slow setup shift_fast setup shift_slow hold
  shift_fast hold} {
  set row {}
  foreach summary [list $before_timing $after_timing] {
    lassign [dict get $summary $scene $check] worst ends
    lappend row [format "%.3f (%d below aim)" $worst $ends]
  }
  puts $channel [format "%-40s %20s %20s" "worst $check at $scene, ns" {*}$row]
}
puts $channel [format "%-40s %20.3f %20.3f" "clock network power at slow, mW" $before_power $after_power]
puts $channel ""
puts $channel "Taps edited [dict size $changes], nets routed again [llength $touched]"
puts $channel "Ends below the aims after the edits, summed over the scenes: setup $setup_misses, hold $hold_misses[expr {$hold_misses || $setup_misses ? ", repaired" : ""}]"
puts $channel [format "Aims: setup %.3f ns, hold %.3f ns" $setup_aim $hold_aim]
foreach reason $refused {
  puts $channel "Padding move refused: $reason"
}
puts $channel "Router markers $markers, antenna violations $antennas"
puts $channel "Power from report_power at the slow corner, Clock group, with the default activity (the SDC sets none)"
puts $channel "The SRAM clock pins are clocked ahead of their flops on purpose, for the hold of the SRAM inputs"
proc spread_verdict {spread limit} {
  return [expr {$spread <= $limit ? "met" : [format "over by %.3f ns" [expr {$spread - $limit}]]}]
}
foreach scene {slow fast} {
  set flops [lindex [dict get $after spread $scene flops] 2]
  set all [lindex [dict get $after spread $scene all] 2]
  set flop_limit [dict get $flop_spread_limit $scene]
  puts $channel [format "Flop spread at %s %.3f ns, limit %.2f ns, %s" $scene $flops $flop_limit [spread_verdict $flops $flop_limit]]
  puts $channel [format "All-sink spread at %s %.3f ns, limit %.2f ns, %s; the SRAM pins widen the flops' spread by %.3f ns" \
    $scene $all $all_spread_limit [spread_verdict $all $all_spread_limit] [expr {$all - $flops}]]
}

# SRAM clock lead, routed, per pin
set sram_channel [open $report_dir/4_balance_sram_clock.rpt w]
puts $sram_channel [format "SRAM clock lead at slow with maximum RC over the mean of the DOUT flops, target %.3f ns within %.3f ns" \
  $sram_lead $sram_tolerance]
puts $sram_channel [format "%-40s %6s %10s %10s %6s %10s %s" pin flops "before ns" "trimmed ns" sized "final ns" verdict]
set sram_misses {}
foreach row $sram_rows {
  lassign $row pin flops before trimmed sized
  set final [dict get $sram_final $pin]
  set met [expr {abs($final - $sram_lead) <= $sram_tolerance}]
  if {!$met} {
    lappend sram_misses [format "%s %.3f ns" $pin $final]
  }
  puts $sram_channel [format "%-40s %6d %10.3f %10.3f %6d %10.3f %s" $pin $flops $before $trimmed $sized $final \
    [expr {$met ? "met" : "missed"}]]
}
close $sram_channel

# Targets
set failures {}
# A lead outside the tolerance is reported, not failed: the trim stops where
# a size would take a clock pin's slew past the limit, and the SRAM reads are
# judged by the setup aim like every other path.
if {[llength $sram_misses]} {
  puts "balance: SRAM clock lead off [format %.3f $sram_lead] ns by more than [format %.3f $sram_tolerance] ns at [join $sram_misses {, }]"
}
foreach scene {slow fast} {
  set spread [lindex [dict get $after spread $scene flops] 2]
  if {$spread > [dict get $flop_spread_limit $scene]} {
    lappend failures [format "flop spread at %s %.3f ns over %.3f ns" $scene $spread [dict get $flop_spread_limit $scene]]
  }
  set spread [lindex [dict get $after spread $scene all] 2]
  if {$spread > $all_spread_limit} {
    lappend failures [format "all-sink spread at %s %.3f ns over %.3f ns" $scene $spread $all_spread_limit]
  }
}
if {[failing_ends $after_timing setup]} {
  lappend failures "[failing_ends $after_timing setup] setup ends below $setup_aim ns"
}
if {[failing_ends $after_timing hold]} {
  lappend failures "[failing_ends $after_timing hold] hold ends below $hold_aim ns"
}
if {$markers} {
  lappend failures "$markers router markers"
}
puts $channel [format "SRAM clock pins with the lead outside %.3f +- %.3f ns: %d of %d (4_balance_sram_clock.rpt)" \
  $sram_lead $sram_tolerance [llength $sram_misses] [llength $sram_rows]]
puts $channel [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
close $channel
show_reports $report_dir {4_balance.rpt 4_balance_sram_clock.rpt}
if {[llength $failures]} {
  error "balance: [join $failures {; }]"
}

source $flow_dir/fanout.tcl
check_fanout balance $report_dir/4_balance_fanout.rpt

write_db $out_dir/4_balance.odb
write_def $out_dir/4_balance.def

# Structural repairs on the routed layout, as an ECO before the trunk balance
#
# Two things that timing repair can leave behind are put right here, on the
# routed database, so that the placement and the first global route stay as
# they were: a buffer between the stages of a synchronizer, and a port that
# meets logic with no buffer. Only the nets whose pins change are routed again.

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$out_dir/reports"}]
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_db $out_dir/4_route.odb
set ::clock_tree_built 1
read_modes
set_kit_parasitics
source $flow_dir/layers.tcl
set block [ord::get_db_block]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set channel [open $report_dir/4_route_fix.rpt w]
set touched {}
global_route -start_incremental

# Reset synchronizer stages
# A first stage must drive its second stage directly, so that the whole cycle
# is left for settling. The placer's timing repair may buffer the net to
# split off a scan input; such a buffer is taken out.
set sync_nets {}
foreach net [$block getNets] {
  if {[regexp {(_reset|\.u_core_release)\.stage1$} [$net getName]]} {
    lappend sync_nets $net
  }
}
foreach net $sync_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set loads [[$inst findITerm X] getNet]
    foreach load [$loads getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    $iterm disconnect
    [$inst findITerm X] disconnect
    puts $channel "synchronizer net [$net getName]: buffer [$inst getName] taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $loads
    lappend touched $net
  }
  $net setDoNotTouch 1
}

# Port buffers
# Every data input that reaches logic must do so through a buffer of its own.
# Repair may have taken out the buffer that placement left on a port.
set data_inputs [lmap port [all_inputs -no_clocks] {get_name $port}]
set added {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] ni $data_inputs} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach load $loads {
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {!$logic} {
    continue
  }
  # Bus bits lose their brackets in the new names, which the router otherwise
  # left unwired (scan_in[8] on route15).
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  lappend added $buffer
  puts $channel "port $name: buffer [$buffer getName] added before [llength $loads] loads"
  lappend touched [$port getNet] [[$buffer findITerm X] getNet]
}

# Legalize and route the touched nets again
# Cells that the legalizer moves to make room lose their wires too.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && $inst ni $added} {
    continue
  }
  puts $channel "cell $name placed or moved"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
check_placement
global_connect
reroute_nets $touched
puts $channel "nets routed again [llength $touched]"
set markers [router_markers $report_dir/4_route_fix_drc.rpt]
puts $channel "router markers $markers"
set unwired {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
puts $channel "touched nets left without wires [llength $unwired] $unwired"
close $channel
if {$markers || [llength $unwired]} {
  error "route fix: $markers router markers, [llength $unwired] nets without wires (4_route_fix.rpt)"
}

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_timing 4_route_fix $report_dir
show_reports $report_dir {4_route_fix.rpt 4_route_fix_timing.rpt}
write_db $out_dir/4_route_fix.odb

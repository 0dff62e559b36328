# Structural checks and ECO repairs on the routed layout, before the trunk balance
#
# The stages that run timing repair keep the synchronizer nets whole and put
# port buffers back themselves, so on a clean run nothing is found here. The
# stage stays as the last check of both, and as the place for ECOs on the
# routed database: only the nets whose pins change are routed again.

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
set sync_nets [synchronizer_nets]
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
set added {}
foreach pair [restore_port_buffers] {
  lassign $pair port buffer
  lappend added $buffer
  puts $channel "port $port: buffer [$buffer getName] added"
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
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

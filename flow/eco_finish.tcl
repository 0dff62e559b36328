# Final views of a patched layout: database, DEF, netlist, wiring and antenna checks, timing on extracted wires

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl
source $flow_dir/reports.tcl

read_kit_liberty
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_modes
set_kit_parasitics

# Router check, wiring and antennas
set markers [router_markers $report_dir/eco_drc.rpt]
write_counts $report_dir/eco_counts.rpt $markers
set channel [open $report_dir/eco_counts.rpt]
set counts [read $channel]
close $channel
check_antennas -report_file $report_dir/eco_antenna.rpt
if {![regexp {wiring faults 0\n} $counts] || $markers} {
  error "patched layout: $markers router markers and [regexp -inline {wiring faults \d+} $counts] (eco_counts.rpt)"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

extract_kit_parasitics
report_corner_timing eco_final $report_dir
report_clock_regions $report_dir/eco_final_clocks.rpt

# Paths through the spares in use, setup and hold at both corners in both modes
proc spare_outputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_tielo"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort $pins]
}

set channel [open $report_dir/eco_patch_timing.rpt w]
puts $channel [format "%-22s %-10s %-5s %8s  %s" pin scene check slack "start -> end"]
foreach pin [spare_outputs] {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -scene $scene] 0]
      if {$path eq ""} {
        puts $channel [format "%-22s %-10s %-5s %8s" $pin $scene $check "untimed"]
        continue
      }
      puts $channel [format "%-22s %-10s %-5s %8.3f  %s -> %s" $pin $scene $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $channel
show_reports $report_dir {eco_counts.rpt eco_final_timing.rpt eco_final_clocks.rpt}

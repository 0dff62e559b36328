# Synthesis of rngcorr at the slow corner, run as: gatesyn tools/synth.tcl -out DIR -sdc FILE [-top T] [-threads N] [-define N=V] FILES..

set top rngcorr
set out build/synth
set sdc constraints/rngcorr_func.sdc
set threads 8
set defines {}
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top { set top [lindex $argv [incr i]] }
    -out { set out [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -threads { set threads [lindex $argv [incr i]] }
    -define { lappend defines [lindex $argv [incr i]] }
    default { lappend files $word }
  }
}
if {![llength $files]} {
  error "no RTL files given"
}
file mkdir $out
set_thread_count $threads

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to the layout
# Clock gates come only from the RTL wrapper, delay cells are for hold repair, scan flops are swapped in after
# the floorplan, and the keeper, latches, three-state drivers and the second-size reset flop are not wanted.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_sighold sg13g2_dfrbp_2
}

# Register rules
# Registers keep their RTL names and stored polarity, and constant or equal ones stay, so that the
# register-by-register checks pair every flop and the cell count is settled before the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_smp_n hresetn}

# Sources
set read_options [list -top $top]
foreach define $defines {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$files

# Constraints
# The reset pins also reach register clears through the scan-shift bypass of the reset synchronizers, which the
# functional SDC shuts with set_case_analysis on test_mode. gatesyn's layout estimate (FLOW-040) does not carry
# that constant through the bypass gate, and took hresetn to the bridge's clears as the worst path of clk_core
# (0.41 ns short), which cost some 200 cells across the block. Synthesis builds no reset network, so the reset
# pins' paths are cut here; the layout and sign-off time them with the SDC as written.
read_sdc -read_dir /opt/signoff $sdc
set_false_path -from [get_ports {rst_core_n rst_smp_n hresetn}]

# Build
synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
write_reference -findings $out/$top.ref.v.found $out/$top.ref.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/setup.txt
report_checks -path_count 200 -format end > $out/setup_ends.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# Netlist figures
set cells [get_cells *]
set buffers [get_cells -filter {is_buffer == true} *]
set ties [get_cells -filter {ref_name =~ sg13g2_tie*} *]
set macro_cells [get_cells -filter {is_macro == true} *]
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set stat [open $out/stat.txt w]
puts $stat [format "%-22s %d" cells [llength $cells]]
puts $stat [format "%-22s %d" buffers [llength $buffers]]
puts $stat [format "%-22s %d" inverters [llength [get_cells -filter {is_inverter == true} *]]]
puts $stat [format "%-22s %d" ties [llength $ties]]
puts $stat [format "%-22s %d" logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]]
puts $stat [format "%-22s %d" registers [llength [all_registers -cells]]]
puts $stat [format "%-22s %d" macros [llength $macro_cells]]
puts $stat [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $stat [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $stat [format "%-22s %.4f" worst_slack_ns [worst_slack -max]]
puts $stat [format "%-22s %.4f" total_negative_ns [total_negative_slack -max]]
close $stat

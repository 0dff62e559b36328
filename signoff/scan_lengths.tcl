# Scan chain lengths traced through a netlist, written as plusargs for the shift testbench

source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design rngcorr
set block [ord::get_db_block]

# The next scan input or scan output behind a net, through buffers, hold delay cells
# and inverters. An odd number of inverters on the way marks the load as inverted.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {_(buf|dlygate4sd[123]|inv)_} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

set failures 0
set traced 0
set plusargs {}
for {set index 0} {$index < 10} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set end "an open at scan_in\[$index\]"
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] loads on [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] load inverted
    if {$inverted} {
      set end "an inverted path after $length flops"
      break
    }
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    incr length
    set net [[$load findITerm Q] getNet]
    set end "an open at [$load getName]"
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "FAIL chain $index: $length flops, ends at $end"
    incr failures
  }
  incr traced $length
  lappend plusargs "+length$index=$length"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  puts "FAIL $traced of $scan_flops scan flops are in the chains"
  incr failures
}

set channel [open $::env(LENGTHS) w]
puts $channel [join $plusargs "\n"]
close $channel
puts "traced: [join $plusargs { }]"
exit [expr {$failures ? 1 : 0}]

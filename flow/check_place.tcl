# Placed design against its constraints, macros and supplies; any finding fails the stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_kit_liberty
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}

proc finding {text} {
  global findings
  lappend findings $text
  puts "FAIL $text"
}

# Constraints that match nothing
set sdc $::env(SDC)
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|no matches} $line]} {
    finding "$sdc: $line"
  }
}

# True when every path into the pin starts at one of the inputs and a
# set_max_delay bounds each of them
proc max_delay_bounded {pin inputs} {
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    return 0
  }
  set paths [find_timing_paths -to $pins -path_delay max -unconstrained -group_path_count 100 \
    -endpoint_path_count 100]
  if {![llength $paths]} {
    return 0
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {$start ni $inputs} {
      return 0
    }
    set bounded [find_timing_paths -from [get_ports $start] -to $pins -path_delay max]
    if {![llength $bounded] || [get_property [lindex $bounded 0] slack] eq "INF"} {
      return 0
    }
  }
  return 1
}

# Unconstrained endpoints and other setup gaps
# rst_core_n and rst_smp_n are asynchronous: the SDC bounds them with
# set_max_delay instead of an input delay, so only those two may lack one.
set asynchronous_inputs {rst_core_n rst_smp_n}
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
set section ""
foreach line [split $messages "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "input ports missing set_input_delay"} {
    if {$name in $asynchronous_inputs} {
      continue
    }
  }
  # Spare flops have their clock pins tied low until a metal fix uses them
  if {$section eq "unclocked register/latch pins" && [regexp {^spare_[a-z0-9]+_\d+_flop\d/CLK$} $name]} {
    continue
  }
  # A synchronizer's first stage that takes rst_smp_n as data has no clocked
  # startpoint, so check_setup lists it; its set_max_delay still bounds it
  if {[string match "unconstrained endpoint*" $section] && [max_delay_bounded $name $asynchronous_inputs]} {
    continue
  }
  finding "check_setup: $section: $name"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    finding "macro $name is off the 5 nm manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    finding "macro $name is turned to [$inst getOrient]; its pins must face south or north"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  finding "expected ten macros, found [llength $macros]"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  finding "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    finding "no supply net $net"
  } elseif {![check_power_grid -net $net]} {
    finding "supply net $net is not in one piece"
  }
}

# Placement legality
sta::redirect_string_begin
set legal [catch {check_placement -verbose} message]
set messages [sta::redirect_string_end]
if {$legal != 0} {
  finding "check_placement: $message"
}

if {[llength $findings] > 0} {
  puts "placed design: [llength $findings] findings"
  exit 1
}
puts "placed design: constraints, macros, supplies and placement pass"

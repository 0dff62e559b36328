# Power of operating states by class of cell and place in the clock tree, typical corner, from the windows of
# the power-by-state runs

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl
source $flow_dir/views_corners.tcl

set runs $::env(RUNS)
set states $::env(STATES)
set out $::env(OUT)
set failures {}

# Layout and parasitics, read as the power-by-state runs read them at typical
read_corner_liberty typ
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set scene [lindex [sta::scenes] 0]
extract_kit_parasitics [dict create [[lindex [sta::scenes] 0] name] typ]
set block [ord::get_db_block]

# Kind of each master
set kind_of_master {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set name [$cell getName]
    set library_cell [get_lib_cells -quiet */$name]
    if {$library_cell eq ""} {
      dict set kind_of_master $name none
    } elseif {[regexp {^sg13g2_(fill|decap|antennanp)} $name]} {
      dict set kind_of_master $name physical
    } elseif {[get_property $library_cell is_memory] || [$cell getType] eq "BLOCK"} {
      dict set kind_of_master $name sram
    } elseif {[get_property $library_cell is_sequential] && ![string match *lgcp* $name]} {
      dict set kind_of_master $name flop
    } else {
      dict set kind_of_master $name logic
    }
  }
}

# Clock networks
# Each clock is walked from its port. Below a tap buffer or a clock gate the
# place is that tap or gate, so a leaf buffer, flop or SRAM takes the place of
# the tree above it. A gate inside a unit is named by its instance. Trunk, tap and padding cells are named by the trunk
# builder, and any other buffer found above the taps is kept as a class of its
# own so that it shows.
set network {}
set sink_place {}
set sink_pin {}
foreach clock {clk_core clk_smp hclk} {
  set pending [list [list [[$block findBTerm $clock] getNet] [expr {$clock eq "clk_core" ? "trunk" : $clock}]]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net place
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set below $place
      if {[string match *lgcp* $master]} {
        if {[regexp {^u_gate_([a-z]+[0-9]*)\.} $name -> region]} {
          dict set network $name [list gate $region]
        } else {
          set region [regsub {\.u_cell$} [string map {\\ ""} $name] ""]
          dict set network $name [list unit_gate $region]
        }
        set below $region
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        if {$clock ne "clk_core"} {
          dict set network $name [list $clock $clock]
        } elseif {[regexp {^clk_core_trunk_(.+)$} $name -> node]} {
          dict set network $name [list trunk $node]
        } elseif {[regexp {^clk_core_tap_(.+?)(_driver|_repeater[0-9]+)?$} $name -> tap suffix]} {
          dict set network $name [list tap $tap]
          if {$suffix eq ""} {
            set below $tap
          }
        } elseif {[regexp {^clk_core_pad_(.+)_[0-9]+$} $name -> tap]} {
          dict set network $name [list padding $tap]
        } elseif {$place eq "trunk"} {
          dict set network $name [list unplanned trunk]
        } else {
          dict set network $name [list leaf $place]
        }
      } else {
        if {![dict exists $sink_place $name] || $clock eq "clk_core"} {
          dict set sink_place $name $place
        }
        dict lappend sink_pin $name [[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $below]
        }
      }
    }
  }
}

# Unit of an instance, from its hierarchical name
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_acc_bank\[[0-9]+\]\.u_[a-z]+)\.} $name -> unit]
      || [regexp {^(g_slice\[[0-9]+\])\.} $name -> unit]
      || [regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    if {[regexp {^u_[a-z_]*reset$} $unit]} {
      return "reset synchronizers"
    }
    if {[string match u_gate_* $unit]} {
      return "regional gates"
    }
    return $unit
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  return "top level"
}

# Logic by the unit of the registers it feeds
# A cell's unit is that of the flops, SRAMs and gate enables in its fan-out
# cone, or of the output ports, found by walking back from their inputs. A cell
# that feeds several units is shared out equally between them. The core reset
# tree has a class of its own and ends the walk.
proc net_driver {net} {
  global driver_cache
  if {[dict exists $driver_cache $net]} {
    return [dict get $driver_cache $net]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  dict set driver_cache $net $driver
  return $driver
}

proc is_walked_logic {inst} {
  global kind_of_master network
  set name [$inst getName]
  return [expr {[dict get $kind_of_master [[$inst getMaster] getName]] eq "logic"
                && ![dict exists $network $name] && ![string match u_core_reset_tree_* $name]}]
}

set driver_cache {}
set starts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [dict get $kind_of_master [[$inst getMaster] getName]]
  if {$kind ni {flop sram} && !([dict exists $network $name] && [lindex [dict get $network $name] 0] in {gate unit_gate})} {
    continue
  }
  set clock_pins [expr {[dict exists $sink_pin $name] ? [dict get $sink_pin $name] : {CLK}}]
  set unit [expr {$kind eq "sram" ? "SRAMs" : [unit_of $name]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $clock_pins} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne ""} {
      dict lappend starts $unit $driver
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set driver [net_driver [$bterm getNet]]
    if {$driver ne ""} {
      dict lappend starts "output ports" $driver
    }
  }
}
set logic_units {}
dict for {unit pending} $starts {
  set seen {}
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver_name [$driver getName]
    if {[dict exists $seen $driver_name] || ![is_walked_logic $driver]} {
      continue
    }
    dict set seen $driver_name 1
    dict lappend logic_units $driver_name $unit
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set next [net_driver [$iterm getNet]]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
}

# Class, place and unit of every instance
# Flops, SRAMs and network cells are placed by the clock walk. Spare flops
# have their clock pin tied and are counted with the spare cells.
set parts {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [dict get $kind_of_master [[$inst getMaster] getName]]
  if {$kind eq "none"} {
    continue
  }
  if {[dict exists $network $name]} {
    lassign [dict get $network $name] class place
    set shares [list [list $class $place -]]
  } elseif {$kind eq "flop"} {
    set unit [unit_of $name]
    if {$unit eq "spare cells"} {
      set shares [list [list spare - $unit]]
    } elseif {[dict exists $sink_place $name]} {
      set shares [list [list flop [dict get $sink_place $name] $unit]]
      lappend flops $name
    } else {
      set shares [list [list flop none $unit]]
      lappend failures "flop $name is on no clock"
    }
  } elseif {$kind eq "sram"} {
    set place [expr {[dict exists $sink_place $name] ? [dict get $sink_place $name] : "none"}]
    set shares [list [list sram $place [string map {\\ ""} $name]]]
  } elseif {$kind eq "physical"} {
    set shares [list [list physical - -]]
  } elseif {[string match u_core_reset_tree_* $name]} {
    set shares [list [list reset_tree - -]]
  } elseif {[string match spare_* $name]} {
    set shares [list [list spare - "spare cells"]]
  } elseif {[dict exists $logic_units $name]} {
    set shares [lmap unit [dict get $logic_units $name] {list logic - $unit}]
  } else {
    set shares [list [list logic - "no load"]]
  }
  dict set parts $name $shares
}

# Table layout
file mkdir $out
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      lappend cells [format [expr {$index > 0 && [string is double -strict $cell] ? "%*s" : "%-*s"}] $width $cell]
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc milliwatts {values} {
  return [lmap value $values {format %.3f $value}]
}

# Power of each state
# Pass one takes every instance's power from the window. Pass two holds every
# flop input and output but the clock pin still at its duty, so the flop's
# internal power is then what its clock pin draws alone; the rest of the flop's
# power is the data's. The next state's dump gives those pins their activity
# back, which the comparison with the state's own run confirms.
foreach state $states {
  set run $runs/$state
  set window {}
  set reported {}
  if {![catch {open $run/typ.tsv} channel]} {
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "window"} {
        set window [lrange $fields 1 2]
      } elseif {[lrange $fields 0 1] eq {group Total}} {
        set reported [lindex $fields 2]
      }
    }
    close $channel
  }
  if {[llength $window] != 2 || $reported eq "" || ![file exists $run/window.vcd]} {
    puts "FAIL power parts: $run has no window, total or dump of the state's own run"
    exit 1
  }

  read_vcd -scope power_tb/dut -nets -begin_time [lindex $window 0] -end_time [lindex $window 1] $run/window.vcd
  with_output_to_variable text {report_power -scene $scene -format json -digits 6}
  set total {}
  foreach component {internal switching leakage total} {
    if {![regexp [format {"Total": \{[^\}]*"%s": ([-+0-9.e]+)} $component] $text -> value]} {
      puts "FAIL power parts: no total $component in the power report"
      exit 1
    }
    lappend total [expr {1000.0 * $value}]
  }
  if {abs([lindex $total 3] - $reported) > 0.0005 + 1e-5 * $reported} {
    lappend failures [format "%s: the report gives %.4f mW, the state's own run %.4f mW" $state [lindex $total 3] $reported]
  }

  set figures {}
  dict for {name shares} $parts {
    set power [lmap value [lrange [sta::instance_power [sta::find_instance $name] $scene] 0 3] {expr {1000.0 * $value}}]
    foreach share $shares {
      set key [join $share \t]
      if {![dict exists $figures $key]} {
        dict set figures $key {0.0 0.0 0.0 0.0 0.0 0.0}
      }
      set sum [dict get $figures $key]
      lset sum 0 [expr {[lindex $sum 0] + 1.0 / [llength $shares]}]
      foreach index {0 1 2 3} {
        set column [expr {$index + 1}]
        lset sum $column [expr {[lindex $sum $column] + [lindex $power $index] / [llength $shares]}]
      }
      dict set figures $key $sum
    }
  }

  # Every duty is read before any pin is set, since a read after a setting
  # propagates the activities of the whole layout again.
  set held {}
  foreach name $flops {
    set clock_pins [dict get $sink_pin $name]
    foreach iterm [[$block findInst $name] getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || $pin_name in $clock_pins || [$iterm isSpecial]} {
        continue
      }
      set pin [[sta::find_instance $name] find_pin $pin_name]
      if {$pin ne "NULL"} {
        lappend held $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
  }
  foreach name $flops {
    set internal [expr {1000.0 * [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]}]
    set key [join [lindex [dict get $parts $name] 0] \t]
    set sum [dict get $figures $key]
    lset sum 5 [expr {[lindex $sum 5] + $internal}]
    dict set figures $key $sum
  }

  set channel [open $out/$state.tsv w]
  puts $channel [join {class place unit cells internal switching leakage total clock_pin} \t]
  dict for {key sum} [lsort -stride 2 -index 0 $figures] {
    puts $channel [format "%s\t%.3f\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f" $key {*}$sum]
  }
  close $channel
  dict set all_figures $state $figures
  dict set reports $state $total
  dict set own_runs $state $reported
}

# Sums
# Every instance goes to exactly one row or is shared out over rows, so the rows
# must add up to the power report of the whole layout.
proc add {figures filter {column 4}} {
  set sum 0.0
  dict for {key value} $figures {
    lassign [split $key \t] class place unit
    if $filter {
      set sum [expr {$sum + [lindex $value $column]}]
    }
  }
  return $sum
}

proc count {figures filter} {
  return [add $figures $filter 0]
}

foreach state $states {
  set figures [dict get $all_figures $state]
  set report [dict get $reports $state]
  set summed [lmap column {1 2 3 4} {add $figures 1 $column}]
  puts [format "power parts %s: rows add up to %s mW, the report gives %s mW (internal, switching, leakage,\
    total), the state's own run %.3f mW" $state [join [milliwatts $summed] " "] [join [milliwatts $report] " "] \
    [dict get $own_runs $state]]
  foreach part $summed whole $report component {internal switching leakage total} {
    if {abs($part - $whole) > 0.0005 + 1e-5 * abs($whole)} {
      lappend failures [format "%s: the %s power of the rows is %.4f mW, the report's %.4f mW" $state $component $part $whole]
    }
  }
}

# Places in tree order: ungated taps, the regional gates, then gates inside units
set first [lindex $states 0]
set first_figures [dict get $all_figures $first]
set taps {}
set gates {}
set unit_gates {}
dict for {key value} $first_figures {
  lassign [split $key \t] class place unit
  if {$class eq "tap" && $place ni $taps} {
    lappend taps $place
  } elseif {$class eq "gate"} {
    lappend gates $place
  } elseif {$class eq "unit_gate"} {
    lappend unit_gates $place
  }
}
set taps [lsort -dictionary [lmap tap $taps {if {$tap in $gates} continue; set tap}]]
set gates [lsort -dictionary $gates]
set unit_gates [lsort -dictionary $unit_gates]
set ungated_expression {$place in $::taps}
set gated_expression {$place in $::gates}
set unit_gated_expression {$place in $::unit_gates}

# Tables
set text [list ".. generated by signoff/power_parts.tcl from [file tail [file dirname $::env(LAYOUT)]]; do not edit" ""]
set classes [list \
  "clk_core trunk nodes and repeaters" {$class eq "trunk"} \
  "clk_core tap drivers and tap buffers" {$class eq "tap"} \
  "clk_core padding stages" {$class eq "padding"} \
  "clk_core buffers above the taps, unplanned" {$class eq "unplanned"} \
  "Regional gates" {$class eq "gate"} \
  "Gates inside units" {$class eq "unit_gate"} \
  "Leaf buffers, ungated taps" "\$class eq \"leaf\" && $ungated_expression" \
  "Leaf buffers, regional gates" "\$class eq \"leaf\" && $gated_expression" \
  "Leaf buffers, gates inside units" "\$class eq \"leaf\" && $unit_gated_expression" \
  "Flops, ungated taps" "\$class eq \"flop\" && $ungated_expression" \
  "Flops, regional gates" "\$class eq \"flop\" && $gated_expression" \
  "Flops, gates inside units" "\$class eq \"flop\" && $unit_gated_expression" \
  "Flops, clk_smp and hclk" {$class eq "flop" && $place in {clk_smp hclk none}} \
  "Logic" {$class eq "logic"} \
  "Core reset tree" {$class eq "reset_tree"} \
  "SRAMs" {$class eq "sram"} \
  "clk_smp network" {$class eq "clk_smp"} \
  "hclk network" {$class eq "hclk"} \
  "Spare cells" {$class eq "spare"} \
  "Fill, decap and antenna cells" {$class eq "physical"}]
set listed [join [lmap {title filter} $classes {format "(%s)" $filter}] " || "]
foreach state $states {
  set figures [dict get $all_figures $state]
  set rows {}
  foreach {title filter} $classes {
    lappend rows [list $title [format %.0f [count $figures $filter]] \
      {*}[milliwatts [lmap column {1 2 3 4} {add $figures $filter $column}]]]
  }
  set rest [add $first_figures "!($listed)" 0]
  if {$rest > 0} {
    lappend failures "$state: [format %.0f $rest] cells in no class of the table"
  }
  lappend rows [list "Sum of the rows" [format %.0f [count $figures 1]] \
    {*}[milliwatts [lmap column {1 2 3 4} {add $figures 1 $column}]]]
  lappend rows [list "Power report of the layout" "" {*}[milliwatts [dict get $reports $state]]]
  lappend text "$state by class" [string repeat - [string length "$state by class"]] ""
  lappend text [table {"Class (mW)" Cells Internal Switching Leakage Total} $rows] ""

  # Flops split into their clock pins and the rest
  set rows {}
  foreach {title place_filter} [list "ungated taps" $ungated_expression "regional gates" $gated_expression \
      "gates inside units" $unit_gated_expression "clk_smp and hclk" {$place in {clk_smp hclk none}}] {
    set filter "\$class eq \"flop\" && $place_filter"
    set clock_pin [add $figures $filter 5]
    set whole [add $figures $filter]
    lappend rows [list "Flops, $title" [format %.0f [count $figures $filter]] [format %.3f $clock_pin] \
      [format %.3f [expr {$whole - $clock_pin}]] [format %.3f $whole]]
  }
  lappend text [table {"Flops (mW)" Flops "Clock pins" Rest Total} $rows] ""

  # clk_core by tap and gate
  set rows {}
  foreach place [concat $taps $gates $unit_gates] {
    set row [list $place [format %.0f [count $figures "\$class eq \"flop\" && \$place eq {$place}"]]]
    foreach filter {{$class in {tap padding}} {$class in {gate unit_gate}} {$class eq "leaf"}} {
      lappend row [format %.3f [add $figures "$filter && \$place eq {$place}"]]
    }
    set clock_pin [add $figures "\$class eq \"flop\" && \$place eq {$place}" 5]
    set whole [add $figures "\$class eq \"flop\" && \$place eq {$place}"]
    lappend row [format %.3f $clock_pin] [format %.3f [expr {$whole - $clock_pin}]] \
      [format %.3f [add $figures "\$class eq \"sram\" && \$place eq {$place}"]] \
      [format %.3f [add $figures "\$class in {tap padding gate unit_gate leaf flop sram} && \$place eq {$place}"]]
    lappend rows $row
  }
  set heading "$state, clk_core by tap and gate"
  lappend text $heading [string repeat - [string length $heading]] ""
  lappend text [table {"Tap or gate (mW)" Flops "Tap, padding" Gate "Leaf buffers" "Flop clock pins" "Flop rest" SRAMs Total} \
    $rows] ""

  # Trunk by node
  set rows {}
  dict for {key value} $figures {
    lassign [split $key \t] class place unit
    if {$class eq "trunk"} {
      lappend rows [list $place [format %.3f [lindex $value 4]]]
    }
  }
  lappend text [table {"Trunk cell (mW)" Total} [lsort -dictionary -index 0 $rows]] ""
}

# Classes, flops by unit and place, logic by unit and SRAMs, with every state side by side
set rows {}
foreach {title filter} $classes {
  set row [list $title [format %.0f [count $first_figures $filter]]]
  foreach state $states {
    lappend row [format %.3f [add [dict get $all_figures $state] $filter]]
  }
  lappend rows $row
}
set row [list Total [format %.0f [count $first_figures 1]]]
foreach state $states {
  lappend row [format %.3f [lindex [dict get $reports $state] 3]]
}
lappend rows $row
lappend text "By class (mW)" [string repeat - 13] "" [table [concat {Class Cells} $states] $rows] ""

set units {}
dict for {key value} $first_figures {
  lassign [split $key \t] class place unit
  if {$class eq "flop" && $place in $taps} {
    dict set units $unit 1
  }
}
set rows {}
foreach unit [lsort -dictionary [dict keys $units]] {
  set filter [format {$class eq "flop" && $unit eq {%s} && %s} $unit $ungated_expression]
  set row [list $unit [format %.0f [count $first_figures $filter]]]
  foreach state $states {
    lappend row [format %.3f [add [dict get $all_figures $state] $filter]]
  }
  lappend rows $row
}
set rows [lsort -real -decreasing -index 2 $rows]
lappend text "Flops on the ungated taps by unit (mW)" [string repeat - 38] "" [table [concat {Unit Flops} $states] $rows] ""

set headings [lmap state $states {format "%s clock pins" $state}]
set units {}
dict for {key value} $first_figures {
  lassign [split $key \t] class place unit
  if {$class eq "flop"} {
    dict set units $unit [expr {$place in $gates ? "regional gates" : $place}] 1
  }
}
set rows {}
foreach unit [lsort -dictionary [dict keys $units]] {
  foreach place [lsort -dictionary [dict keys [dict get $units $unit]]] {
    set filter [format {$class eq "flop" && $unit eq {%s} && %s} $unit \
      [expr {$place eq "regional gates" ? $gated_expression : "\$place eq {$place}"}]]
    set row [list $unit $place [format %.0f [count $first_figures $filter]]]
    foreach state $states {
      set figures [dict get $all_figures $state]
      set clock_pin [add $figures $filter 5]
      lappend row [format %.3f $clock_pin] [format %.3f [expr {[add $figures $filter] - $clock_pin}]]
    }
    lappend rows $row
  }
}
set header {"Unit" "Tap or gate" Flops}
foreach state $states {
  lappend header "$state clock pins" "$state rest"
}
lappend text "Flops by unit and place (mW)" [string repeat - 28] "" [table $header $rows] ""

set logic {}
set srams {}
dict for {key value} $first_figures {
  lassign [split $key \t] class place unit
  if {$class eq "logic"} {
    lappend logic $unit
  } elseif {$class eq "sram"} {
    lappend srams [list $unit $place]
  }
}
set rows {}
foreach unit [lsort -dictionary $logic] {
  set row [list $unit [format %.0f [lindex [dict get $first_figures "logic\t-\t$unit"] 0]]]
  foreach state $states {
    lappend row [format %.3f [lindex [dict get $all_figures $state "logic\t-\t$unit"] 4]]
  }
  lappend rows $row
}
lappend text "Logic by unit (mW)" [string repeat - 18] "" [table [concat {Unit Cells} $states] $rows] ""
set rows {}
foreach sram [lsort -dictionary -index 0 $srams] {
  lassign $sram unit place
  set row [list $unit $place]
  foreach state $states {
    lappend row [format %.3f [lindex [dict get $all_figures $state "sram\t$place\t$unit"] 4]]
  }
  lappend rows $row
}
lappend text "SRAMs (mW)" [string repeat - 10] "" [table [concat {Instance "Tap or gate"} $states] $rows] ""

# Units behind each ungated tap
set rows {}
foreach tap $taps {
  set members {}
  set sinks 0
  dict for {key value} $first_figures {
    lassign [split $key \t] class place unit
    if {$place eq $tap && $class eq "flop"} {
      lappend members [list $unit [format %.0f [lindex $value 0]]]
      incr sinks [format %.0f [lindex $value 0]]
    } elseif {$place eq $tap && $class eq "sram"} {
      lappend members [list $unit 1]
      incr sinks
    }
  }
  set members [lsort -integer -decreasing -index 1 $members]
  lappend rows [list $tap $sinks [join [lmap member $members {join $member " "}] ", "]]
}
lappend text "Units behind the ungated taps" [string repeat - 29] "" \
  [table {Tap Sinks "Flops (or SRAM) by unit"} $rows] ""

set channel [open $out/power_parts.rst w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]

foreach failure $failures {
  puts "FAIL power parts: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "power parts: tables in $out/power_parts.rst"

# Scan chains stitched by location, and the scan_en buffer tree
#
# Chains 0 to 7 take the clk_core flops, cut into four bands from north to
# south and each band into a west and an east half of equal count. Chain 8
# takes clk_smp and chain 9 hclk. A flop behind a clock gate counts under the
# gate's clock. Each chain snakes through its flops in 20 um strips, and a flop
# that is the first stage of a synchronizer is never the last of a chain.

set chain_block [ord::get_db_block]
set chain_dbu [$chain_block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_trace.tcl]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order through strips of the given height
proc snake {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc sort_by_axis {insts axis} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set i 0} {$i < $parts} {incr i} {
    set from [expr {$i * $count / $parts}]
    set to [expr {($i + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $from $to]
  }
  return $pieces
}

set port_clocks [port_clocks]
set by_clock [dict create clk_core {} clk_smp {} hclk {}]
set first_stages [dict create]
foreach inst [scan_flops $chain_block] {
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $by_clock $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend by_clock $clock $inst
  if {[first_stage $inst $clock $port_clocks]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages: [lsort [dict keys $first_stages]]"

set chains {}
foreach band [split_even [lreverse [sort_by_axis [dict get $by_clock clk_core] 1]] 4] {
  foreach half [split_even [sort_by_axis $band 0] 2] {
    lappend chains $half
  }
}
lappend chains [dict get $by_clock clk_smp] [dict get $by_clock hclk]

# Stitching
set strip [expr {20 * $chain_dbu}]
for {set index 0} {$index < 10} {incr index} {
  set order [snake [lindex $chains $index] $strip]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  set scan_in [$chain_block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $chain_block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $chain_block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # scan_out is tied low in the netlist: the input that takes the tie moves to
  # the last flop's output, and the port buffer stays.
  set port_net [[$chain_block findBTerm "scan_out\[$index\]"] getNet]
  set taker [$chain_block findBTerm "scan_out\[$index\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} {
      break
    }
    if {![regexp {_buf_} [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
    }
    set taker [$driver findITerm A]
    set port_net [$taker getNet]
  }
  $taker disconnect
  $taker connect $net
  if {$driver ne "" && [string match *tie* [[$driver getMaster] getName]]} {
    if {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] <= 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $port_net
    } elseif {[string match scan_out* [$port_net getName]]} {
      # The tie still holds other inputs low (SRAM test pins). Its net must not
      # keep the port's name, or the netlist shows two drivers for scan_out.
      $port_net rename "scan_tie_$index"
    }
  }
  puts [format "scan chain %d: %d flops, %s" $index [llength $order] \
    [expr {$index < 8 ? "clk_core" : ($index == 8 ? "clk_smp" : "hclk")}]]
}

# scan_en tree
# Groups of at most eight nearby loads share a buffer, level by level, until
# eight or fewer remain on the port's net.
set scan_enable_net [[$chain_block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

proc iterm_center {iterm} {
  return [center [$iterm getInst]]
}

proc clusters {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_center $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [clusters [lrange $sorted $half end] $size]]
}

set level 0
set buffers 0
while {[llength $loads] > 8} {
  set next {}
  foreach group [clusters $loads 8] {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [iterm_center $iterm] x y
      incr sx $x
      incr sy $y
    }
    set name "scan_en_tree_${level}_$buffers"
    set buffer [odb::dbInst_create $chain_block $buffer_master $name]
    set branch [odb::dbNet_create $chain_block $name]
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $scan_enable_net
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan_en tree: $buffers buffers in $level levels"

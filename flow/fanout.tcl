# Fanout limit of the kit's Liberty on every net

# The Liberty's default_max_fanout, read from the slow library
proc liberty_fanout_limit {} {
  set path $::cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  set channel [open $path]
  set text [read $channel 20000]
  close $channel
  if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> limit]} {
    error "fanout: no default_max_fanout in [file tail $path]"
  }
  return [expr {int($limit)}]
}

# Loads of a net as sign-off counts them: input pins of cells and the block's
# output ports, antenna diodes aside
proc fanout_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  return $count
}

# check_fanout STAGE FILE ?clocks?
# Writes every net over the limit to FILE and fails the stage if there is one.
# Clock nets count, but before the trees are built (clocks "unbuilt") a net
# that reaches a clock pin is left to the tree stage.
proc check_fanout {stage file {clocks built}} {
  set limit [liberty_fanout_limit]
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$clocks eq "unbuilt" && [llength [lsearch -all -regexp \
        [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] {CLK$}]]} {
      continue
    }
    set count [fanout_count $net]
    if {$count > $limit} {
      lappend over [list [$net getName] $count]
    }
  }
  set over [lsort -integer -decreasing -index 1 $over]
  set channel [open $file w]
  puts $channel "$stage: [llength $over] nets over the fanout limit of $limit"
  foreach item $over {
    puts $channel [format "%-40s %d loads" {*}$item]
  }
  close $channel
  if {[llength $over]} {
    error "$stage: [llength $over] nets over the fanout limit of $limit, worst [join [lrange $over 0 2] {, }] ([file tail $file])"
  }
  puts "$stage: no net over the fanout limit of $limit"
}

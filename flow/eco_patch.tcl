# Netlist patch lines for the spare check and the inventory

# Lines with the heading of their group, the comment line above them
proc read_patch {file} {
  set lines {}
  set heading ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      set heading ""
    } elseif {[string index $line 0] eq "#"} {
      set heading [string trim [string range $line 1 end]]
    } else {
      lappend lines [list $heading $line]
    }
  }
  close $handle
  return $lines
}

# Spares that the patch names, each with the heading of the first line that wires it
proc patch_spares {lines} {
  set spares [dict create]
  foreach entry $lines {
    lassign $entry heading line
    switch [lindex $line 0] {
      connect {
        set spare [lindex $line 1]
        set source [lindex $line 3]
        if {[lindex $source 0] eq "out" && ![dict exists $spares [lindex $source 1]]} {
          dict set spares [lindex $source 1] ""
        }
      }
      drive - loads {
        set spare [lindex $line end]
      }
      default {
        error "patch: unknown line: $line"
      }
    }
    if {![dict exists $spares $spare] || [dict get $spares $spare] eq ""} {
      dict set spares $spare $heading
    }
  }
  return $spares
}

# Worst setup and hold slack at named register inputs, on extracted wires: the patch's ends before and after

set_thread_count $::env(THREADS)
source flow/kit.tcl
source flow/reports.tcl
read_kit_liberty
read_db $::env(DB)
set ::clock_tree_built 1
read_modes
set_kit_parasitics
extract_kit_parasitics

set channel [open $::env(OUT) w]
puts $channel [format "%-42s %8s %8s %8s %8s" end "setup" "hold" "setup" "hold"]
puts $channel [format "%-42s %17s %17s" "" slow fast]
foreach pattern $::env(ENDS) {
  foreach pin [get_pins -quiet $pattern] {
    set row [get_full_name $pin]
    foreach scene {slow fast} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -scene $scene] 0]
        lappend row [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
      }
    }
    puts $channel [format "%-42s %8s %8s %8s %8s" {*}$row]
  }
}
close $channel

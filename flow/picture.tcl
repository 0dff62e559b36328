# Layout picture for the README, from a DEF (openroad with QT_QPA_PLATFORM=offscreen)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 560}]
# Supply straps would hide the cells, so only signals, cells and macros are drawn
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $::env(PICTURE)]

# Floorplan of rngcorr: outline, pins, macros, keep-outs, clock gates and grid

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_dir/kit.tcl

# Libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_kit_liberty
read_verilog $::env(NETLIST)
link_design rngcorr

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# The swap rebuilds every flop under its own name, so the constraints are read
# after it: read before, those that name flops would be dropped with them.
source $flow_dir/scan_swap.tcl
read_sdc $::env(SDC)

# Outline
# The outline was fixed at RTL freeze, 1.6:1 with the cells after the scan
# swap and the macros filling 52% of the core, and it stays for every later
# release so that the chip's floorplan keeps the block's slot. The core lies
# inside a margin for the supply ring.
set die_width 2181.60
set die_height 1360.80
set site_width 0.48
set row_height 3.78
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "utilization: cells %.0f um2, macros %.0f um2, %.1f%% of the core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
# Metal1 to Metal5 share the cells' grid (0.48 across, 0.42 up), so that pins
# land on tracks in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $flow_dir/layers.tcl

# Macros
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

set acc_banks {}
set sample_buffer ""
set code_bank ""
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_* { lappend acc_banks $inst }
    RM_IHPSG13_1P_256x64_* { set code_bank $inst }
    RM_IHPSG13_2P_256x32_* { set sample_buffer $inst }
  }
}
if {[llength $acc_banks] != 8 || $code_bank eq "" || $sample_buffer eq ""} {
  error "floorplan: expected eight accumulator banks, a code bank and a sample buffer"
}

# Banks in lane order, by the last index in each name
proc lane_of {name} {
  set indices [regexp -all -inline {\d+} $name]
  return [lindex $indices end]
}
set acc_banks [lsort -command {apply {{a b} {
  expr {[lane_of [$a getName]] - [lane_of [$b getName]]}
}}} $acc_banks]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set bank_width [expr {double([[[lindex $acc_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $acc_banks 0] getMaster] getHeight]) / $dbu}]

# Bank column
# Four pairs from north (pair 0) to south (pair 3). Bank 2p sits in R0 above
# bank 2p+1 in MX, so both face the shared channel with their pins. The gap
# between pairs 1 and 2 carries the result pins, whose row may run 10 um past
# it on either side because the wires jog in the margin. The channels take
# what is left up to 72 um, and the other gaps the rest. Each channel's mouth
# passes some 150 nets between the strip and the pins of its two banks, which
# at 50 um overflowed global routing (route04).
set result_gap 60.0
set spare [expr {$core_height - 8 * $bank_height - $result_gap}]
set channel [expr {min(72.0, ($spare - 2.0) / 4)}]
if {$channel < 40.0} {
  error [format "floorplan: core height %.1f um leaves %.1f um channels" $core_height $channel]
}
set pair_gap [expr {($spare - 2.0 - 4 * $channel) / 2}]
puts [format "bank column: channels %.1f um, result gap %.1f um, pair gaps %.1f um" \
  $channel $result_gap $pair_gap]

# place_macro moves each macro by up to a track to line up its pins, so the
# column keeps a micron from the core's edges.
set bank_x [snap [expr {$core_x1 - $bank_width - 1.0}] $site_width]
set top [expr {$core_y1 - 1.0}]
set channels {}
set column_gaps {}
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [lindex $acc_banks [expr {2 * $pair}]]
  set lower [lindex $acc_banks [expr {2 * $pair + 1}]]
  set upper_y [snap [expr {$top - $bank_height}] 0.42]
  set lower_y [snap [expr {$upper_y - $channel - $bank_height}] 0.42]
  place_macro -macro_name [$upper getName] -location [list $bank_x $upper_y] -orientation R0
  place_macro -macro_name [$lower getName] -location [list $bank_x $lower_y] -orientation MX
  lappend channels [list $bank_x [expr {$lower_y + $bank_height}] $core_x1 $upper_y]
  set top [expr {$lower_y - ($pair == 1 ? $result_gap : $pair_gap)}]
  if {$pair < 3} {
    lappend column_gaps [list $bank_x [expr {$top + 1.0}] $core_x1 [expr {$lower_y - 1.0}]]
  }
}

# Sample buffer in the north-west corner, code bank below it, both pins south.
# The space between them holds the sample writer and the replay reader. Their
# wires to the logic below the code bank pass a corridor west of both macros,
# since the macros block the layers under Metal5. At the core's edge the
# corridor was the 20 um margin, and it overflowed global routing (route04).
set west_corridor 60.0
set sample_height [expr {double([[$sample_buffer getMaster] getHeight]) / $dbu}]
set code_width [expr {double([[$code_bank getMaster] getWidth]) / $dbu}]
set code_height [expr {double([[$code_bank getMaster] getHeight]) / $dbu}]
set sample_y [snap [expr {$core_y1 - $sample_height - 1.0}] 0.42]
set code_y [snap [expr {$sample_y - 60.0 - $code_height}] 0.42]
place_macro -macro_name [$sample_buffer getName] -location [list [expr {$core_x0 + $west_corridor}] $sample_y] -orientation R0
place_macro -macro_name [$code_bank getName] -location [list [expr {$core_x0 + $west_corridor}] $code_y] -orientation R0

# Rows and keep-outs
# Rows stop 10 um from the sides of every macro and 3 um from its top and
# bottom, and hard blockages keep the same ring free for pin access. With only
# 1 um, the p-well between a row's n-well and the macro's n-well was 0.95 um,
# under the kit's 1.8 um (NW.b1); the pin edges need no more than 3 um, since
# the flops at the pins belong next to them.
# Soft blockages keep ordinary logic out of the bank channels, which take only
# the flops at the bank pins (set there after the first global placement) and
# their hold cells, and out of the gaps between the pairs, which carry the
# result wires and the strip's wires to the east edge. Without them the strip's
# logic spilled into the result gap and overflowed global routing there.
set halo 10.0
set halo_y 3.0
cut_rows -halo_width_x $halo -halo_width_y $halo_y
foreach inst [list $sample_buffer $code_bank {*}$acc_banks] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo_y]}] \
    [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo_y]}]
}
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set keepout [odb::dbBlockage_create $block \
    [um [expr {$x0 - $halo}]] [um [expr {$y0 + $halo_y}]] [um $x1] [um [expr {$y1 - $halo_y}]]]
  $keepout setSoft
}
foreach box $column_gaps {
  lassign $box x0 y0 x1 y1
  set keepout [odb::dbBlockage_create $block \
    [um [expr {$x0 - $halo}]] [um [expr {$y0 + $halo_y}]] [um $x1] [um [expr {$y1 - $halo_y}]]]
  $keepout setSoft
}

# The dump logic of the middle pairs spread west from the strip along the
# result gap, the one opening between the fenced lane bands, and with the
# peak search's reduction and the trunk's hub it filled the gap's horizontal
# tracks. The gap is kept clear of logic across the array too. The strip
# itself takes cells up to 80% of the placer's density, since its vertical
# tracks fill up beside the supply straps and the dump gates' column.
set array_x0 [expr {$core_x0 + $west_corridor + $code_width + $halo}]
lassign [lindex $column_gaps 1] x0 y0 x1 y1
set keepout [odb::dbBlockage_create $block \
  [um $array_x0] [um [expr {$y0 + $halo_y}]] [um [expr {$x0 - $halo}]] [um [expr {$y1 - $halo_y}]]]
$keepout setSoft
set strip_x1 [expr {$bank_x - $halo}]
set strip_x0 [expr {$strip_x1 - 100.0}]
set strip_density [odb::dbBlockage_create $block [um $strip_x0] [um $core_y0] [um $strip_x1] [um $core_y1]]
$strip_density setMaxDensity 80
$strip_density setSoft

# Wires between the sample buffer's corner and the logic below the code bank
# that do not take the west corridor pass the code bank's east side on Metal2,
# and with the array's first columns placed against the halo that column had
# no track left (a gcell over capacity at the first global route of the
# release 2.2 corners). The 45 um beside the code bank take cells up to half
# the placer's density.
set code_side [odb::dbBlockage_create $block [um $array_x0] [um $code_y] \
  [um [expr {$array_x0 + 45.0}]] [um [expr {$code_y + $code_height}]]]
$code_side setMaxDensity 50
$code_side setSoft

# Pins
# Ports are taken by name, so each interface stays on the edge that faces its
# logic. The sample port sits in the gap between the code bank and the sample
# buffer, where its capture logic lies. Spread over the north half, its wires
# ran along the margin beside both macros and overflowed global routing there.
set result_y0 [expr {[lindex $channels 2 3] + $bank_height - 10}]
set result_y1 [expr {$result_y0 + $result_gap + 20}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_y0 [expr {$core_y0 + 20}]] \
  -pin_names [get_ports {clk_core rst_core_n}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$code_y + $code_height + $halo_y}] [expr {$sample_y - $halo_y}]] \
  -pin_names [get_ports {clk_smp rst_smp_n smp_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 20}] [expr {$die_width / 2}]] \
  -pin_names [get_ports {hclk hresetn ahb_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $result_y0 $result_y1] \
  -pin_names [get_ports {res_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$die_width / 2}] [expr {$die_width - $core_x0}]] \
  -pin_names [get_ports {test_mode scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

# Clock gates at the trunk's taps
# The regional gates sit where the trunk meets their region: lane gates on the
# spine through the array, in their half of the band of their bank pair; dump
# gates at the mouth of their pair's channel in the strip west of the banks;
# the code gate under the code bank. The unit gates stand beside them: each
# band's gate at its pair on the spine, each dump_rmw gate next to its dump
# gate, the replay gate between the sample buffer and the code bank, and the
# result gate among the control logic below the code bank, where the result
# port's registers lie beside the records' sources. The gates of register
# groups are left to the placer and joined to their tap by the tree stage.
set spine_x [expr {($array_x0 + $strip_x0) / 2}]

set gate_targets [dict create]
set middles {}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channels $pair] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  lappend middles $middle
  set band_quarter [expr {($bank_height + $channel / 2) / 2}]
  dict set gate_targets lane[expr {2 * $pair}] [list $spine_x [expr {$middle + $band_quarter}]]
  dict set gate_targets lane[expr {2 * $pair + 1}] [list $spine_x [expr {$middle - $band_quarter}]]
  dict set gate_targets dump[expr {2 * $pair}] [list [expr {$strip_x1 - 20}] [expr {$middle + 8}]]
  dict set gate_targets dump[expr {2 * $pair + 1}] [list [expr {$strip_x1 - 20}] [expr {$middle - 8}]]
  dict set gate_targets rmw[expr {2 * $pair}] [list [expr {$strip_x1 - 40}] [expr {$middle + 8}]]
  dict set gate_targets rmw[expr {2 * $pair + 1}] [list [expr {$strip_x1 - 40}] [expr {$middle - 8}]]
  dict set gate_targets band$pair [list [expr {$spine_x - 40}] $middle]
}
dict set gate_targets code [list [expr {$core_x0 + $west_corridor + $code_width / 2}] [expr {$code_y - $halo - 20}]]
dict set gate_targets result [list [expr {$core_x0 + $west_corridor + 2 * $code_width / 3}] \
  [expr {$core_y0 + ($code_y - $core_y0) / 2}]]
set sample_width [expr {double([[$sample_buffer getMaster] getWidth]) / $dbu}]
dict set gate_targets replay [list [expr {$core_x0 + $west_corridor + $sample_width / 2}] \
  [expr {($code_y + $code_height + $sample_y) / 2}]]

set placed_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_gate_([a-z]+[0-9]*)\.u_cell$} $name -> region]} {
    continue
  }
  if {![dict exists $gate_targets $region]} {
    puts "clock gate $name gates a register group and is left to the placer"
    continue
  }
  if {$region in $placed_gates} {
    error "floorplan: two clock gates for region $region"
  }
  lassign [dict get $gate_targets $region] x y
  set x [snap $x $site_width]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  set row_orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [um $y] && [$box xMin] <= [um $x] && [$box xMax] >= [um [expr {$x + 10}]]} {
      set row_orient [$row getOrient]
    }
  }
  if {$row_orient eq ""} {
    error "floorplan: no row under the $region clock gate at $x $y"
  }
  $inst setOrient $row_orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  lappend placed_gates $region
}
puts "clock gates placed: [llength $placed_gates] ([lsort $placed_gates])"
if {[llength $placed_gates] != [dict size $gate_targets]} {
  error "floorplan: expected [dict size $gate_targets] clock gates at the trunk, found [llength $placed_gates]"
}

# Power grid
source $flow_dir/pdn.tcl

write_db $out_dir/1_floorplan.odb

# The density caps stay in the database for the placement. A DEF blockage
# cannot be soft and partial at once, and OpenROAD refuses such a DEF, so the
# DEF is written without them, as the placement stage writes its own.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
write_def $out_dir/1_floorplan.def
write_sdc $out_dir/1_floorplan.sdc

# Power grid: Metal1 rails, TopMetal1 straps, Metal5 over the macros, Metal5/TopMetal1 ring
#
# Metal5 straps over the logic are left out: Metal5 runs parallel to the rails,
# so they join nothing below, and the grid generator cannot then place the
# rails' via stacks under them (PDN-0179).

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
# chip, which feeds the block where its straps cross ours. Each strap drops a
# via stack to the rails in every row, which takes half the vertical tracks of
# its gcell column. At a 50.4 um pitch one such column ran through the dump
# strip beside every bank pair and stood a track over at the first global
# route at 6.25 ns, so the straps stand 100.8 um apart. Static drop was 0.04%
# at the closer pitch, against 3% allowed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 100.8 -offset 10.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# The macros' supply pins run north to south on Metal4 (VDD! in the periphery,
# VDDARRAY! over the array, VSS! throughout). Metal5 straps across each macro
# pick them up and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 1.0 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Hand-off views of the routed block that need no timing: abstract, netlists, parasitics

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl

# One corner's Liberty, only to name the fill cells
source $flow_dir/views_corners.tcl
read_corner_liberty typ
read_db $::env(PNR_DIR)/final.odb
set out $::env(VIEWS_DIR)

# LEF abstract
# Pins keep their own shapes and the TopMetal1 straps stand as VDD and VSS.
# Every other shape on Metal1 to TopMetal1 becomes an obstruction, and
# TopMetal2 is left free for the chip.
write_abstract_lef $out/rngcorr.lef

# Netlists
# Fill cells carry only the Metal1 rails, so they are left out of both.
set fill_cells [get_lib_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}]
write_verilog -remove_cells $fill_cells $out/rngcorr.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/rngcorr_pg.v

# Parasitics at nominal RC
write_kit_spef $out/rngcorr_rcnom.spef

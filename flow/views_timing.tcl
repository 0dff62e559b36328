# Liberty timing model of the routed block at one corner and one mode

set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)
source $flow_dir/kit.tcl
source $flow_dir/views_corners.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_liberty $corner
read_db $::env(PNR_DIR)/final.odb
read_spef $::env(SPEF)

# The block's SDC without its port drivers
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name [corner_library_name $mode $corner] -cell_name rngcorr $::env(OUT)

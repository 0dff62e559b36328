# Simulation models of the kit's cells and SRAM macros, one file a line, for a file list
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
echo "+define+FUNCTIONAL"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  echo "$kit/sg13g2_sram/verilog/$macro.v"
done

# ==============================================================================
# eco3_spares.tcl : spare cells that release 1.3 uses
# ==============================================================================
# The flip-flops take the out_sat register names of the 1.3 synthesis, so
# that the equivalence proof pairs them. The gates keep their names.

# spare cell in release 1.2 -> its instance name in the 1.3 layout
set eco3_spares {
    spare_c21_flop_0   {u_synth.u_mix.out_sat[0]$_DFFE_PP_}
    spare_c22_flop_0   {u_synth.u_mix.out_sat[1]$_DFFE_PP_}
    spare_c21_flop_1   {u_synth.u_mix.out_sat[2]$_DFFE_PP_}
    spare_c22_flop_1   {u_synth.u_mix.out_sat[3]$_DFFE_PP_}
    spare_c21_and2_0   spare_c21_and2_0
    spare_c21_aoi22_0  spare_c21_aoi22_0
    spare_c21_nor2_0   spare_c21_nor2_0
    spare_c21_oai22_0  spare_c21_oai22_0
    spare_c21_nand2_0  spare_c21_nand2_0
    spare_c21_or2_0    spare_c21_or2_0
    spare_c22_nor2_0   spare_c22_nor2_0
    spare_c22_aoi22_0  spare_c22_aoi22_0
    spare_c22_nor2_1   spare_c22_nor2_1
    spare_c22_oai22_0  spare_c22_oai22_0
    spare_c22_nand2_0  spare_c22_nand2_0
    spare_c19_and2_0   spare_c19_and2_0
}

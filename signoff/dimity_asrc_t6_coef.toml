# ------------------------------------------------------------------
# dimity_asrc_t6_coef.toml
# Coefficient macros of the six-tap derivative
# ------------------------------------------------------------------

# The kit's views: the flow platform's copy of this Liberty gives
# A_DOUT the same 6.4e-14 pF limit as its 256x64, where the kit's
# gives 0.064 pF
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

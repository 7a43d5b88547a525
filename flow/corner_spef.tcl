# ------------------------------------------------------------------
# corner_spef.tcl
# Parasitics of a routed DEF at three corners
# ------------------------------------------------------------------

set prefix $::env(CORNER_PREFIX)

set_thread_count $::env(CORNER_THREADS)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CORNER_DEF)

# ==================================================================
# Extraction
# ==================================================================

# The platform gives one set of rules. The typical corner is that
# set as it stands, and the slow and fast corners scale every ground
# and coupling capacitance by 1.12 and 0.88, as the sign-off timing
# does. Resistance stays nominal at all three. Each adjust_rc scales
# the extracted values, not those of the one before.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${prefix}_typ.spef

adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${prefix}_slow.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef ${prefix}_fast.spef

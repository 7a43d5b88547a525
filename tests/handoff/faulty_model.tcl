# ------------------------------------------------------------------
# faulty_model.tcl
# Timing model written from given constraints
# ------------------------------------------------------------------

# Writes a model as flow/handoff_model.tcl does, from constraints
# with a planted fault, such as clocks left ideal
set design $::env(DESIGN)

set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(FAULTY_SPEF)
read_sdc $::env(FAULTY_SDC)
write_timing_model -library_name ${design}_faulty -cell_name $design $::env(FAULTY_MODEL)

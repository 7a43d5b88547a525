# ------------------------------------------------------------------
# handoff_model.tcl
# Timing model of one mode at one corner
# ------------------------------------------------------------------

set out_dir $::env(HANDOFF_DIR)
set design  $::env(DESIGN)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)

set_thread_count $::env(HANDOFF_THREADS)

# ==================================================================
# Routed block at one corner
# ==================================================================

# A session of its own for each corner, because with several corners
# loaded the model takes the slow corner's clock-to-output at all
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $out_dir/${design}_$corner.spef

# The hand-off constraints without their driving cells, which the
# model would count into every arc from a port. A clock that enters
# at several ports is split into one clock a port, of the same
# waveform, because the model relates every arc of one clock to its
# first port, with the worst check of all the trees.
set file [open $out_dir/${design}_$mode.sdc]
set text [read $file]
close $file
set model_sdc $out_dir/model/${design}_${mode}_$corner.sdc
file mkdir [file dirname $model_sdc]
set file [open $model_sdc w]
foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{([^\}]*)\}\]$} $line -> clock waveform ports]} {
        set ports [lassign $ports first]
        puts $file "create_clock -name $clock $waveform \[get_ports $first\]"
        foreach port $ports {
            puts $file "create_clock -name ${clock}_$port $waveform \[get_ports $port\]"
        }
        continue
    }
    puts $file $line
}
close $file
read_sdc $model_sdc

# ==================================================================
# Model
# ==================================================================

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $out_dir/${design}_${mode}_$corner.lib

# ------------------------------------------------------------------
# synth_words.tcl
# Frozen synthesis, also writing the RTL in words
# ------------------------------------------------------------------

# Arguments: as synth.tcl
lassign $argv out_dir

# The frozen script runs unchanged. Its synthesize call also writes
# the design as read, in word cells with the netlist's flip-flops
# under their names, so that a proof can pair registers by name.
rename synthesize synthesize_frozen
proc synthesize {args} {
    synthesize_frozen {*}$args -words $::out_dir/words.v
}

source [file join [file dirname [info script]] synth.tcl]

# ------------------------------------------------------------------
# handoff_sdc.tcl
# Self-contained constraints of the routed block
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set mode     $::env(HANDOFF_MODE)
set source   $::env(MODE_SDC)
set output   $::env(HANDOFF_SDC)
set design   $::env(DESIGN)

set_thread_count $::env(HANDOFF_THREADS)

# ==================================================================
# Routed block at the flow's corners
# ==================================================================

source $flow_dir/corners.tcl
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $source

# ==================================================================
# Reference registers
# ==================================================================

# Each port budget counts from the register nearest the mean clock
# arrival at both corners. It is chosen again here with the same
# procedures and the same corners as after the clock tree.
set file [open $source]
set text [read $file]
close $file

set clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $text]]
set references {}
foreach call $clocks {
    regexp {at_mean_arrival (\w+)} $call -> clock
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        error "$clock has no reference register; the block has no clock tree"
    }
    set pin [get_full_name [dict get $words -reference_pin]]
    set arrivals {}
    foreach corner {slow fast} {
        lappend arrivals [format "%.3f" [mean_clock_arrival $clock $corner]]
    }
    dict set references $clock [list $pin $arrivals]
    puts [format "reference %-9s %s (mean %s ns slow, %s ns fast)" $clock $pin {*}$arrivals]
}

# ==================================================================
# Written constraints
# ==================================================================

set banner [format "# %s\n# %s\n" [file tail $output] \
    [dict get {func "Functional mode constraints of the routed block" \
               shift "Scan shift constraints of the routed block"} $mode]]
set rule "# [string repeat - 66]\n"
if {![regsub {^#[^\n]*\n#[^\n]*\n#[^\n]*\n#[^\n]*\n} $text $rule$banner$rule text]} {
    error "$source does not begin with its banner"
}

# The clocks are propagated, since the tree is built
if {![regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*(set_propagated_clock[^\n]*)\n\}} $text {\1} text]} {
    error "$source does not propagate its clocks once the tree is built"
}

# The arrival procedures that found the references give way to a
# note of them
set note "\n# Port budgets count from the reference register of each clock, the\n# register whose arrival lies nearest the mean of its tree.\n"
dict for {clock found} $references {
    lassign $found pin arrivals
    append note [format "# %-9s %s, mean arrival %s ns slow, %s ns fast\n" $clock $pin {*}$arrivals]
}
if {![regsub {\nsource /opt/signoff/sdc.tcl\n} $text $note text]} {
    error "$source does not source the arrival procedures"
}
if {[regexp {\n\s*source\s} $text] || [string first /opt/ $text] >= 0} {
    error "$source still reads a file of the machine"
}

# Bus brackets in the register's name are escaped, so that no timer
# reads them as a pattern
dict for {clock found} $references {
    set pin [string map {[ \\[ ] \\]} [lindex $found 0]]
    set text [string map [list "\[at_mean_arrival $clock\]" \
        "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "wrote $output"

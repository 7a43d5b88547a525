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
# Routed block on each corner's own extraction
# ==================================================================

source $flow_dir/corners.tcl
read_db $::env(FINAL_DB)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)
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

set grade $::env(GRADE)
set banner [format "# %s\n# %s\n" [file tail $output] \
    [dict get [list func "Functional constraints of the $grade MHz grade" \
                    shift "Scan shift constraints of the $grade MHz grade"] $mode]]
set rule "# [string repeat - 66]\n"
if {![regsub {^#[^\n]*\n#[^\n]*\n#[^\n]*\n#[^\n]*\n} $text $rule$banner$rule text]} {
    error "$source does not begin with its banner"
}

# The grade's periods take the place of the table of both grades, and
# every period and bound is written as a number, so that any timer
# reads the file alone
if {$mode eq "func"} {
    set section "# [string repeat = 66]\n# Speed grade\n# [string repeat = 66]\n\n"
    append section [format "# The %s MHz grade: clk_bb %s ns, clk_link %s ns (300 ppm fast, the\n" \
        $grade $::bb_period $::link_period]
    append section [format "# fastest that the PHY recovers) and clk_ring %s ns. Every bound below\n" $::ring_period]
    append section "# is derived from these periods.\n"
    if {![regsub {# =+\n# Speed grades\n# =+\n.*?\nset ring_period [^\n]*\n} $text $section text]} {
        error "$source has no section of speed grades"
    }
}
set values {}
foreach name {bb_period link_period ring_period scan_period reset_bound link_bound ring_bound} {
    if {[info exists ::$name]} {
        dict set values $name [set ::$name]
    }
}
set lines {}
foreach line [split $text \n] {
    if {[regexp {^set (\w+) } $line -> name] && [dict exists $values $name]} continue
    lappend lines $line
}
set text [join $lines \n]
dict for {name value} $values {
    set text [string map [list "\$$name" $value] $text]
}
if {[regexp {\$(\w+_period|\w+_bound)} $text found]} {
    error "$source still names $found after the periods and bounds were written as numbers"
}
if {[string first GRADE $text] >= 0} {
    error "$source still names GRADE outside its section of speed grades"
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

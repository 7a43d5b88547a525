# ------------------------------------------------------------------
# corner_rc.tcl
# Wire estimates of the slow and fast scenes
# ------------------------------------------------------------------

# The platform's wire values, sourced before, hold for every scene.
# Sign-off extracts its slow and fast corners with every capacitance
# scaled by 1.12 and 0.88, so the estimates of those scenes take the
# same scale, and the clock window judged here is the one that the
# slow corner's extraction will show.
proc set_corner_rc {scenes} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    foreach scene $scenes {
        if {[string match *slow $scene]} {
            set scale 1.12
        } elseif {[string match *fast $scene]} {
            set scale 0.88
        } else {
            error "scene $scene is neither slow nor fast"
        }
        foreach line $lines {
            if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
            set words [lrange $line 1 end]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $scale}]
            }
            [lindex $line 0] {*}$words -corner $scene
        }
    }
}

# ------------------------------------------------------------------
# checks.tcl
# Checks that stop a stage of the flow
# ------------------------------------------------------------------

# An SDC query that matches nothing is an error here, not a warning
proc read_constraints {file args} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc {*}$args $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# Endpoints that no mode checks, and registers without a clock. The
# design's own constraints are the first mode; each further SDC is
# read as a mode of its own, which ends the first.
proc check_constrained {args} {
    with_output_to_variable report {
        check_setup -verbose -no_clock -generated_clocks -loops
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "the constraints leave registers unclocked or loops uncut"
    }
    set loose [unconstrained_endpoints]
    foreach file $args {
        read_constraints $file -mode [file rootname [file tail $file]]
        set loose_here [unconstrained_endpoints]
        set loose [lmap endpoint $loose {expr {$endpoint in $loose_here ? $endpoint : [continue]}}]
    }
    if {[llength $loose]} {
        error "[llength $loose] endpoints are checked in no mode, such as [lrange $loose 0 4]"
    }
}

proc unconstrained_endpoints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    lmap line [split $report \n] {
        expr {[string match "  *" $line] ? [string trim $line] : [continue]}
    }
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
    }
}

# Macros placed inside the core, on the grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend placed $name $box
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
}

# A legal placement of every cell
proc check_legal {report_file} {
    file delete $report_file
    check_placement -verbose -report_file_name $report_file
    if {[file exists $report_file] && [file size $report_file]} {
        error "placement is not legal, see $report_file"
    }
}

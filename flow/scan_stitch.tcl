# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by placement and the scan_en tree
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# Instance names as the timer prints them, without the escapes of
# the database
proc plain {inst} {
    string map {\\ {}} [$inst getName]
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==================================================================
# Scan flops by clock
# ==================================================================

# Placement may have sized some flops up, so a scan flop is known by
# its SCD pin
set flops {}
set is_flop {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
        dict set is_flop [plain $inst] 1
    }
}

set clock_of {}
foreach clock [dict keys $::env(SCAN_CHAINS)] {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set name [get_full_name $cell]
        if {![dict exists $is_flop $name]} continue
        if {[dict exists $clock_of $name]} {
            error "$name is clocked by both [dict get $clock_of $name] and $clock"
        }
        dict set clock_of $name $clock
    }
}
foreach inst $flops {
    if {![dict exists $clock_of [plain $inst]]} {
        error "scan flop [plain $inst] has no chain clock"
    }
}

# ==================================================================
# Synchronizers
# ==================================================================

# Flops, macros, constants and ports within four gates before a net,
# buffers and inverters aside
proc sources_of {net} {
    set found {}
    set seen {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend found {*}[lmap port [$net getBTerms] {$port getName}]
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" || [$master isBlock]
            || [regexp {^sg13g2_tie} [$master getName]] || $depth == 4} {
            lappend found $inst
            continue
        }
        set step [expr {![regexp {^sg13g2_(buf|inv)_} [$master getName]]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet] [expr {$depth + $step}]
            }
        }
    }
    return $found
}

# A first stage takes D from a flop of another clock, through a few
# gates at most (the test bypass of a reset is a mux), or holds a
# constant or the port that also clears it, as a reset synchronizer
# does. Its follower
# comes right after it in the chain, so its output reaches nothing
# but the second stage, and no chain ends on a first stage.
set follower {}
set first_stage {}
foreach inst $flops {
    # Spare flops hold a tied D for a later metal-only change and
    # are chained as ordinary flops
    if {[string match spare_* [$inst getName]]} continue
    set clock   [dict get $clock_of [plain $inst]]
    set sources [sources_of [[$inst findITerm D] getNet]]
    set clears  [sources_of [[$inst findITerm RESET_B] getNet]]
    set foreign 0
    set constant [llength $sources]
    foreach source $sources {
        if {![string match *dbInst* $source]} {
            set constant 0
            if {$source in $clears} {
                set foreign 1
            }
            continue
        }
        if {![regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
            set constant 0
        }
        if {[dict exists $clock_of [plain $source]] && [dict get $clock_of [plain $source]] ne $clock} {
            set foreign 1
        }
    }
    if {!$foreign && !$constant} continue
    dict set first_stage [$inst getName] 1
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} continue
    foreach sink [$output getITerms] {
        set next [plain [$sink getInst]]
        if {[[$sink getMTerm] getName] eq "D" && [dict exists $clock_of $next] && [dict get $clock_of $next] eq $clock} {
            dict set follower [$inst getName] [$sink getInst]
            break
        }
    }
}
set followers {}
foreach inst [dict values $follower] {
    dict set followers [$inst getName] 1
}
puts "Scan: [dict size $first_stage] flops take another clock's data or a constant, [dict size $follower] lead their second stage"

# ==================================================================
# Chain order
# ==================================================================

# A unit is a flop, or a first stage with its follower, placed where
# its first flop stands
proc unit_of {inst} {
    global follower
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]] && [llength $unit] < 4} {
        lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    return $unit
}

# Serpentine through bands of eight rows: west to east, then back
proc serpentine {units} {
    set band [ord::microns_to_dbu 30.24]
    set keyed {}
    foreach unit $units {
        lassign [place_of [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    set units {}
    foreach inst $flops {
        if {[dict get $clock_of [plain $inst]] ne $clock || [dict exists $followers [$inst getName]]} continue
        lassign [place_of $inst] x y
        lappend units [list $x [unit_of $inst]]
    }
    set units [lmap entry [lsort -integer -index 0 $units] {lindex $entry 1}]
    set total [llength [concat {*}$units]]

    # Slices west to east with even flop counts
    set taken 0
    set slice {}
    set index 1
    for {set position 0} {$position < [llength $units]} {incr position} {
        set unit [lindex $units $position]
        lappend slice $unit
        incr taken [llength $unit]
        if {$taken >= $index * $total / $count || $position == [llength $units] - 1} {
            set members [concat {*}[serpentine $slice]]
            for {set turn 0} {$turn < 8 && [dict exists $first_stage [[lindex $members end] getName]]} {incr turn} {
                set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
            }
            lappend chains $clock $members
            set slice {}
            incr index
        }
    }
}
if {[llength $chains] / 2 != [tcl::mathop::+ {*}[lmap {clock count} $::env(SCAN_CHAINS) {set count}]]} {
    error "built [expr {[llength $chains] / 2}] chains, not the planned number"
}

# ==================================================================
# Stitching
# ==================================================================

# Removes a cell that drives nothing, and so on back through its inputs
proc prune {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver ne "NULL"} {
            prune [$driver getInst]
        }
    }
}

set buffer [$db findMaster sg13g2_buf_2]
set chain 0
set open_outputs 0
foreach {clock members} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set scan_pin [$inst findITerm SCD]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[incr open_outputs]"]
        }
        set previous [$output getNet]
    }

    # scan_out leaves through a buffer in place of the RTL's tie-off
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            prune [$iterm getInst]
        }
    }
    set out [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out findITerm A] connect $previous
    [$out findITerm X] connect $port_net
    lassign [place_of [lindex $members end]] x y
    $out setLocation $x $y
    $out setPlacementStatus PLACED

    puts "Scan: chain $chain on $clock, [llength $members] flops"
    incr chain
}

# ==================================================================
# scan_en tree
# ==================================================================

# Groups of at most eight loads, split across the longer side, each
# driven by a buffer at its centre; the buffers are grouped the same
# way until one is left for the port
proc split_by_place {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $size] \
           [split_by_place [lrange $sorted $half end] $size]
}

set root [[$block findBTerm scan_en] getNet]
set tree_buffer [$db findMaster sg13g2_buf_4]
set loads {}
foreach iterm [$root getITerms] {
    lappend loads [concat [place_of [$iterm getInst]] [list $iterm]]
}
set level 0
while {[llength $loads] > 1} {
    set next {}
    set index 0
    foreach group [split_by_place $loads 8] {
        set net  [odb::dbNet_create $block "scan_en_${level}_$index"]
        set inst [odb::dbInst_create $block $tree_buffer "scan_en_buffer_${level}_$index"]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm X] connect $net
        [$inst findITerm A] connect $root
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "Scan: scan_en tree level $level, [llength $next] buffers"
    set loads $next
    incr level
}

# ------------------------------------------------------------------
# spares.tcl
# Spare-cell groups for metal-only changes
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x1 y1 x2 y2} {
    expr {hypot($x1 - $x2, $y1 - $y2)}
}

# ==================================================================
# Masters
# ==================================================================

set gate_masters $::env(SPARE_GATES)
set flop_masters $::env(SPARE_FLOPS)
set tie_master   $::env(SPARE_TIE)
foreach name [lsort -unique [concat $gate_masters $flop_masters $tie_master]] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spare cell $name is not in the LEF"
    }
    set lib_cell [get_lib_cells -quiet $name]
    if {![llength $lib_cell]} {
        error "spare cell $name is not in the Liberty"
    }
    if {[get_property $lib_cell dont_use]} {
        error "spare cell $name is dont-use"
    }
}

# The kit's Liberty gives every output a fanout limit of 8
set tie_fanout 8

# ==================================================================
# Free rows
# ==================================================================

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set halo        $::env(MACRO_HALO)

# Macros with their halos, clipped to the core
set keepouts {}
set band_bottom $core_bottom
set band_top    $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {max([microns [$box xMin]] - $halo, $core_left)}]
    set y1 [expr {max([microns [$box yMin]] - $halo, $core_bottom)}]
    set x2 [expr {min([microns [$box xMax]] + $halo, $core_right)}]
    set y2 [expr {min([microns [$box yMax]] + $halo, $core_top)}]
    lappend keepouts [list $x1 $y1 $x2 $y2]
    if {$y1 == $core_bottom} {
        set band_bottom [expr {max($band_bottom, $y2)}]
    } else {
        set band_top [expr {min($band_top, $y1)}]
    }
}

# The trunk's channel along the middle of the band
set channel_middle [expr {($band_bottom + $band_top) / 2}]
set channel_bottom [expr {$channel_middle - $::env(CLOCK_CHANNEL) / 2.0}]
set channel_top    [expr {$channel_middle + $::env(CLOCK_CHANNEL) / 2.0}]

# Free spans across the core between two heights
proc free_spans {bottom top} {
    global keepouts core_left core_right
    set spans [list [list $core_left $core_right]]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$y1 >= $top || $y2 <= $bottom} continue
        set cut {}
        foreach span $spans {
            lassign $span left right
            if {$x2 <= $left || $x1 >= $right} {
                lappend cut $span
                continue
            }
            if {$x1 > $left} {
                lappend cut [list $left $x1]
            }
            if {$x2 < $right} {
                lappend cut [list $x2 $right]
            }
        }
        set spans $cut
    }
    return $spans
}

# ==================================================================
# Group places
# ==================================================================

# Four strips: the band on each side of the channel, and the ends of
# the macro rows at the north and south edges. Each free span of a
# strip is cut into equal columns no wider than the pitch, and a
# group stands at the middle of each column.
set flop_width 0.0
foreach name $flop_masters {
    set flop_width [expr {$flop_width + [microns [[$db findMaster $name] getWidth]]}]
}
set pitch $::env(SPARE_PITCH)
set strips [list \
    [list $band_bottom $channel_bottom] \
    [list $channel_top $band_top] \
    [list $band_top $core_top] \
    [list $core_bottom $band_bottom]]
set points {}
foreach strip $strips {
    lassign $strip bottom top
    if {$top - $bottom < 4 * [microns [[$db findMaster $tie_master] getHeight]]} continue
    set y [expr {($bottom + $top) / 2}]
    foreach span [free_spans $bottom $top] {
        lassign $span left right
        set width [expr {$right - $left}]
        if {$width < $flop_width + 2 * $halo} continue
        set columns [expr {int(ceil($width / $pitch))}]
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$left + ($column + 0.5) * $width / $columns}] $y]
        }
    }
}
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
if {[llength $points] != $::env(SPARE_GROUPS)} {
    error "the free rows give [llength $points] spare groups, not $::env(SPARE_GROUPS)"
}

# ==================================================================
# Registers by clock
# ==================================================================

# A register's clock is named by its region where a regional gate
# drives it, else by its port
set label_of_net {}
foreach inst [$block getInsts] {
    if {[regexp {u_cg_([a-z_]+).u_icg$} [$inst getName] -> region] && [$inst findITerm GCLK] ne "NULL"} {
        dict set label_of_net [[[$inst findITerm GCLK] getNet] getName] $region
    }
}
foreach port {clk_bb clk_link clk_ring} {
    dict set label_of_net [[[$block findBTerm $port] getNet] getName] $port
}

# A reset from a tie cell or straight from a port is no domain reset
proc domain_reset {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && ![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]}
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set label [expr {[dict exists $label_of_net [$net getName]] ? [dict get $label_of_net [$net getName]] : [$net getName]}]
    lappend registers [concat [centre_of $inst] [list $label $net [[$inst findITerm RESET_B] getNet]]]
}

# Most common value of a list
proc most_common {values} {
    set counts {}
    foreach value $values {
        dict incr counts $value
    }
    set best ""
    dict for {value count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $value
        }
    }
    return $best
}

proc nearest {items x y count} {
    set keyed [lmap item $items {list [distance $x $y {*}[lrange $item 0 1]] $item}]
    lmap pair [lrange [lsort -real -index 0 $keyed] 0 $count-1] {lindex $pair 1}
}

# The flops of a group take the clock of the 16 nearest registers.
# Ungated clk_bb registers have no vote, so a group beside the
# register file takes a regional gate's clock.
set voters [lmap register $registers {expr {[lindex $register 2] eq "clk_bb" ? [continue] : $register}}]
set labels {}
foreach point $points {
    lappend labels [most_common [lmap register [nearest $voters {*}$point 16] {lindex $register 2}]]
}

# A clock that won no group takes the one nearest its registers,
# from a clock that keeps another
foreach label [lsort -unique [lmap register $voters {lindex $register 2}]] {
    if {$label in $labels} continue
    set members [lmap register $voters {expr {[lindex $register 2] eq $label ? $register : [continue]}}]
    set x [expr {[tcl::mathop::+ {*}[lmap register $members {lindex $register 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap register $members {lindex $register 1}]] / [llength $members]}]
    set order {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend order [list [distance $x $y {*}[lindex $points $index]] $index]
    }
    foreach pair [lsort -real -index 0 $order] {
        set index [lindex $pair 1]
        if {[llength [lsearch -all $labels [lindex $labels $index]]] > 1} {
            lset labels $index $label
            break
        }
    }
}

# ==================================================================
# Groups
# ==================================================================

proc kind_of {master_name} {
    regsub {^sg13g2_} $master_name {} kind
    regsub {_1$} $kind {} kind
    string map {_ {}} $kind
}

# Two rows, one above the other, that both hold a span and meet
# nearest a height
proc row_pair {left right y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[microns [$box xMin]] <= $left && [microns [$box xMax]] >= $right} {
            dict set rows [$box yMin] $row
        }
    }
    set best {}
    dict for {bottom row} $rows {
        set top [[$row getBBox] yMax]
        if {![dict exists $rows $top]} continue
        set offset [expr {abs([microns $top] - $y)}]
        if {![llength $best] || $offset < $best_offset} {
            set best [list $row [dict get $rows $top]]
            set best_offset $offset
        }
    }
    if {![llength $best]} {
        error [format "no two rows hold a spare group from x %.1f to %.1f um" $left $right]
    }
    return $best
}

# Cells side by side on one row, centred on x and on the row's sites
proc pack_row {row cells x} {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set left [expr {$origin_x + round(([dbu $x] - $width / 2.0 - $origin_x) / double($site)) * $site}]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $origin_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells 0
set group_centres {}
foreach point $points label $labels {
    lassign $point x y
    set group [format "spare_g%02d" [expr {[llength $group_centres] + 1}]]

    # Gates, with their inputs to be tied
    set gates {}
    set inputs {}
    foreach name $gate_masters {
        set inst_name ${group}_[kind_of $name]
        for {set copy 2} {[$block findInst $inst_name] ne "NULL"} {incr copy} {
            set inst_name ${group}_[kind_of $name]$copy
        }
        set inst [odb::dbInst_create $block [$db findMaster $name] $inst_name]
        lappend gates $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }

    # Flops on the clock and reset of their neighbours. In a clk_bb
    # group the second flop is on the ungated clock, because the
    # transit, gate-enable and register-file flops are, and a fix
    # there must not stop with a regional gate.
    set by_distance [nearest $registers $x $y [llength $registers]]
    foreach register $by_distance {
        if {[lindex $register 2] eq $label} {
            set clock_net [lindex $register 3]
            break
        }
    }
    set flop_clocks [lrepeat [llength $flop_masters] $clock_net]
    if {$label ni {clk_link clk_ring} && [llength $flop_clocks] > 1} {
        lset flop_clocks end [[$block findBTerm clk_bb] getNet]
    }
    set flops {}
    set flop_resets {}
    foreach name $flop_masters flop_clock $flop_clocks {
        set resets {}
        foreach register $by_distance {
            if {[lindex $register 3] ne $flop_clock || ![domain_reset [lindex $register 4]]} continue
            lappend resets [lindex $register 4]
            if {[llength $resets] == 16} break
        }
        if {![llength $resets]} {
            error "no register on [$flop_clock getName] near $group has a domain reset"
        }
        set reset_net [most_common $resets]
        set inst [odb::dbInst_create $block [$db findMaster $name] ${group}_flop[llength $flops]]
        [$inst findITerm CLK] connect $flop_clock
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $scan_enable
        lappend flops $inst
        lappend flop_resets [$reset_net getName]
    }
    foreach inst $flops {
        lappend inputs [$inst findITerm D] [$inst findITerm SCD]
    }

    # Tie cells of at most eight inputs each
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${group}_tie$index]
        set net [odb::dbNet_create $block ${group}_low$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }

    # Flops on the lower row, gates and ties on the one above, fixed
    set width 0
    foreach inst [concat $gates $ties] {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {max([microns $width], $flop_width) / 2 + 1}]
    lassign [row_pair [expr {$x - $half}] [expr {$x + $half}] $y] lower upper
    pack_row $lower $flops $x
    pack_row $upper [concat $gates $ties] $x

    # Gates and ties are dont_touch, so that no repair sizes, clones
    # or rewires them. The flops stay free, since the tree builder
    # stops at a dont_touch sink (ODB-0370).
    foreach inst [concat $gates $ties] {
        $inst setDoNotTouch true
    }

    set members [concat $gates $flops $ties]
    incr spare_cells [llength $members]
    set x1 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    set centre [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
    lappend group_centres $centre
    puts [format "Spares: %s at %7.1f %6.1f um, flops on %s, resets %s" $group {*}$centre \
        [join [lmap net $flop_clocks {$net getName}] ", "] [join $flop_resets ", "]]
}

# ==================================================================
# Reach
# ==================================================================

set worst 0.0
foreach register $registers {
    lassign $register x y
    set reach [tcl::mathfunc::min {*}[lmap centre $group_centres {distance $x $y {*}$centre}]]
    if {$reach > $worst} {
        set worst $reach
    }
}
puts [format "Spares: %d groups, %d cells, every register within %.1f um of a group" \
    [llength $group_centres] $spare_cells $worst]
if {$worst > $::env(SPARE_REACH)} {
    error [format "a register lies %.1f um from the nearest spare group, over %s um" $worst $::env(SPARE_REACH)]
}

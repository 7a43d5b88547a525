# ------------------------------------------------------------------
# spares.tcl
# Spare groups of the final layout and their reach
# ------------------------------------------------------------------

set failures 0

proc verdict {passed item text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc give_up {text} {
    puts "FAIL spares: $text"
    exit 1
}

foreach name {CHECK_DB TECH_LEF SC_LEF MACRO_LEFS SPARE_TABLE SPARE_GROUPS} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}

# ==================================================================
# Limits
# ==================================================================

# The groups that the part's lattice gives, their cells and their
# reach from the centre of a register to the centre of a group's
# bounding box
set stated_groups $::env(SPARE_GROUPS)
set reach_limit   200.0
set mix {
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}

# Spares that a metal-only change uses, as its script lists them. A
# release uses none.
set used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set found_used {}

# Cells that a scan chain may pass between two flops
set chain_buffer {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$}
set tie_cell     {^sg13g2_tie(lo|hi)$}

# ==================================================================
# Design
# ==================================================================

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
    give_up "cannot read $db_file"
}
if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $db_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no block in $db_file"
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

# ==================================================================
# Clocks
# ==================================================================

# Port and regional gate behind a clock net, through buffers,
# inverters and clock gates
set clock_memo {}
proc clock_behind {net} {
    global clock_memo
    set start [$net getName]
    if {[dict exists $clock_memo $start]} {
        return [dict get $clock_memo $start]
    }
    set region ""
    set port none
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            if {$region eq "" && [regexp {u_cg_([a-z_]+).u_icg$} [$inst getName] -> found]} {
                set region $found
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set clock_memo $start [list $port $region]
    return [list $port $region]
}

# Region of a register: its regional gate, free for the ungated
# clk_bb, or its clock port
proc region_label {clock} {
    lassign $clock port region
    if {$port eq "clk_bb"} {
        return [expr {$region eq "" ? "free" : $region}]
    }
    return $port
}

# ==================================================================
# Cells
# ==================================================================

set groups {}
set registers {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    incr cells
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    } elseif {[is_flop $inst]} {
        set box [$inst getBBox]
        set net [[$inst findITerm CLK] getNet]
        set label [expr {$net eq "NULL" ? "none" : [region_label [clock_behind $net]]}]
        lappend registers [list [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $label]
    }
}
if {![llength $registers]} {
    give_up "no register in $db_file"
}

# ==================================================================
# Groups
# ==================================================================

set whole {}
set incomplete {}
set spare_cells 0
dict for {group members} $groups {
    incr spare_cells [llength $members]
    set wanted {}
    foreach name $mix {
        dict incr wanted $name
    }
    foreach inst $members {
        set name [[$inst getMaster] getName]
        if {[dict exists $wanted $name]} {
            dict incr wanted $name -1
        }
    }
    set missing [dict keys [dict filter $wanted value {[1-9]*}]]
    if {[llength $missing]} {
        lappend incomplete "$group misses [join $missing {, }]"
        continue
    }
    set boxes [lmap inst $members {$inst getBBox}]
    set x [microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]]
    set y [microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]]
    dict set whole $group [list $x $y]
}

set share [expr {100.0 * $spare_cells / $cells}]
set text [format "%d whole groups of %d stated, %d spare cells, %.2f%% of the %d cells of the layout" \
    [dict size $whole] $stated_groups $spare_cells $share $cells]
if {[llength $incomplete]} {
    append text ", " [join [lrange $incomplete 0 2] "; "]
}
verdict [expr {[dict size $whole] >= $stated_groups && ![llength $incomplete]}] "spare groups" $text

# ==================================================================
# Loads
# ==================================================================

set gates 0
set loaded {}
set flops {}
dict for {group members} $groups {
    foreach inst $members {
        if {[is_flop $inst]} {
            lappend flops $inst
            continue
        }
        if {[regexp $tie_cell [[$inst getMaster] getName]]} continue
        incr gates
        set driving 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads [concat [lmap load [input_pins $net] {pin_name $load}] [lmap port [$net getBTerms] {$port getName}]]
            if {[llength $loads]} {
                set driving 1
                if {[$inst getName] ni $used} {
                    lappend loaded "[pin_name $iterm] drives [lindex $loads 0]"
                }
            }
        }
        if {[$inst getName] in $used} {
            dict set found_used [$inst getName] $driving
        }
    }
}
verdict [expr {![llength $loaded]}] "spare gates" [expr {[llength $loaded]
    ? "gate outputs with a load: [llength $loaded], such as [join [lrange $loaded 0 2] {; }]"
    : "no output of the [expr {$gates - ([llength $used] - [llength [lsearch -all -inline -glob $used *_flop*]])}] unused gates drives a load"}]

# The single load that a spare flop's Q may reach, through chain
# buffers: the scan input of the next flop or a scan output
proc chain_fault {net} {
    global chain_buffer
    while {1} {
        set loads [input_pins $net]
        set ports [$net getBTerms]
        if {[llength $loads] + [llength $ports] != 1} {
            set names [concat [lmap load $loads {pin_name $load}] [lmap port $ports {$port getName}]]
            return "reaches [llength $names] loads ([join [lrange $names 0 2] {, }])"
        }
        if {[llength $ports]} {
            set name [[lindex $ports 0] getName]
            return [expr {[string match scan_out* $name] ? "" : "reaches port $name"}]
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD"} {
            return ""
        }
        if {$pin eq "A" && [regexp $chain_buffer [[$inst getMaster] getName]]
            && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
            set net [[$inst findITerm X] getNet]
            continue
        }
        return "drives [pin_name $load]"
    }
}

set untied {}
set overloaded {}
set unclocked {}
set flop_clock {}
foreach inst $flops {
    set name [$inst getName]
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set tied [expr {$driver ne "NULL" && [regexp $tie_cell [[[$driver getInst] getMaster] getName]]}]
    if {$name in $used} {
        dict set found_used $name [expr {!$tied}]
    } elseif {!$tied} {
        lappend untied "$name/D is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }

    # A used flop's Q may take loads beside its scan input
    set net [[$inst findITerm Q] getNet]
    set fault [expr {$net eq "NULL" ? "has no net" : [chain_fault $net]}]
    if {$fault ne "" && $name ni $used} {
        lappend overloaded "$name/Q $fault"
    }
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? {none {}} : [clock_behind $net]}]
    if {[lindex $clock 0] ni {clk_bb clk_link clk_ring}} {
        lappend unclocked $name
    }
    regexp {^(spare_g[0-9]+)_} $name -> group
    lassign $clock port region
    if {$port eq "clk_bb" && $region eq ""} {
        set region free
    }
    dict lappend flop_clock $group [expr {$region eq "" ? $port : "$port ($region)"}]
}
verdict [expr {![llength $untied]}] "spare flops D" [expr {[llength $untied]
    ? "flops with D off a tie cell: [llength $untied], such as [join [lrange $untied 0 2] {; }]"
    : "D of all [expr {[llength $flops] - [llength [lsearch -all -inline -glob $used *_flop*]]}] unused flops on tie cells"}]
verdict [expr {![llength $overloaded]}] "spare flops Q" [expr {[llength $overloaded]
    ? "flops whose Q drives more than the chain: [llength $overloaded], such as [join [lrange $overloaded 0 2] {; }]"
    : "Q of all [llength $flops] flops drives only the next scan input or a scan output"}]
# Every spare that a change lists must be a spare gate that drives a
# load or a spare flop whose D left its tie
if {[llength $used]} {
    set unused {}
    foreach name $used {
        if {![dict exists $found_used $name]} {
            lappend unused "$name is no spare gate or flop"
        } elseif {![dict get $found_used $name]} {
            lappend unused "$name is still unused"
        }
    }
    verdict [expr {![llength $unused]}] "spares used" [expr {[llength $unused]
        ? "[llength $unused] of [llength $used] listed spares not in use, such as [join [lrange $unused 0 2] {; }]"
        : "all [llength $used] listed spares in use, [join $used {, }]"}]
}
verdict [expr {![llength $unclocked]}] "spare flops clock" [expr {[llength $unclocked]
    ? "flops that reach no clock port: [llength $unclocked], such as [lrange $unclocked 0 2]"
    : "every flop on clk_bb, clk_link or clk_ring"}]

# ==================================================================
# Reach
# ==================================================================

set worst 0.0
set worst_register none
set far 0
foreach register $registers {
    lassign $register name x y
    set reach Inf
    dict for {group centre} $whole {
        lassign $centre group_x group_y
        set reach [expr {min($reach, hypot($x - $group_x, $y - $group_y))}]
    }
    if {$reach > $worst} {
        set worst $reach
        set worst_register $name
    }
    if {$reach > $reach_limit} {
        incr far
    }
}
verdict [expr {$far == 0}] "spare reach" [format "%d registers, %d farther than %.0f um from a whole group, worst %.1f um at %s" \
    [llength $registers] $far $reach_limit $worst $worst_register]

# ==================================================================
# Group table
# ==================================================================

# A group's region is the most common among its 16 nearest registers
proc region_near {x y} {
    global registers
    set keyed [lmap register $registers {list [expr {hypot([lindex $register 1] - $x, [lindex $register 2] - $y)}] [lindex $register 3]}]
    set counts {}
    foreach pair [lrange [lsort -real -index 0 $keyed] 0 15] {
        dict incr counts [lindex $pair 1]
    }
    set best ""
    dict for {label count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $label
        }
    }
    return $best
}

set rows {}
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set flop_count 0
    set tie_count 0
    foreach inst $members {
        incr flop_count [is_flop $inst]
        incr tie_count [regexp $tie_cell [[$inst getMaster] getName]]
    }
    set mix_text "[expr {[llength $members] - $flop_count - $tie_count}] gates, $flop_count flops, $tie_count ties"
    if {[dict exists $whole $group]} {
        lassign [dict get $whole $group] x y
        set place [list [format %.1f $x] [format %.1f $y] [region_near $x $y]]
    } else {
        set place {- - -}
    }
    set clocks [expr {[dict exists $flop_clock $group] ? [join [lsort -unique [dict get $flop_clock $group]] ", "] : "-"}]
    lappend rows [concat $group $place [list $clocks $mix_text]]
}

set header {Group {X (um)} {Y (um)} Region {Flop clock} Mix}
set widths [lmap title $header {string length $title}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {widths cells} {
    string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] " "]
}

set table [open $::env(SPARE_TABLE) w]
puts $table "The table gives each spare group of the final layout with the centre of"
puts $table "its bounding box, the clock region of the 16 registers nearest to it and"
puts $table "the clock of its flops."
puts $table ""
puts $table $rule
puts $table [table_line $widths $header]
puts $table $rule
foreach row $rows {
    puts $table [table_line $widths $row]
}
puts $table $rule
close $table

puts ""
puts $rule
puts [table_line $widths $header]
puts $rule
foreach row $rows {
    puts [table_line $widths $row]
}
puts $rule

exit [expr {$failures > 0}]

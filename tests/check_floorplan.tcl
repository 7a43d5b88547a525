# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set faults 0

proc fault {group text} {
    puts "FAULT $group: $text"
    incr ::faults
}

proc passed {group text} {
    puts "ok    $group: $text"
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Boxes as {x1 y1 x2 y2} in database units
proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

set core     [$block getCoreArea]
set die      [$block getDieArea]
set halo     [ord::microns_to_dbu $::env(MACRO_HALO)]
set site     480
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# ==================================================================
# Utilization
# ==================================================================

# The die is sized to 52% from the netlist with its scan flops, and
# the rows and sites round it by under 0.1 points. Placement then
# adds port buffers, the scan_en tree and repair buffers, which may
# take up to 4 points more, and the timing-driven placer may remove
# synthesis buffers, up to 1 point less.
set cell_area  0
set macro_area 0
set unplaced   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set target $::env(CORE_UTILIZATION)
if {$utilization < $target - 1.0 || $utilization > $target + 4.0} {
    fault utilization [format "%.2f%% lies outside %d%% -1/+4" $utilization $target]
} else {
    passed utilization [format "%.2f%% against %d%% -1/+4" $utilization $target]
}
if {[llength $unplaced]} {
    fault placement "[llength $unplaced] instances are not placed, such as [lrange $unplaced 0 2]"
}

# ==================================================================
# Macros
# ==================================================================

proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -index 0 $found] {lindex $pair 1}
}

# Every signal pin of a macro on the side that faces the cell band
proc pins_face {inst side} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {($side eq "south" && [$pin yMin] != [$box yMin]) || ($side eq "north" && [$pin yMax] != [$box yMax])} {
            return 0
        }
    }
    return 1
}

set eb0     [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist *u_eb0.*]
set eb1     [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist *u_eb1.*]
set capture [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist *u_lock.u_capture.*]
set coef    [macros_of $::env(COEF_MACRO) *u_coef.*]

if {[llength $eb0] != 1 || [llength $eb1] != 1 || [llength $capture] != 1 || [llength $coef] != 4} {
    fault macros "expected eb0, eb1, capture and four coefficient macros"
} else {
    foreach {inst edge} [list $eb0 west $eb1 east $capture middle] {
        set box  [$inst getBBox]
        set name [$inst getName]
        set good [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax] && [pins_face $inst south]}]
        switch $edge {
            west   { set good [expr {$good && [$box xMin] == [$core xMin]}] }
            east   { set good [expr {$good && [$core xMax] - [$box xMax] < $site}] }
            middle { set good [expr {$good && [$box xMax] < $centre_x}] }
        }
        if {$good} {
            passed orientation "$name R0, flush north, pins south, $edge"
        } else {
            fault orientation "$name is [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), not R0 flush north at the $edge with pins south"
        }
    }

    set previous ""
    foreach inst $coef {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin] || ![pins_face $inst north]} {
            fault orientation "$name is [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), not MX flush south with pins north"
        } else {
            passed orientation "$name MX, flush south, pins north"
        }
        if {$previous ne "" && abs([$box xMin] - [$previous xMax] - [ord::microns_to_dbu $::env(COEF_MACRO_GAP)]) >= $site} {
            fault orientation "$name stands [um [expr {[$box xMin] - [$previous xMax]}]] um from its neighbour"
        }
        set previous $box
    }
    set row_centre [expr {([[[lindex $coef 0] getBBox] xMin] + [[[lindex $coef end] getBBox] xMax]) / 2}]
    if {abs($row_centre - $centre_x) >= $site} {
        fault orientation "the coefficient row is centred [um [expr {$row_centre - $centre_x}]] um off the core"
    }
}

# ==================================================================
# Keep-outs
# ==================================================================

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [$inst getName] [list \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach {name keepout} $keepouts {
        if {[overlap $box $keepout]} {
            lappend intruders "[$inst getName] in the halo of $name"
        }
    }
}
if {[llength $intruders]} {
    fault keep-out "[llength $intruders] cells, such as [lindex $intruders 0]"
} else {
    passed keep-out "no cell within $::env(MACRO_HALO) um of a macro"
}

# Clock channel along the middle of the band between the macro rows
set band_bottom [$core yMin]
set band_top    [$core yMax]
foreach {name keepout} $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y1 == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, $y2)}]
    } else {
        set band_top [expr {min($band_top, $y1)}]
    }
}
set channel_half [ord::microns_to_dbu [expr {$::env(CLOCK_CHANNEL) / 2.0}]]
set channel_middle [expr {($band_bottom + $band_top) / 2}]
set channel [list [$core xMin] [expr {$channel_middle - $channel_half}] [$core xMax] [expr {$channel_middle + $channel_half}]]
lassign $channel - channel_bottom - channel_top
set blocked [lmap {name keepout} $keepouts {expr {[overlap $keepout $channel] ? $name : [continue]}}]
if {[llength $blocked]} {
    fault keep-out "the clock channel is crossed by $blocked"
} else {
    passed keep-out [format "clock channel from %.1f to %.1f um is free of macros" \
        [um $channel_bottom] [um $channel_top]]
}

# ==================================================================
# Pins
# ==================================================================

# Signal pins on Metal2 to Metal5, no signal above Metal5
set lower_layer [[[ord::get_db] getTech] findLayer Metal2]
set upper_layer [[[ord::get_db] getTech] findLayer Metal5]

# Edge, centre and layer of each signal port's pin
set pin_of {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $shapes] != 1} {
        fault pins "$name has [llength $shapes] pin shapes"
        continue
    }
    set box [lindex $shapes 0]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < [$lower_layer getRoutingLevel] || $level > [$upper_layer getRoutingLevel]} {
        fault layers "pin $name is on [[$box getTechLayer] getName]"
    }
    set edge none
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box xMin] == [$die xMin]} { set edge west }
    dict set pin_of $name [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bits {name high low} {
    set step [expr {$high > $low ? -1 : 1}]
    set names {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# A group on its edge, in order along it where ordered, inside a span
proc pin_group {group names edge low high {ordered 0} {pitch_um ""}} {
    if {$pitch_um eq ""} {
        set pitch_um $::env(PIN_PITCH)
    }
    global pin_of
    set last ""
    foreach name $names {
        if {![dict exists $pin_of $name]} {
            fault pins "$group: $name has no pin"
            return
        }
        lassign [dict get $pin_of $name] side x y
        set along [expr {$side in {north south} ? $x : $y}]
        if {$side ne $edge || $along < $low || $along > $high} {
            fault pins "$group: $name is on the $side edge at ([um $x], [um $y])"
            return
        }
        if {$ordered && $last ne "" && $along - $last != [ord::microns_to_dbu $pitch_um]} {
            fault pins "$group: $name is out of order or off the $pitch_um um pitch"
            return
        }
        set last $along
    }
    passed pins "$group on the $edge edge"
}

set reach [ord::microns_to_dbu 250]
if {[llength $eb0] == 1 && [llength $eb1] == 1 && [llength $coef] == 4} {
    set eb0_box [$eb0 getBBox]
    set eb1_box [$eb1 getBBox]
    set coef_left  [[[lindex $coef 0] getBBox] xMin]
    set coef_right [[[lindex $coef end] getBBox] xMax]
    pin_group "clk_bb and rst_bb_n" {clk_bb rst_bb_n} west $channel_bottom $channel_top
    pin_group "link centre" {clk_link rst_link_n link_valid link_marker} north \
        [expr {$centre_x - $reach / 5}] [expr {$centre_x + $reach / 5}]
    pin_group "lane 0" [bits link_lane0_data 0 15] north [$eb0_box xMax] [expr {[$eb0_box xMax] + $reach}] 1
    pin_group "lane 1" [bits link_lane1_data 0 15] north [expr {[$eb1_box xMin] - $reach}] [$eb1_box xMin] 1
    pin_group "DAC I" [concat dac_i_valid [bits dac_i_data 15 0]] south [$core xMin] $coef_left 1 $::env(DAC_PIN_PITCH)
    pin_group "DAC Q" [concat dac_q_valid [bits dac_q_data 15 0]] south $coef_right [$core xMax] 1 $::env(DAC_PIN_PITCH)
    pin_group "ring, scan and test" [concat clk_ring rst_ring_n ring_in_valid ring_out_valid scan_en test_mode \
        [bits ring_in_data 7 0] [bits ring_out_data 7 0] [bits scan_in 7 0] [bits scan_out 7 0]] \
        east [$core yMin] [$eb1_box yMin]
}

# ==================================================================
# Routing layers
# ==================================================================

set faults_before $faults
set routed_lower [[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)]
set routed_upper [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
if {$routed_lower eq "NULL" || $routed_upper eq "NULL" || [$routed_lower getRoutingLevel] < 1
    || [$routed_upper getRoutingLevel] > [$upper_layer getRoutingLevel]} {
    fault layers "signals may route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), above Metal5"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fault layers "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}] {$bpin getBoxes}]] {
        [$box getTechLayer] getName
    }]]
    if {$layers ne "TopMetal1"} {
        fault layers "supply pins of $name are on {$layers}, not TopMetal1"
    }
}
if {$faults == $faults_before} {
    passed layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins on Metal2 to Metal5, supply pins on TopMetal1"
}

# ==================================================================
# Scan chains
# ==================================================================

proc buffer_like {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_of {inst} {
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
        }
        set inst [$driver getInst]
        if {[buffer_like $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {gcp} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    return "none"
}

# Pins that a net reaches through buffers and inverters
proc reached {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[buffer_like $inst]} {
                set output [output_of $inst]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Cells and ports within four gates before a net, buffers and
# inverters aside, stopping at flops, macros and constants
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

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
    }
}

# A first stage takes D from a flop of another clock within a few
# gates, a constant, or the port that also clears it. Spare flops hold
# a tied D but are ordinary chain members.
proc first_stage {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    set clock [dict get $::scan_flops [$inst getName]]
    set sources [sources_of [[$inst findITerm D] getNet]]
    set clears  [sources_of [[$inst findITerm RESET_B] getNet]]
    set constant [llength $sources]
    foreach source $sources {
        if {![string match *dbInst* $source]} {
            if {$source in $clears} {
                return 1
            }
            set constant 0
            continue
        }
        if {![regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
            set constant 0
        }
        set name [$source getName]
        if {[dict exists $::scan_flops $name] && [dict get $::scan_flops $name] ne $clock} {
            return 1
        }
    }
    return $constant
}

set chain_clocks {}
foreach {clock count} $::env(SCAN_CHAINS) {
    lappend chain_clocks {*}[lrepeat $count $clock]
}

set chained {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fault chains "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set members {}
    set ending ""
    while {1} {
        set next [reached $net]
        set scan_pins [lmap pin $next {
            expr {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCD" ? $pin : [continue]}
        }]
        set ports [lmap pin $next {expr {[string match scan_out* $pin] ? $pin : [continue]}}]
        if {[llength $ports]} {
            set ending [lindex $ports 0]
            break
        }
        if {[llength $scan_pins] != 1} {
            fault chains "chain $chain forks or stops after [llength $members] flops"
            break
        }
        set inst [[lindex $scan_pins 0] getInst]
        if {[dict exists $chained [$inst getName]]} {
            fault chains "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set chained [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$ending eq ""} continue

    set clocks [lsort -unique [lmap inst $members {dict get $scan_flops [$inst getName]}]]
    if {$ending ne "scan_out\[$chain\]"} {
        fault chains "chain $chain from scan_in\[$chain\] ends at $ending"
    } elseif {![llength $members]} {
        fault chains "chain $chain holds no flop"
    } elseif {$clocks ne $clock} {
        foreach inst $members {
            set stray [$inst getName]
            if {[dict get $scan_flops $stray] ne $clock} break
        }
        fault chains "chain $chain mixes clocks {$clocks}, where $clock was planned, such as $stray on [dict get $scan_flops $stray]"
    } elseif {[first_stage [lindex $members end]]} {
        fault chains "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    } else {
        passed chains "chain $chain: [llength $members] flops on $clock"
    }
}

set loose [lmap name [dict keys $scan_flops] {expr {[dict exists $chained $name] ? [continue] : $name}}]
if {[llength $loose]} {
    fault chains "[llength $loose] scan flops are in no chain, such as [lindex $loose 0]"
}

# scan_en reaches every SCE pin through buffers, eight loads at most
set enables [lmap pin [reached [[$block findBTerm scan_en] getNet]] {
    expr {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCE" ? [[$pin getInst] getName] : [continue]}
}]
set missing [expr {[dict size $scan_flops] - [llength [lmap name $enables {expr {[dict exists $scan_flops $name] ? $name : [continue]}}]]}]
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        if {[buffer_like [$iterm getInst]]} {
            lappend queue [output_of [$iterm getInst]]
        }
    }
}
if {$missing} {
    fault chains "$missing scan flops have SCE off the scan_en tree"
} elseif {$widest > 8} {
    fault chains "a net of the scan_en tree drives $widest loads"
} else {
    passed chains "scan_en tree reaches all [dict size $scan_flops] scan flops, at most $widest loads a net"
}

# ==================================================================
# Verdict
# ==================================================================

if {$faults} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: passed"

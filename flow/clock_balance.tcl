# ------------------------------------------------------------------
# clock_balance.tcl
# Tap padding, early memory clocks and root delays
# ------------------------------------------------------------------

# Uses gate_of, sinks_of, port_sinks and free_buffer of
# clock_trunk.tcl and run_cts.tcl

set target      $::env(CLOCK_TARGET)
set macro_lead  $::env(MACRO_LEAD)
set tolerance   $::env(CLOCK_TOLERANCE)
set pad_master  $::env(PAD_BUFFER)
set root_master $::env(ROOT_BUFFER)

# Nominal rising arrival at a pin. With the derates off, the latest
# of the two corners is the slow one.
proc arrival {iterm} {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
}

proc is_macro {iterm} {
    [[$iterm getInst] getMaster] isBlock
}

proc registers {iterms} {
    lmap iterm $iterms {expr {[is_macro $iterm] ? [continue] : $iterm}}
}

proc macro_pins {iterms} {
    lmap iterm $iterms {expr {[is_macro $iterm] ? $iterm : [continue]}}
}

proc mean_arrival {iterms} {
    set values [lmap iterm $iterms {arrival $iterm}]
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# New cells take legal places before each measurement, since the
# moves of the legalizer change the clock wires
proc settle {} {
    detailed_placement
    estimate_parasitics -placement
}

# Buffers in front of one input pin, beside the pin
proc pad_pin {iterm master count name} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [centre_of [$iterm getInst]] x y
    } else {
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $master -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net
    }
}

# Buffers after the port that drives a clock, at its pin
proc pad_root {port master count name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [ord::dbu_to_microns [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]]
    set y [ord::dbu_to_microns [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $master -net [get_nets [[$bterm getNet] getName]] \
            -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net
    }
}

# Buffers to add for a shortfall, never past it by over half a buffer
proc buffers_for {shortfall step} {
    global tolerance
    if {$shortfall <= $tolerance} {
        return 0
    }
    expr {int($shortfall / $step + 0.5)}
}

# ==================================================================
# Nominal timing
# ==================================================================

unset_timing_derate
set_propagated_clock [all_clocks]
settle

foreach clock {clk_link clk_ring} {
    dict set sinks_of $clock [dict get $port_sinks $clock]
}

# ==================================================================
# Regional taps
# ==================================================================

# Every clk_bb region's registers get the same mean arrival. A region
# whose tree is quicker is padded at its tap, ahead of its gate, so
# that the gate's enable is timed against the padded clock.
set tap_pin {}
dict for {region gate} $gate_of {
    dict set tap_pin $region [$gate findITerm CLK]
}
dict set tap_pin free [$free_buffer findITerm A]

proc balance_taps {} {
    global tap_pin sinks_of pad_master
    set step 0.09
    for {set round 0} {$round < 8} {incr round} {
        set means {}
        foreach region [dict keys $tap_pin] {
            dict set means $region [mean_arrival [registers [dict get $sinks_of $region]]]
        }
        if {$round} {
            set gained 0.0
            set count 0
            dict for {region added} $padded {
                set gained [expr {$gained + [dict get $means $region] - [dict get $before $region]}]
                incr count $added
            }
            if {$count && $gained > 0} {
                set step [expr {$gained / $count}]
            }
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
        puts [format "Clock: taps round %d, spread %.3f ns, %.3f ns a buffer" $round $spread $step]
        if {$spread < 0.75 * $step} break
        set before $means
        set padded {}
        dict for {region mean} $means {
            set count [buffers_for [expr {$latest - $mean}] $step]
            if {$count} {
                pad_pin [dict get $tap_pin $region] $pad_master $count clk_bb_pad_$region
                dict set padded $region $count
            }
        }
        if {![dict size $padded]} break
        settle
    }
}

# ==================================================================
# Memory clocks
# ==================================================================

# The leaf buffer below a tree's root net that lies nearest a pin
proc nearest_leaf {root iterm} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach load [input_pins $net] {
            set inst [$load getInst]
            set output [$inst findITerm X]
            if {[$inst findITerm A] ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                set leaf 1
            }
        }
        set driver [$net getFirstOutput]
        if {!$leaf || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer below [$root getName]"
    }
    return $best
}

# A memory clock pin joins its tree one level above the leaf buffer
# nearest to it, and is hung one level higher at a time, never above
# its gate, until it leads the region's registers by the planned
# margin, and is then padded up to the margin. It takes a strong
# buffer of its own beside the driver of each level, so no register
# leaf takes its load.
proc hang_macro {iterm goal name} {
    global pad_master tolerance held_net
    set chain {}
    set net [[[nearest_leaf [dict get $held_net $iterm] $iterm] findITerm X] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend chain $driver
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set buffer ""
    foreach driver [lrange $chain 1 end] {
        if {$buffer ne "" && [arrival $iterm] <= $goal + $tolerance} break
        if {$buffer eq ""} {
            set block [ord::get_db_block]
            set net [odb::dbNet_create $block ${name}_hang_net]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HANG_BUFFER)] ${name}_hang_buffer]
            [$buffer findITerm X] connect $net
            $net setSigType CLOCK
            $iterm connect $net
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$driver getNet]
        lassign [centre_of [$driver getInst]] x y
        place_centred $buffer $x $y
        estimate_parasitics -placement
    }
    if {$buffer eq ""} {
        error "no level above the leaf for [[$iterm getInst] getName]"
    }
    settle
    set hung [arrival $iterm]
    # One buffer at a time, since the first one also turns a long
    # leaf wire into a quicker upper-layer one. A memory that ends a
    # little late only loses some of its lead, but one that ends early
    # comes near the bottom of the insertion window.
    set count 0
    while {$count < 8 && [arrival $iterm] < $goal - 0.02} {
        pad_pin $iterm $pad_master 1 $name
        incr count
        settle
    }
    puts [format "Clock: memory %s aims at %.3f ns, %.3f ns when hung, %.3f ns after %d buffers" \
        [[$iterm getInst] getName] $goal $hung [arrival $iterm] $count]
}

proc lead_macros {} {
    global sinks_of macro_lead
    set index 0
    foreach region [dict keys $sinks_of] {
        set goal [expr {[mean_arrival [registers [dict get $sinks_of $region]]] - $macro_lead}]
        foreach iterm [macro_pins [dict get $sinks_of $region]] {
            hang_macro $iterm $goal clk_macro_${region}_[incr index]
        }
    }
}

# ==================================================================
# Root delays
# ==================================================================

# All three clocks reach their registers at the same nominal time,
# so that the one scan clock of shift mode sees three balanced trees.
# The delays are of one buffer kind for all three.
proc set_roots {clocks} {
    global tap_pin sinks_of target root_master
    set all_bb [concat {*}[lmap region [dict keys $tap_pin] {registers [dict get $sinks_of $region]}]]
    set every_root [dict create clk_bb $all_bb \
        clk_link [registers [dict get $sinks_of clk_link]] clk_ring [registers [dict get $sinks_of clk_ring]]]
    set root_sinks [dict filter $every_root script {clock iterms} {expr {$clock in $clocks}}]
    # Roots never pass the aim, since clk_link must stay under 2.7 ns
    # late. The first guess lies a little over one buffer's delay.
    set step 0.13
    for {set round 0} {$round < 6} {incr round} {
        set padded {}
        set means {}
        dict for {clock iterms} $root_sinks {
            set mean [mean_arrival $iterms]
            dict set means $clock $mean
            if {$round && [dict exists $added $clock]} {
                set step [expr {max(0.02, ($mean - [dict get $before $clock]) / [dict get $added $clock])}]
            }
            set count [expr {max(0, int(($target - $mean) / $step))}]
            puts [format "Clock: root round %d, %-8s mean %.3f ns, %d buffers of %.3f ns" $round $clock $mean $count $step]
            if {$count} {
                pad_root $clock $root_master $count ${clock}_root
                dict set padded $clock $count
            }
        }
        if {![dict size $padded]} break
        set before $means
        set added $padded
        settle
    }
}

# ==================================================================
# Balance
# ==================================================================

# The memories of clk_link may hang on its root delays, so these come
# first. The memories' new branches load the trees a little, so the
# taps are balanced once more after them, and the root delay of clk_bb
# comes last, since one that is too long can't be taken back.
balance_taps
set_roots {clk_link clk_ring}
lead_macros
balance_taps
set_roots {clk_bb clk_link clk_ring}

# ==================================================================
# Result
# ==================================================================

foreach region [dict keys $sinks_of] {
    set iterms [registers [dict get $sinks_of $region]]
    set values [lmap iterm $iterms {arrival $iterm}]
    puts [format "Clock: %-8s %5d registers, nominal %.3f to %.3f ns, mean %.3f" $region [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_arrival $iterms]]
    foreach iterm [macro_pins [dict get $sinks_of $region]] {
        puts [format "Clock: %-8s memory %s at %.3f ns" $region [[$iterm getInst] getName] [arrival $iterm]]
    }
}

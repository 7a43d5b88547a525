# ------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay, skew and regional gates of the clock trees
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
    puts "FAIL clock_tree: $text"
    exit 1
}

# The functional mode is checked by default, and the shift mode in a
# session of its own with CLOCK_MODE=shift. One session can't take
# both, because the timer crashes once the port delays that the first
# SDC tied to a reference pin are removed with their clocks.
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$mode ni {func shift}} {
    give_up "CLOCK_MODE is $mode, not func or shift"
}
if {$mode eq "func" && ![info exists ::env(CLOCK_TABLE)]} {
    give_up "CLOCK_TABLE is not set"
}

foreach name {CHECK_DB TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS FUNC_SDC SHIFT_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}

# ==================================================================
# Limits
# ==================================================================

# clk_bb arrivals are judged with the SDC's derates, the late one
# against the upper bound and the early one against the lower bound
set bb_earliest   2.0
set bb_latest     2.7
# Release 1.3 centres the window, with this much at both edges
set bb_margin     0.05
set link_latest   2.7
set skew_limit    0.6
set gated_share   0.85

set regions {chan_i chan_q coef_a coef_b loop}

# ==================================================================
# Design
# ==================================================================

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
    give_up "cannot read $db_file"
}

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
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

set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
puts "mode: $mode"
set bb_period [get_property [get_clocks [expr {$mode eq "func" ? "clk_bb" : "scan_clk"}]] period]
if {$mode eq "func"} {
    puts [format "grade: %s MHz, clk_bb period %.4f ns" $::env(GRADE) $bb_period]
}

# ==================================================================
# Parasitics
# ==================================================================

# The slow corner's own extraction (max RC) must be named and read.
# Without one the placed wires are estimated, which only the failing
# case on the placed design uses.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        give_up "cannot read the parasitics $spef"
    }
    read_spef $spef
    puts "parasitics: slow corner, $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no extracted SPEF"
}

# ==================================================================
# Tree tracing
# ==================================================================

proc lib_flag {lib_cell property} {
    expr {$lib_cell ne "" && [get_property $lib_cell $property]}
}

proc pin_named {cell name} {
    get_pins -quiet [get_full_name $cell]/$name
}

# A regional gate is the one clock gate whose name ends in
# u_cg_REGION, then the cell u_icg, whatever the flattening divider
proc regional_gate {region} {
    set found {}
    foreach cell [get_cells -quiet *u_cg_${region}?u_icg] {
        if {[llength [pin_named $cell GCLK]]} {
            lappend found $cell
        }
    }
    return $found
}

# An input pin or a port on the net
proc has_load {net} {
    if {![llength $net]} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            return 1
        }
    }
    expr {[llength [get_ports -quiet -of_objects $net]] > 0}
}

# Every leaf pin below a clock port, through buffers, inverters and
# clock gates, as a list of {pin kind region}. The region is that of
# the last regional gate passed, or "free".
proc clock_sinks {port gate_regions} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "port $port has no net"
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {![llength $net]} {
        give_up "the timer finds no net for port $port"
    }

    set sinks {}
    set seen {}
    set ::tree_buffers($port) 0
    set ::idle_buffers($port) {}
    set pending [list [list $net free]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net region
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1

        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            set pin_name [get_property $pin lib_pin_name]

            if {[lib_flag $lib_cell is_buffer] || [lib_flag $lib_cell is_inverter]} {
                incr ::tree_buffers($port)
                foreach output [get_pins -of_objects $cell] {
                    if {[get_property $output direction] ne "output"} continue
                    set output_net [get_nets -quiet -of_objects $output]
                    if {![has_load $output_net]} {
                        lappend ::idle_buffers($port) [get_full_name $cell]
                        continue
                    }
                    lappend pending [list $output_net $region]
                }
            } elseif {[llength [pin_named $cell GCLK]] && $pin_name eq "CLK"} {
                set below [get_full_name $cell]
                if {[dict exists $gate_regions $below]} {
                    set below [dict get $gate_regions $below]
                } else {
                    set below "gate $below"
                }
                lappend pending [list [get_nets -of_objects [pin_named $cell GCLK]] $below]
            } elseif {[lib_flag $lib_cell is_memory] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend sinks [list $pin macro $region]
            } elseif {[get_property $pin is_register_clock]} {
                lappend sinks [list $pin flop $region]
            } else {
                lappend sinks [list $pin stray $region]
            }
        }
    }
    return $sinks
}

# Rising arrival at each pin, as the timer has it now
proc arrivals {sinks property} {
    set values {}
    foreach sink $sinks {
        set pin [lindex $sink 0]
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            give_up "no clock arrives at [get_full_name $pin] ($property '$value')"
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Indices of the sinks that match a region, a kind or both
proc pick {sinks {region *} {kind *}} {
    set indices {}
    set index 0
    foreach sink $sinks {
        if {[string match $region [lindex $sink 2]] && [string match $kind [lindex $sink 1]]} {
            lappend indices $index
        }
        incr index
    }
    return $indices
}

proc at {values indices} {
    lmap index $indices {lindex $values $index}
}

proc worst_pin {sinks values indices extreme} {
    set best [lindex $indices 0]
    foreach index $indices {
        set value [lindex $values $index]
        if {($extreme eq "max" && $value > [lindex $values $best]) ||
            ($extreme eq "min" && $value < [lindex $values $best])} {
            set best $index
        }
    }
    get_full_name [lindex [lindex $sinks $best] 0]
}

# ==================================================================
# Regional gates
# ==================================================================

set gate_regions {}
set gate_of {}
foreach region $regions {
    set found [regional_gate $region]
    if {[llength $found] != 1} {
        verdict 0 gates "[llength $found] clock gates match u_cg_$region"
        continue
    }
    dict set gate_regions [get_full_name $found] $region
    dict set gate_of $region $found
}
if {[dict size $gate_of] != [llength $regions]} {
    give_up "regional gates missing"
}

# ==================================================================
# Sinks
# ==================================================================

set clocks {clk_bb clk_link clk_ring}
foreach clock $clocks {
    set sinks($clock) [clock_sinks $clock $gate_regions]
    set flops  [llength [pick $sinks($clock) * flop]]
    set macros [llength [pick $sinks($clock) * macro]]
    set stray  [pick $sinks($clock) * stray]
    puts [format "sinks    %-9s %5d flops %2d macro pins" $clock $flops $macros]
    if {$flops + $macros == 0} {
        give_up "$clock reaches no flop or macro"
    }
    if {[llength $stray]} {
        set names [lmap index [lrange $stray 0 2] {get_full_name [lindex $sinks($clock) $index 0]}]
        verdict 0 "$clock loads" "[llength $stray] pins that clock no register, such as $names"
    }
    set idle $::idle_buffers($clock)
    verdict [expr {![llength $idle]}] "$clock buffers" [format "%d buffers and inverters, %d without a load%s" \
        $::tree_buffers($clock) [llength $idle] [expr {[llength $idle] ? ", such as [lrange $idle 0 2]" : ""}]]
}

set bb_sinks $sinks(clk_bb)
foreach region $regions {
    if {![llength [pick $bb_sinks $region]]} {
        give_up "the gate of $region clocks nothing"
    }
}

# ==================================================================
# Shift mode
# ==================================================================

# One scan clock on all three ports, so the three trees are timed
# against each other. Skew is the latest late arrival less the
# earliest early one, with the derates.
if {$mode eq "shift"} {
    set scan_late  {}
    set scan_early {}
    foreach clock $clocks {
        set registers [pick $sinks($clock) * {[fm]*}]
        set late_values  [at [arrivals $sinks($clock) arrival_max_rise] $registers]
        set early_values [at [arrivals $sinks($clock) arrival_min_rise] $registers]
        lappend scan_late {*}$late_values
        lappend scan_early {*}$early_values
        puts [format "shift    %-9s early %.3f to late %.3f ns, late mean %.3f ns, derated" $clock \
            [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$late_values] [mean $late_values]]
    }
    set skew [expr {[tcl::mathfunc::max {*}$scan_late] - [tcl::mathfunc::min {*}$scan_early]}]
    verdict [expr {$skew <= $skew_limit}] "scan_clk skew" \
        [format "%.3f ns derated over the three trees, limit %.1f" $skew $skew_limit]
    exit [expr {$failures > 0}]
}

# ==================================================================
# Functional mode, derated
# ==================================================================

foreach clock $clocks {
    set late($clock)  [arrivals $sinks($clock) arrival_max_rise]
    set early($clock) [arrivals $sinks($clock) arrival_min_rise]
    set pins [pick $sinks($clock) * {[fm]*}]
    puts [format "window   %-9s early %.3f to late %.3f ns, derated" $clock \
        [tcl::mathfunc::min {*}[at $early($clock) $pins]] [tcl::mathfunc::max {*}[at $late($clock) $pins]]]
}

# clk_bb window at every flop and macro clock pin
set all_bb [pick $bb_sinks * {[fm]*}]
set latest   [tcl::mathfunc::max {*}[at $late(clk_bb) $all_bb]]
set earliest [tcl::mathfunc::min {*}[at $early(clk_bb) $all_bb]]
set over  [llength [lmap value [at $late(clk_bb) $all_bb] {expr {$value > $bb_latest ? 1 : [continue]}}]]
set under [llength [lmap value [at $early(clk_bb) $all_bb] {expr {$value < $bb_earliest ? 1 : [continue]}}]]
verdict [expr {$over == 0}] "clk_bb late" [format "latest %.3f ns at %s, limit %.1f, %d pins over" \
    $latest [worst_pin $bb_sinks $late(clk_bb) $all_bb max] $bb_latest $over]
verdict [expr {$under == 0}] "clk_bb early" [format "earliest %.3f ns at %s, limit %.1f, %d pins under" \
    $earliest [worst_pin $bb_sinks $early(clk_bb) $all_bb min] $bb_earliest $under]
set early_margin [expr {$earliest - $bb_earliest}]
set late_margin  [expr {$bb_latest - $latest}]
verdict [expr {min($early_margin, $late_margin) >= $bb_margin}] "clk_bb margins" \
    [format "%.3f ns above %.1f and %.3f ns below %.1f, at least %.3f at both" \
    $early_margin $bb_earliest $late_margin $bb_latest $bb_margin]

set macro_pins [pick $bb_sinks * macro]
if {[llength $macro_pins]} {
    puts [format "         clk_bb macro clock pins %d, early %.3f to late %.3f ns" [llength $macro_pins] \
        [tcl::mathfunc::min {*}[at $early(clk_bb) $macro_pins]] [tcl::mathfunc::max {*}[at $late(clk_bb) $macro_pins]]]
}

# clk_link upper bound
set all_link [pick $sinks(clk_link) * {[fm]*}]
set latest [tcl::mathfunc::max {*}[at $late(clk_link) $all_link]]
verdict [expr {$latest <= $link_latest}] "clk_link late" [format "latest %.3f ns at %s, limit %.1f" \
    $latest [worst_pin $sinks(clk_link) $late(clk_link) $all_link max] $link_latest]

# Enable setup at each regional gate
foreach region $regions {
    set pin [pin_named [dict get $gate_of $region] GATE]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        verdict 0 "enable $region" "[get_full_name $pin] has no setup check"
        set enable_slack($region) "none"
        continue
    }
    set enable_slack($region) [format "%.3f" $slack]
    verdict [expr {$slack >= 0}] "enable $region" [format "setup slack %.3f ns at %s" $slack [get_full_name $pin]]
}

# Share of clk_bb flops behind the regional gates
set all_flops [llength [pick $bb_sinks * flop]]
set gated 0
foreach region $regions {
    incr gated [llength [pick $bb_sinks $region flop]]
}
set share [expr {double($gated) / $all_flops}]
verdict [expr {$share >= $gated_share}] "gated share" [format "%d of %d clk_bb flops (%.1f%%) behind the five gates, limit %.0f%%" \
    $gated $all_flops [expr {100 * $share}] [expr {100 * $gated_share}]]

# Skew within each domain: the latest late arrival less the earliest
# early one, with the derates
proc derated_skew {clock indices} {
    expr {[tcl::mathfunc::max {*}[at $::late($clock) $indices]] - [tcl::mathfunc::min {*}[at $::early($clock) $indices]]}
}

foreach clock $clocks {
    set registers [pick $sinks($clock) * {[fm]*}]
    set skew [derated_skew $clock $registers]
    verdict [expr {$skew <= $skew_limit}] "$clock skew" [format "%.3f ns derated, early %.3f to late %.3f ns, limit %.1f" \
        $skew [tcl::mathfunc::min {*}[at $early($clock) $registers]] [tcl::mathfunc::max {*}[at $late($clock) $registers]] \
        $skew_limit]
}

# ==================================================================
# Region table
# ==================================================================

set rows {}
foreach region [concat $regions free] {
    set indices [pick $bb_sinks $region {[fm]*}]
    if {![llength $indices]} continue
    set values [at $late(clk_bb) $indices]
    set gate [expr {$region eq "free" ? "none" : [get_full_name [dict get $gate_of $region]]}]
    lappend rows [list $region $gate \
        [llength [pick $bb_sinks $region flop]] [llength [pick $bb_sinks $region macro]] \
        [format %.3f [tcl::mathfunc::min {*}[at $early(clk_bb) $indices]]] \
        [format %.3f [tcl::mathfunc::max {*}[at $late(clk_bb) $indices]]] \
        [format %.3f [mean $values]] \
        [format %.3f [derated_skew clk_bb $indices]] \
        [expr {$region eq "free" ? "-" : $enable_slack($region)}]]
}

set header {Region Gate Flops Macros {Early min} {Late max} {Late mean} Skew {Enable slack}}
set widths [lmap title $header {string length $title}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {widths cells} {
    string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] " "]
}

set table [open $::env(CLOCK_TABLE) w]
puts $table "The table gives the clk_bb sinks of each region at the slow corner, on"
puts $table "that corner's own extraction and with the 5% derates. Early min and late"
puts $table "max are held to 2.0 and 2.7 ns. Late mean is the mean late arrival, and"
puts $table "skew is the latest late arrival less the earliest early one. Enable slack"
puts $table "is the setup slack at the gate's GATE pin with clk_bb at"
puts $table [format "%s MHz (%.4g ns). All times are in ns." $::env(GRADE) $bb_period]
puts $table ""
puts $table [format "The earliest clk_bb pin lies %.3f ns above 2.0 ns and the latest %.3f ns" $early_margin $late_margin]
puts $table "below 2.7 ns."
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
puts ""


exit [expr {$failures > 0}]

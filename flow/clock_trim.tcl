# ------------------------------------------------------------------
# clock_trim.tcl
# Memory clock pins and roots trimmed on the global routes
# ------------------------------------------------------------------

# Uses clock_sinks, nominal_arrival, bb_window and nominal_at of
# reports.tcl

# ==================================================================
# Memory clocks
# ==================================================================

# The placement estimates of the clock tree stage read the memories'
# clock wires slower than the routes do. A memory that now leads its
# registers by more than the plan gets one more buffer in front of
# its clock pin, and the routes are updated.
for {set round 0} {$round < 3} {incr round} {
    set early_pins {}
    foreach port {clk_bb clk_link} {
        dict for {region iterms} [clock_sinks $port] {
            set registers {}
            set macros {}
            foreach iterm $iterms {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend macros $iterm
                } else {
                    lappend registers [nominal_arrival $iterm]
                }
            }
            set goal [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $::env(MACRO_LEAD)}]
            foreach iterm $macros {
                set value [nominal_arrival $iterm]
                puts [format "Clock: memory %s %s at %.3f ns, aim %.3f" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] $value $goal]
                if {$value < $goal - 0.02} {
                    lappend early_pins $iterm
                }
            }
        }
    }
    if {![llength $early_pins]} break

    global_route -start_incremental
    foreach iterm $early_pins {
        lassign [$iterm getAvgXY] found x y
        set name "clk_memory_trim_[[$iterm getInst] getId]"
        insert_buffer -buffer_cell $::env(PAD_BUFFER) -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_buffer -net_name ${name}_net
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ==================================================================
# clk_bb root trim
# ==================================================================

# The clock tree stage adds root delay in whole buffers of about
# 0.12 ns and stops short of its aim. Here, on the global routes, the
# clk_bb window is measured as the clock tree check judges it (slow
# corner, derates on, every flop and memory clock pin) and the root
# takes the delay that leaves equal margins at both edges: whole
# buffers first, then the size of the root's last buffer, which drives
# the trunk's first one and so gives steps of a few tens of ps.
set block [ord::get_db_block]
lassign [root_buffers] last_root before_root
set trunk_pin   clk_bb_trunk_buffer_0/X

lassign $::env(CLOCK_WINDOW) window_low window_high
lassign [bb_window] early late
set shift [expr {($window_low + $window_high - $early - $late) / 2}]
puts [format "Clock: clk_bb window %.3f to %.3f ns, margins %.3f and %.3f, shift %.3f" \
    $early $late [expr {$early - $window_low}] [expr {$window_high - $late}] $shift]

# Nominal delays of one more root buffer and of each size of the
# last one
set whole [expr {[nominal_at [$last_root getName]/A] - [nominal_at [$before_root getName]/A]}]
set base  [nominal_at $trunk_pin]
set root_master [[$last_root getMaster] getName]
set sizes [dict create $root_master 0.0]
foreach master $::env(ROOT_TRIM_BUFFERS) {
    if {$master eq $root_master} continue
    replace_cell $last_root $master
    estimate_parasitics -global_routing
    dict set sizes $master [expr {[nominal_at $trunk_pin] - $base}]
}
replace_cell $last_root $root_master

set best_miss 1e9
for {set count 0} {$count <= 3} {incr count} {
    dict for {master delta} $sizes {
        set miss [expr {abs($count * $whole + $delta - $shift)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best [list $count $master]
        }
    }
}
lassign $best count master
puts [format "Clock: root trim of %d buffers of %.3f ns and a last %s (%+.3f ns), for %.3f ns" \
    $count $whole $master [dict get $sizes $master] $shift]

# New root buffers go in at the port, as in the clock tree stage.
# clk_link and clk_ring take as many as clk_bb, so that the one scan
# clock of shift mode still meets three trees of one insertion delay.
proc port_location {port} {
    set block [ord::get_db_block]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    list [ord::dbu_to_microns [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]] \
        [ord::dbu_to_microns [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]]
}

global_route -start_incremental
replace_cell $last_root $master
foreach port {clk_bb clk_link clk_ring} {
    set port_net [[$block findBTerm $port] getNet]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::env(ROOT_BUFFER) -net [get_nets [$port_net getName]] \
            -location [port_location $port] -buffer_name ${port}_root_trim_buffer -net_name ${port}_root_trim_net
    }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

lassign [bb_window] early late
puts [format "Clock: clk_bb window %.3f to %.3f ns after the trim, margins %.3f and %.3f" \
    $early $late [expr {$early - $window_low}] [expr {$window_high - $late}]]

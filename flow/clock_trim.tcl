# ------------------------------------------------------------------
# clock_trim.tcl
# Memory clock pins trimmed on the global routes
# ------------------------------------------------------------------

# Uses clock_sinks and corner_arrival of reports.tcl

# Midway between the derated early and late arrivals at the slow
# corner, which is the nominal one
proc nominal_arrival {iterm} {
    lassign [corner_arrival $iterm slow] early late
    expr {($early + $late) / 2}
}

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

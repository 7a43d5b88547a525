# ------------------------------------------------------------------
# decap.tcl
# Decap cells in the free rows before fill
# ------------------------------------------------------------------

if {[llength $::env(DECAP_CELLS)] == 0} {
    puts "Decap: none"
    return
}

# Capacitance of each cell in pF, from the kit's transistor netlists
# and models at 1.2 V and 25 C. Liberty gives decap cells none.
set decap_capacitance {
    sg13g2_decap_8 0.0355
    sg13g2_decap_4 0.0179
}
# Total in pF, from the standard cells' charge in one clk_bb cycle.
# The free rows hold less, so every gap of four sites or more takes
# a decap cell.
set decap_target 3000

set decap_cells {}
foreach cell $::env(DECAP_CELLS) {
    if {![dict exists $decap_capacitance $cell]} {
        error "no capacitance known for decap cell $cell"
    }
    lappend decap_cells $cell [dict get $decap_capacitance $cell]
}

# Drop map first, which places the cells where it is worst
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect

# Count and capacitance
set decap_count 0
set decap_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance $master] && $master in $::env(DECAP_CELLS)} {
        incr decap_count
        set decap_total [expr {$decap_total + [dict get $decap_capacitance $master]}]
    }
}
puts [format "Decap: %d cells, %.1f pF of %.1f pF aimed at" $decap_count $decap_total $decap_target]
if {$decap_count == 0} {
    error "no decap cell was placed"
}

# ------------------------------------------------------------------
# run_place.tcl
# Placement stage, with the scan chains stitched
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(STAGE_DIR)
set design   $::env(DESIGN)
source $flow_dir/checks.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
read_constraints $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# ==================================================================
# Scan chains
# ==================================================================

# A first placement gives the flops the places that order the chains.
# scan_en keeps its loads until the chains' own tree is built, and the
# tie-high net until it is split below.
set block [ord::get_db_block]
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        lappend tie_nets [get_nets [[[$inst findITerm L_HI] getNet] getName]]
    }
}
set_dont_touch [concat $scan_enable $tie_nets]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
unset_dont_touch [concat $scan_enable $tie_nets]

# Every flop without a reset, and every memory's delay pins, hang on
# one tie-high net of synthesis. Buffered for its fanout, that net grew
# chains of small buffers whose slew the repair leaves alone, because
# the net is constant, and that sign-off's slew check counts. The loads
# therefore take tie cells of their own, one for each group of up to
# eight loads in a square of 25 um, placed at the group's centre.
set tie_bin   25.0
set tie_loads 8
set tie_count 0
foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne "sg13g2_tiehi"} continue
    set tie_net [[$tie findITerm L_HI] getNet]
    if {$tie_net eq "NULL"} continue
    set bins {}
    foreach iterm [$tie_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set key [expr {int([ord::dbu_to_microns $x] / $tie_bin)}],[expr {int([ord::dbu_to_microns $y] / $tie_bin)}]
        dict lappend bins $key [list $iterm $x $y]
    }
    dict for {key loads} $bins {
        for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
            set group [lrange $loads $first [expr {$first + $tie_loads - 1}]]
            set name tie_high_[incr tie_count]
            set net [odb::dbNet_create $block ${name}_net]
            set cell [odb::dbInst_create $block [$tie getMaster] $name]
            [$cell findITerm L_HI] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $cell setPlacementStatus PLACED
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}
puts "Place: $tie_count tie-high cells for the constant loads"

# Spare groups go in before the chains and the trees, whose flops
# they join
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# ==================================================================
# Placement
# ==================================================================

buffer_ports
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)


estimate_parasitics -placement
repair_design
detailed_placement
check_legal $out_dir/illegal.rpt

global_connect

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $out_dir/setup.rpt

# The ten worst endpoints, one path each
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    lappend rows [list [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set worst [open $out_dir/worst_paths.txt w]
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts $worst [format "%8.3f  %s -> %s" {*}$row]
}
close $worst

# Memory reads, macro clock to capture register
report_checks -path_delay max -through [get_pins -quiet {*u_macro/*_DOUT*}] \
    -group_path_count 10 -digits 3 > $out_dir/memory_read.rpt

# Register to memory input, hold with ideal clocks
report_checks -path_delay min -to [get_pins -quiet {*u_macro/*_DIN* *u_macro/*_ADDR* *u_macro/*_BM* *u_macro/*_MEN *u_macro/*_WEN *u_macro/*_REN}] \
    -group_path_count 10 -digits 3 > $out_dir/memory_hold.rpt

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-16s %10d"   instances [llength [$block getInsts]]]
puts $summary [format "%-16s %10.0f" cell_area_um2 $cell_area]
puts $summary [format "%-16s %10.0f" macro_area_um2 $macro_area]
puts $summary [format "%-16s %10.2f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-16s %10.3f" setup_wns_ns [worst_slack -max]]
puts $summary [format "%-16s %10.3f" setup_tns_ns [total_negative_slack -max]]
close $summary

# ==================================================================
# Results
# ==================================================================

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v

# ==================================================================
# Checks
# ==================================================================

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros
check_constrained $::env(SHIFT_SDC)

# The proof of equivalence leaves out the scan outputs, which the
# RTL ties low
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $out_dir/${design}_equiv.v

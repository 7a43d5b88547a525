# ------------------------------------------------------------------
# run_cts.tcl
# Clock tree stage, then timing repair at both corners
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(STAGE_DIR)
set design   $::env(DESIGN)
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

source $flow_dir/corners.tcl
read_db $::env(PLACE_DB)
read_constraints $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/corner_rc.tcl
set_corner_rc {slow fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==================================================================
# Trunk and local trees
# ==================================================================

source $flow_dir/clock_trunk.tcl

set port_sinks {}
foreach clock {clk_link clk_ring} {
    dict set port_sinks $clock [input_pins [[$block findBTerm $clock] getNet]]
}

# The memories' clock pins wait outside the tree builder, which would
# give each its own leaf. clock_balance.tcl hangs every memory higher
# in its tree for its lead, and such a leaf would then drive nothing.
set held_net {}
foreach name [concat $tree_nets clk_link clk_ring] {
    set net [$block findNet $name]
    foreach iterm [input_pins $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set held_net $iterm $net
            $iterm disconnect
        }
    }
}
puts "Clock: [dict size $held_net] memory clock pins held out of the tree builder"

# The trunk is built by hand, so only the nets below the taps and the
# two other clocks' port nets get trees
clock_tree_synthesis -clk_nets [concat $tree_nets clk_link clk_ring] \
    -buf_list $::env(TREE_BUFFERS) \
    -sink_clustering_size $::env(TREE_CLUSTER) \
    -max_skew $::env(TREE_SKEW) \
    -distance_between_buffers $::env(TREE_SPACING) \
    -apply_ndr none
report_cts -out_file $out_dir/cts.rpt

# The kit's scan clock gate comes in one weak size (slgcp_1), and a
# tree's first buffer placed 150 um off took its edge to 0.19 ns.
# Each first buffer therefore sits against its gate.
dict for {region gate} $gate_of {
    lassign [centre_of $gate] x y
    foreach iterm [input_pins [[$gate findITerm GCLK] getNet]] {
        place_centred [$iterm getInst] $x $y
    }
}

# A tree buffer that drives buffers far apart can exceed the clock
# transition limit once routed, although the builder's estimate met
# it. Each buffer above the sizing bound takes the next size up.
estimate_parasitics -placement
set sizes $::env(TREE_BUFFERS)
set resized 0
foreach inst [$block getInsts] {
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size < 0 || ![string match clkbuf_* [$inst getName]]} continue
    set pin [sta::db_to_sta_pin [$inst findITerm X]]
    while {[get_property $pin slew_max] > $::env(CLOCK_SLEW_SIZING) && $size < [llength $sizes] - 1} {
        incr size
        replace_cell [sta::db_to_sta_inst $inst] [lindex $sizes $size]
        estimate_parasitics -placement
        incr resized
    }
}
puts "Clock: $resized tree buffer sizes raised for the transition limit"

source $flow_dir/clock_balance.tcl
detailed_placement
check_legal $out_dir/illegal_tree.rpt

# ==================================================================
# Timing repair
# ==================================================================

# Propagated clocks and the port delays that follow them. scan_en and
# test_mode are left free, so that the scan paths of shift mode get
# their hold repair with the functional ones.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_clock_report $out_dir/clocks_before_repair.txt

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# The memories' inputs need a full nanosecond of hold at the slow
# corner, so hold is repaired with a margin on every path
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "Repair: $hold_cells cells added for hold"

detailed_placement
check_legal $out_dir/illegal.rpt

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
write_summary $out_dir/summary.txt
set summary [open $out_dir/summary.txt a]
puts $summary [format "%-18s %10d" hold_cells $hold_cells]
close $summary
write_paths $out_dir
write_clock_report $out_dir/clocks.txt

# ==================================================================
# Results
# ==================================================================

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

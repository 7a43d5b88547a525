# ------------------------------------------------------------------
# run_droute.tcl
# Detailed routing
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(STAGE_DIR)
set design   $::env(DESIGN)
source $flow_dir/checks.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

source $flow_dir/corners.tcl
read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl

# ==================================================================
# Detailed routing
# ==================================================================

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED)

set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set report [open $out_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "Route: $violations violations left by the router"
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-18s %10d" router_violations $violations]
close $summary

# ==================================================================
# Results
# ==================================================================

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

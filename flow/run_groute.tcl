# ------------------------------------------------------------------
# run_groute.tcl
# Global routing, antenna repair and fill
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
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) -mode func
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl

# Shift mode beside func, in scenes of its own, so that neither mode
# drops the other
set_mode shift
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
set_mode func
source $flow_dir/corner_rc.tcl
set_corner_rc {slow fast shift_slow shift_fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==================================================================
# Global routing
# ==================================================================

# Overflow stops the flow here, before the detailed router
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
    error "global routing left overflow, see $out_dir/congestion.rpt: $message"
}

estimate_parasitics -global_routing
write_summary $out_dir/summary_before_repair.txt
source $flow_dir/clock_trim.tcl

# Repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# Shift-mode hold. The func constraints cut hold between the three
# clocks, which carry one clock in shift, so the first stages of the
# synchronizers are repaired in the shift mode as well.
set_mode shift
read_constraints $::env(SHIFT_SDC) -mode shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
set_mode func

detailed_placement
check_legal $out_dir/illegal_repair.rpt
global_route -end_incremental

# ==================================================================
# Antennas and fill
# ==================================================================

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_legal $out_dir/illegal_antenna.rpt
set violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "Route: $violations antenna violations left on the global routes"

# Decap, then fill in the gaps left
source $flow_dir/decap.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_legal $out_dir/illegal.rpt

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing
write_summary $out_dir/summary.txt
write_paths $out_dir
write_clock_report $out_dir/clocks.txt

# ==================================================================
# Results
# ==================================================================

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

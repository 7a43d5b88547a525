# ------------------------------------------------------------------
# run_final.tcl
# Final layout views, parasitics and timing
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
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# ==================================================================
# Layout views
# ==================================================================

# Written ahead of the extraction, which drops the router's patches
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)] $out_dir/$design.v

# ==================================================================
# Checks
# ==================================================================

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros
check_legal $out_dir/illegal.rpt
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# A parasitics file can't tell an instance from a net of the same
# name, so no name may serve both
set net_names {}
foreach net [[ord::get_db_block] getNets] {
    dict set net_names [$net getName] 1
}
set shared [lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $shared]} {
    error "[llength $shared] instances share their names with nets, such as [lrange $shared 0 4]"
}

# ==================================================================
# Parasitics and timing
# ==================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef

write_summary $out_dir/summary.txt
set summary [open $out_dir/summary.txt a]
puts $summary [format "%-18s %10d" antenna_violations $antennas]
close $summary
write_paths $out_dir
write_clock_report $out_dir/clocks.txt

# The slower grade on the same parasitics
if {$::env(BESIDE_GRADE) ne ""} {
    read_beside_grade $out_dir/$design.spef
    write_beside_summary $out_dir/summary.txt
}

# ------------------------------------------------------------------
# synth.tcl
# Synthesis of dimity_asrc at the slow corner
# ------------------------------------------------------------------

# Arguments: output folder, constraints, then the RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top $::env(DESIGN)

set_thread_count $::env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

# Standard cells first, since the first library sets the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# Only the _1 flops have the scan twins that the floorplan swaps in.
# Scan flops come from that swap alone, and latches, three-state
# drivers and the spare clock gate have no use here.
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# ==================================================================
# Design
# ==================================================================

# The part's define, if any, picks the top and its tap count
set defines {}
foreach name $::env(RTL_DEFINES) {
    lappend defines -define $name
}
read_rtl -top $top -include rtl {*}$defines {*}$rtl_files

# Keep every register of the RTL under its own name, constant and
# equal ones too, so that the rtl check and the equivalence proof
# can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Regional clock gates
set_dont_touch [get_cells *u_icg]

# ==================================================================
# Build
# ==================================================================

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v

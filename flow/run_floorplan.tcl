# ------------------------------------------------------------------
# run_floorplan.tcl
# Floorplan stage, from netlist to power grid
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(STAGE_DIR)
source $flow_dir/checks.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(FUNC_SDC)

# Cell counts of the netlist
set counts {buf 0 inv 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    regexp {^sg13g2_([a-z]+)} [$master getName] -> kind
    if {[$master isBlock]} {
        set kind macro
    }
    dict incr counts $kind
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $out_dir/cells.txt w]
puts $report [format "%-10s %6d" cells $total]
puts $report [format "%-10s %6d" unbuffered [expr {$total - [dict get $counts buf] - [dict get $counts inv]}]]
foreach kind [lsort [dict keys $counts]] {
    puts $report [format "%-10s %6d" $kind [dict get $counts $kind]]
}
close $report

# ==================================================================
# Floorplan
# ==================================================================

source $flow_dir/floorplan.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl
source $flow_dir/pdn.tcl

check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db  $out_dir/$::env(DESIGN).odb
write_def $out_dir/$::env(DESIGN).def

# ------------------------------------------------------------------
# utilization_fault.tcl
# Placed design with its macros taken out
# ------------------------------------------------------------------

# Without the seven SRAMs the cells alone fill about 25% of the core,
# far below the specification's figure
if {[file extension $::env(SOURCE_DB)] eq ".odb"} {
    read_db $::env(SOURCE_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(SOURCE_DB)
}

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no macro to remove"
}

write_def $::env(FAULT_DB)

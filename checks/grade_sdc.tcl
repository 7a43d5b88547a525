# ------------------------------------------------------------------
# grade_sdc.tcl
# Functional constraints of one grade as the timer reads them
# ------------------------------------------------------------------

foreach name {CHECK_DB TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS GRADE GRADE_SOURCE GRADE_WRITTEN} {
    if {![info exists ::env($name)]} {
        puts "FAIL grade_sdc: $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DB) $::env(GRADE_SOURCE)] {
    if {![file readable $file]} {
        puts "FAIL grade_sdc: cannot read $file"
        exit 1
    }
}

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DB)

# Ideal clocks, since the port references of a built tree depend on
# the layout and not on the grade
read_sdc $::env(GRADE_SOURCE)
write_sdc -no_timestamp -digits 4 $::env(GRADE_WRITTEN)
puts "wrote the constraints of grade $::env(GRADE) MHz to $::env(GRADE_WRITTEN)"

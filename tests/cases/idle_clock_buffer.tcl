# ------------------------------------------------------------------
# idle_clock_buffer.tcl
# Final layout with a clock buffer that drives nothing
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(SOURCE_DB)
set block [ord::get_db_block]

# A second buffer on the input net of the first leaf buffer of a
# regional tree, with an output net of its own and no load
set leaf ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set leaf $inst
        break
    }
}
if {$leaf eq ""} {
    error "no clock leaf buffer to copy"
}
set input [[$leaf findITerm A] getNet]
set output [odb::dbNet_create $block idle_fault_net]
set buffer [odb::dbInst_create $block [$leaf getMaster] idle_fault_buffer]
[$buffer findITerm A] connect $input
[$buffer findITerm X] connect $output
$output setSigType CLOCK
lassign [$leaf getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "planted idle_fault_buffer on [$input getName]"

write_def $::env(FAULT_DB)

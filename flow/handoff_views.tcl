# ------------------------------------------------------------------
# handoff_views.tcl
# Abstract and netlists of the routed block
# ------------------------------------------------------------------

set out_dir $::env(HANDOFF_DIR)
set design  $::env(DESIGN)

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# ==================================================================
# Netlists
# ==================================================================

# Fill, decap and antenna cells have no function, so the netlist for
# simulation leaves them out and the one for LVS keeps them
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        dict set physical [$master getName] 1
    }
}
puts "physical-only cells: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pwr.v

# ==================================================================
# Abstract
# ==================================================================

# Every layer in use is blocked over the whole die. TopMetal1 holds
# nothing but the supply straps, so its blockage is taken out: left
# in, it would cover the pins that the chip's TopMetal2 drops onto.
set lef $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set text [read $file]
close $file
if {![regsub {(\n  OBS\n(?:(?!  END)[^\n]*\n)*?)    LAYER TopMetal1 ;\n(?:     RECT [^\n]*\n)+} $text {\1} text]} {
    error "the abstract has no TopMetal1 blockage to take out"
}
set file [open $lef w]
puts -nonewline $file $text
close $file

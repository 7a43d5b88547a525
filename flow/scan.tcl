# ------------------------------------------------------------------
# scan.tcl
# Every flop swapped for its scan twin
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin keeps the flop's name and nets. SCE joins scan_en now, and
# SCD is left open for the chains that follow placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::env(SCAN_TWINS) $master_name]} continue
    set twin [$db findMaster [dict get $::env(SCAN_TWINS) $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

# No other flop or latch may stay out of the chains
set twins [dict values $::env(SCAN_TWINS)]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {([string match sg13g2_*df* $master_name] || [string match sg13g2_dl* $master_name])
        && $master_name ni $twins} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
}

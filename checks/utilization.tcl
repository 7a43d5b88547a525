# ------------------------------------------------------------------
# utilization.tcl
# Placed utilization against the specification's 52%
# ------------------------------------------------------------------

# The specification freezes utilization at 52% with the RTL, counting
# standard cells and macros over the core. The outline was sized to
# that figure from the frozen netlist with its scan flops and is now
# fixed, so the figure here is always read against that outline.
# Placement then adds port buffers, the scan_en tree and repair
# buffers, and the timing-driven placer resizes or removes some
# synthesis buffers. Three points either way cover those changes on
# a core of 2.215 mm2, where one point is 22,150 um2, about 1,400
# cells of average size. A larger move means that the netlist no
# longer matches the frozen outline.
set target    52.0
set tolerance 3.0

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
    puts "FAIL utilization: cannot read $db_file"
    exit 1
}

# ==================================================================
# Design
# ==================================================================

if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $db_file
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL utilization: no block in $db_file"
    exit 1
}

# ==================================================================
# Areas
# ==================================================================

# Fill is left out, so a routed database reads as a placed one
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# ==================================================================
# Verdict
# ==================================================================

puts [format "%-14s %12d" cells $cells]
puts [format "%-14s %12d" macros $macros]
puts [format "%-14s %12.0f um2" cell_area $cell_area]
puts [format "%-14s %12.0f um2" macro_area $macro_area]
puts [format "%-14s %12.0f um2" core_area $core_area]

set failed 0
if {$cells == 0 || $core_area <= 0} {
    puts "FAIL utilization: no cells or no core in $db_file"
    exit 1
}
if {$unplaced} {
    puts "FAIL placement: $unplaced instances are not placed"
    set failed 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% against %.0f%% +/- %.0f points" \
    $verdict $utilization $target $tolerance]
if {$verdict eq "FAIL"} {
    set failed 1
}

exit $failed

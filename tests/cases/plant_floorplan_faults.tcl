# ------------------------------------------------------------------
# plant_floorplan_faults.tcl
# Copy of the placed design with planted floorplan faults
# ------------------------------------------------------------------

read_db $::env(PLACE_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc inst_like {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

# The clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set gate [$driver getInst]
        set net [[$gate findITerm [expr {[$gate findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# ==================================================================
# Utilization: 2,000 more buffers in the middle of the core
# ==================================================================

set buffer [$db findMaster sg13g2_buf_16]
for {set index 0} {$index < 2000} {incr index} {
    set inst [odb::dbInst_create $block $buffer "planted_buffer_$index"]
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Orientation: a coefficient macro with its pins to the edge
# ==================================================================

set coef [inst_like *u_coef_b1.*]
set left   [[$coef getBBox] xMin]
set bottom [[$coef getBBox] yMin]
$coef setPlacementStatus PLACED
$coef setOrient R0
$coef setLocation $left $bottom
$coef setPlacementStatus FIRM

# ==================================================================
# Keep-out: a cell just below eb0
# ==================================================================

set eb0 [[inst_like *u_eb0.*] getBBox]
set cell [inst_like planted_buffer_0]
$cell setLocation [expr {[$eb0 xMin] + 20000}] [expr {[$eb0 yMin] - 4000}]

# ==================================================================
# Pins: a DAC pin on the north edge, test_mode on TopMetal1
# ==================================================================

set north [ord::dbu_to_microns [$die yMax]]
set east  [ord::dbu_to_microns [$die xMax]]
place_pin -pin_name {dac_q_data[0]} -layer Metal2 -location [list [expr {$east / 2 + 200}] $north] \
    -pin_size {0.2 0.8} -force_to_die_boundary
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
place_pin -pin_name test_mode -layer TopMetal1 -location [list [expr {$east / 2 + 400}] $north] \
    -pin_size {1.64 1.64} -force_to_die_boundary

# ==================================================================
# Chains: a clk_bb flop and a clk_link flop trade places
# ==================================================================

set chosen {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [clock_port $inst]
    if {$clock in {clk_bb clk_link} && ![dict exists $chosen $clock]} {
        dict set chosen $clock $inst
    }
}
set bb_pin   [[dict get $chosen clk_bb] findITerm SCD]
set link_pin [[dict get $chosen clk_link] findITerm SCD]
set bb_net   [$bb_pin getNet]
set link_net [$link_pin getNet]
$bb_pin disconnect
$link_pin disconnect
$bb_pin connect $link_net
$link_pin connect $bb_net

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb

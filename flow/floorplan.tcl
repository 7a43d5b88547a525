# ------------------------------------------------------------------
# floorplan.tcl
# Die, rows, tracks, macros and their keep-outs
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

# Instances of a macro, by master and name pattern, in name order
proc macros_of {master_name {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [string match $name_pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# ==================================================================
# Die, frozen with the RTL
# ==================================================================

# The outline was sized at RTL freeze to 52% of the netlist with its
# scan flops and stays fixed from then on, so that a later RTL fix
# cannot move it. The synthesized area is still reported against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::env(SCAN_TWINS) [$master getName]]} {
        set master [$db findMaster [dict get $::env(SCAN_TWINS) [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site        [[$db findMaster sg13g2_inv_1] getSite]
set row_height  [microns [$site getHeight]]
set site_width  [microns [$site getWidth]]
set core_width  [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)

set core_box [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] {
    format %.3f $value
}]
set die_box [lmap value [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] {
    format %.3f $value
}]
set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, synthesized utilization %.2f%%" \
          $cell_area $macro_area $core_width $core_height [lindex $die_box 2] [lindex $die_box 3] \
          [expr {($cell_area + $macro_area) * 100.0 / $core_area}]]

initialize_floorplan -site [$site getName] -die_area $die_box -core_area $core_box

# ==================================================================
# Tracks and routing layers
# ==================================================================

# Tracks on the cells' own grid, which the platform's miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 carries only the grid, whose straps snap to its tracks
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# ==================================================================
# Macros
# ==================================================================

lassign $core_box core_left core_bottom core_right core_top
set middle [expr {($core_left + $core_right) / 2}]

# Macros go on the site grid, but for those flush with the east edge,
# which go on the manufacturing grid
set fine_grid [microns [[$db getTech] getManufacturingGrid]]
proc place_at {inst x y orientation grid} {
    set x [expr {floor($x / $grid + 1e-6) * $grid}]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Elastic buffers in the north corners, pins south
set buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set eb0 [macros_of $buffer_master *u_eb0.*]
set eb1 [macros_of $buffer_master *u_eb1.*]
if {[llength $eb0] != 1 || [llength $eb1] != 1} {
    error "expected one $buffer_master under u_eb0 and one under u_eb1"
}
set buffer_width  [microns [[$eb0 getMaster] getWidth]]
set buffer_height [microns [[$eb0 getMaster] getHeight]]
place_at $eb0 $core_left [expr {$core_top - $buffer_height}] R0 $site_width
place_at $eb1 [expr {$core_right - $buffer_width}] [expr {$core_top - $buffer_height}] R0 $fine_grid

# Capture buffer on the north edge, west of the centre
set capture [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist *u_lock.u_capture.*]
if {[llength $capture] != 1} {
    error "expected one capture macro under u_lock.u_capture"
}
set capture_width  [microns [[$capture getMaster] getWidth]]
set capture_height [microns [[$capture getMaster] getHeight]]
set capture_left   [expr {$middle - $::env(CAPTURE_OFFSET) - $capture_width}]
if {$capture_left < $core_left + $buffer_width + 2 * $::env(MACRO_HALO)} {
    error "the capture macro does not fit between eb0 and the middle of the north edge"
}
place_at $capture $capture_left [expr {$core_top - $capture_height}] R0 $site_width

# Coefficient banks in one row on the south edge, mirrored so that
# their pins face north
set coef [macros_of $::env(COEF_MACRO) *u_coef.*]
if {[llength $coef] != 4} {
    error "expected four $::env(COEF_MACRO) under u_coef, found [llength $coef]"
}
set coef_width [microns [[[lindex $coef 0] getMaster] getWidth]]
set row_width  [expr {4 * $coef_width + 3 * $::env(COEF_MACRO_GAP)}]
if {$row_width > $core_width} {
    error "the coefficient row is wider than the core"
}
set x [expr {$middle - $row_width / 2}]
foreach inst $coef {
    place_at $inst $x $core_bottom MX $site_width
    set x [expr {$x + $coef_width + $::env(COEF_MACRO_GAP)}]
}

# ==================================================================
# Keep-outs
# ==================================================================

# A halo of placement blockage around each macro, and no rows under
# either, so the gaps between the coefficient macros stay free for
# vertical routes
set halo [dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]
foreach inst [concat $eb0 $eb1 $capture $coef] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Clock channel along the middle of the cell band, clear of every
# macro and its halo
set band_bottom [expr {$core_bottom + [microns [[[lindex $coef 0] getMaster] getHeight]] + $::env(MACRO_HALO)}]
set band_top    [expr {$core_top - max($buffer_height, $capture_height) - $::env(MACRO_HALO)}]
set channel_middle [expr {($band_bottom + $band_top) / 2}]
set channel_bottom [expr {$channel_middle - $::env(CLOCK_CHANNEL) / 2.0}]
set channel_top    [expr {$channel_middle + $::env(CLOCK_CHANNEL) / 2.0}]
if {$channel_bottom < $band_bottom || $channel_top > $band_top} {
    error "no room for the clock channel between the macro rows"
}
puts [format "Clock channel: y %.1f to %.1f um, band %.1f to %.1f um" \
          $channel_bottom $channel_top $band_bottom $band_top]

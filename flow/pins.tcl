# ------------------------------------------------------------------
# pins.tcl
# Pins by interface and edge
# ------------------------------------------------------------------

# Uses the die, macros and clock channel of floorplan.tcl
set die        [$block getDieArea]
set die_left   [microns [$die xMin]]
set die_right  [microns [$die xMax]]
set die_top    [microns [$die yMax]]
set die_bottom [microns [$die yMin]]
set pitch      $::env(PIN_PITCH)
set keepout    $::env(MACRO_HALO)

# North and south pins on Metal2, east and west pins on Metal3, each
# row from a track
proc place_row {names edge start step} {
    global die_left die_right die_top die_bottom
    set track [expr {$edge in {north south} ? 0.48 : 0.42}]
    set position [expr {round($start / $track) * $track}]
    foreach name $names {
        switch $edge {
            north { set layer Metal2; set size {0.2 0.8}; set xy [list $position $die_top] }
            south { set layer Metal2; set size {0.2 0.8}; set xy [list $position $die_bottom] }
            east  { set layer Metal3; set size {0.8 0.2}; set xy [list $die_right $position] }
            west  { set layer Metal3; set size {0.8 0.2}; set xy [list $die_left $position] }
        }
        place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bits {name high low} {
    set step [expr {$high > $low ? -1 : 1}]
    set names {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ==================================================================
# West: clk_bb at the trunk's end of the channel
# ==================================================================

place_row {clk_bb rst_bb_n} west $channel_middle [expr {-$pitch}]

# ==================================================================
# North: link inputs
# ==================================================================

set link_centre {rst_link_n clk_link link_valid link_marker}
place_row $link_centre north [expr {$middle - 1.5 * $pitch}] $pitch

# Lanes beside their elastic buffers, bit 0 westmost
set eb0_right [microns [[$eb0 getBBox] xMax]]
set eb1_left  [microns [[$eb1 getBBox] xMin]]
place_row [bits link_lane0_data 0 15] north [expr {$eb0_right + $keepout + $pitch}] $pitch
place_row [bits link_lane1_data 0 15] north [expr {$eb1_left - $keepout - 16 * $pitch}] $pitch

# ==================================================================
# South: DAC outputs, valid then data 15 down to 0, west to east
# ==================================================================

set dac_i [concat dac_i_valid [bits dac_i_data 15 0]]
set dac_q [concat dac_q_valid [bits dac_q_data 15 0]]
# The coefficient row leaves only the ends of the south edge free, so
# the DAC pins take a denser pitch than the others
set dac_pitch $::env(DAC_PIN_PITCH)
set coef_left [microns [[[lindex $coef 0] getBBox] xMin]]
if {$core_left + 18 * $dac_pitch > $coef_left - $keepout} {
    error "the DAC pins do not fit beside the coefficient row"
}
place_row $dac_i south [expr {$core_left + $dac_pitch}] $dac_pitch
place_row $dac_q south [expr {$core_right - 17 * $dac_pitch}] $dac_pitch

# ==================================================================
# East: scan, test and ring, centred below eb1
# ==================================================================

set east [concat [bits scan_in 0 7] [bits scan_out 0 7] scan_en test_mode \
              rst_ring_n clk_ring ring_in_valid [bits ring_in_data 0 7] \
              ring_out_valid [bits ring_out_data 0 7]]
set east_top [expr {[microns [[$eb1 getBBox] yMin]] - $keepout}]
set east_start [expr {($core_bottom + $east_top - ([llength $east] - 1) * $pitch) / 2}]
if {$east_start < $core_bottom} {
    error "the east pins do not fit below eb1"
}
place_row $east east $east_start $pitch

# Every port has its pin
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}

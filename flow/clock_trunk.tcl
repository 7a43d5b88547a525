# ------------------------------------------------------------------
# clock_trunk.tcl
# clk_bb trunk, regional gates at its taps
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the instances behind a list of input pins
proc mean_place {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# A cell centred on a point, left for the legalizer
proc place_centred {inst x y} {
    set master [$inst getMaster]
    set left   [expr {$x - [microns [$master getWidth]] / 2}]
    set bottom [expr {$y - [microns [$master getHeight]] / 2}]
    $inst setLocation [dbu $left] [dbu $bottom]
    $inst setPlacementStatus PLACED
}

proc new_buffer {name master x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_centred $inst $x $y
    return $inst
}

# ==================================================================
# Regions
# ==================================================================

set regions {chan_i chan_q coef_a coef_b loop}

set root_net [[$block findBTerm clk_bb] getNet]
set gate_of {}
foreach region $regions {
    set found {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[string match "*u_cg_${region}?u_icg" [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clk_bb reaches [llength $found] gates named u_cg_$region, not one"
    }
    dict set gate_of $region [lindex $found 0]
}

# Sinks of each region, and the free ones that clk_bb reaches directly
set sinks_of {}
set gate_pins {}
dict for {region gate} $gate_of {
    dict set sinks_of $region [input_pins [[$gate findITerm GCLK] getNet]]
    lappend gate_pins [$gate findITerm CLK]
}
set free_sinks [lmap iterm [input_pins $root_net] {expr {$iterm in $gate_pins ? [continue] : $iterm}}]
dict set sinks_of free $free_sinks

foreach region [dict keys $sinks_of] {
    lassign [mean_place [dict get $sinks_of $region]] x y
    dict set centre_of $region [list $x $y]
    puts [format "Clock: region %-7s %5d sinks, centre %7.1f %6.1f um" $region [llength [dict get $sinks_of $region]] $x $y]
}

# ==================================================================
# Trunk geometry
# ==================================================================

# The trunk runs at the height of the clk_bb pin, which sits in the
# middle of the channel between the macro rows
set pin_box  [[lindex [[$block findBTerm clk_bb] getBPins] 0] getBBox]
set trunk_y  [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core     [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set centre_x   [expr {($core_left + $core_right) / 2}]
set spacing    $::env(TRUNK_SPACING)
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]

# Both branches end at the channel taps, at the same distance from
# the centre
lassign [dict get $centre_of chan_i] west_x
lassign [dict get $centre_of chan_q] east_x
set branch [expr {($centre_x - $west_x + $east_x - $centre_x) / 2}]
set tap_x [dict create chan_i [expr {$centre_x - $branch}] chan_q [expr {$centre_x + $branch}]]
foreach region {coef_a coef_b loop free} {
    lassign [dict get $centre_of $region] x
    dict set tap_x $region [expr {min(max($x, $centre_x - $branch), $centre_x + $branch)}]
}
puts [format "Clock: trunk at y %.1f um, centre %.1f um, branches %.1f um" $trunk_y $centre_x $branch]

# ==================================================================
# Trunk
# ==================================================================

set trunk_nets {}
set trunk_buffers {}

# Root buffer at the pin, then repeaters to the centre
set stages [expr {max(1, round(($centre_x - $core_left) / $spacing))}]
set step   [expr {($centre_x - $core_left) / $stages}]
set input  $root_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set net [odb::dbNet_create $block "clk_bb_trunk_$stage"]
    lappend trunk_buffers [new_buffer "clk_bb_trunk_buffer_$stage" $trunk_master \
        [expr {$core_left + $stage * $step}] $trunk_y $input $net]
    lappend trunk_nets $net
    set input $net
}
set centre_net $input

# Two equal branches from the centre, each with its own driver.
# Each segment is recorded with the span that it covers.
set branch_stages [expr {max(1, round($branch / $spacing))}]
set branch_step   [expr {$branch / $branch_stages}]
set segments {}
foreach {side sign} {west -1 east 1} {
    set input $centre_net
    for {set stage 0} {$stage < $branch_stages} {incr stage} {
        set start [expr {$centre_x + $sign * $stage * $branch_step}]
        set end   [expr {$centre_x + $sign * ($stage + 1) * $branch_step}]
        set net [odb::dbNet_create $block "clk_bb_${side}_$stage"]
        lappend trunk_buffers [new_buffer "clk_bb_${side}_buffer_$stage" $trunk_master $start $trunk_y $input $net]
        lappend trunk_nets $net
        lappend segments [list [expr {min($start, $end)}] [expr {max($start, $end)}] $side $net]
        set input $net
    }
}

# Segment of a side that covers a point
proc segment_at {x side} {
    global segments
    foreach segment $segments {
        lassign $segment low high segment_side net
        if {$segment_side eq $side && $x >= $low - 1e-3 && $x <= $high + 1e-3} {
            return $net
        }
    }
    error "no $side segment covers x = $x"
}

# ==================================================================
# Taps
# ==================================================================

# Each gate moves onto the trunk above its region's centre and takes
# its clock from the branch segment there. Its enable register moves
# beside it.
dict for {region gate} $gate_of {
    set x [dict get $tap_x $region]
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [segment_at $x $side]
    place_centred $gate $x $trunk_y
    set enable_driver [[[$gate findITerm GATE] getNet] getFirstOutput]
    if {$enable_driver ne "NULL" && [[$enable_driver getInst] findITerm CLK] ne "NULL"} {
        place_centred [$enable_driver getInst] $x [expr {$trunk_y + 2 * [microns [[$gate getMaster] getHeight]]}]
    }
}

# The free sinks hang on a tap buffer of their own
set free_net [odb::dbNet_create $block clk_bb_free]
set x [dict get $tap_x free]
set side [expr {$x < $centre_x ? "west" : "east"}]
set free_buffer [new_buffer clk_bb_free_tap [$db findMaster $::env(TAP_BUFFER)] $x $trunk_y [segment_at $x $side] $free_net]
foreach iterm $free_sinks {
    $iterm disconnect
    $iterm connect $free_net
}

# ==================================================================
# Rules
# ==================================================================

# The trunk keeps to Metal4 and Metal5 at double width and spacing
create_ndr -name clock_trunk \
    -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setSigType CLOCK
}
$free_net setSigType CLOCK
foreach inst $trunk_buffers {
    $inst setDoNotTouch true
}

set tree_nets [concat [lmap gate [dict values $gate_of] {[[$gate findITerm GCLK] getNet] getName}] clk_bb_free]
puts "Clock: [llength $trunk_buffers] trunk buffers, trees below [llength $tree_nets] taps"

# ------------------------------------------------------------------
# spare_trial.tcl
# Metal-only trial edit on one spare group
# ------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set out_dir  $::env(STAGE_DIR)
set design   $::env(DESIGN)
source $flow_dir/checks.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

source $flow_dir/corners.tcl
read_db $::env(SPARE_BASE_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPARE_BASE_SPEF)
set block [ord::get_db_block]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc centre_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# ==================================================================
# Spare group
# ==================================================================

# Groups whose first flop hangs on the I channel's gate. The one
# nearest the middle of the channel's registers takes the edit.
set region chan_i

# Regional gate behind a clock net, through the tree's buffers
proc gate_region {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            regexp {u_cg_([a-z_]+).u_icg$} [$inst getName] -> found
            return [expr {[info exists found] ? $found : ""}]
        }
        if {[$inst findITerm A] eq "NULL"} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set groups {}
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_g[0-9]+)_flop0$} $name -> group]} {
        if {[gate_region [[$inst findITerm CLK] getNet]] eq $region} {
            lappend groups $group
        }
    } elseif {[string match u_${region}.* $name] && [$inst findITerm CLK] ne "NULL"} {
        lassign [centre_of [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr registers
    }
}
if {![llength $groups] || !$registers} {
    error "no spare group on the $region gate, or no $region register"
}
set middle_x [expr {$sum_x / $registers}]
set middle_y [expr {$sum_y / $registers}]

set group_centre {}
foreach candidate $groups {
    set boxes [lmap inst [$block getInsts] {
        expr {[string match ${candidate}_* [$inst getName]] ? [$inst getBBox] : [continue]}
    }]
    set x [microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]]
    set y [microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]]
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {![info exists best] || $distance < $best} {
        set best $distance
        set group $candidate
        set group_centre [list $x $y]
    }
}
lassign $group_centre group_x group_y
puts [format "Trial: %s at %.1f %.1f um, %.1f um from the middle of %d %s registers" \
    $group $group_x $group_y $best $registers $region]

set first  [$block findInst ${group}_inv]
set second [$block findInst ${group}_inv4]
set flop   [$block findInst ${group}_flop0]
foreach {inst master} [list $first sg13g2_inv_1 $second sg13g2_inv_4 $flop sg13g2_sdfrbpq_1] {
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "$group has no spare $master where it is expected"
    }
}

# ==================================================================
# Live nets
# ==================================================================

# A candidate lies next to the group, with setup slack to spare and
# no clock, reset, scan or port on it. Synthesis leaves the region's
# gates without its name, so nearness alone places a net.
set reach       40.0
set slack_floor 2.0
set fanout_max  8
set barred_pins {CLK GATE RESET_B SET_B SCD SCE}

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [input_pins $net]
    if {![llength $loads] || [llength $loads] > $fanout_max} continue

    set fits 1
    foreach iterm [concat $driver $loads] {
        set inst [$iterm getInst]
        lassign [centre_of [$inst getBBox]] x y
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]
            || [[$iterm getMTerm] getName] in $barred_pins
            || hypot($x - $group_x, $y - $group_y) > $reach} {
            set fits 0
            break
        }
    }
    if {!$fits} continue

    set pin [sta::db_to_sta_pin $driver]
    if {[llength [get_property $pin clocks]]} continue
    set slack [get_property $pin slack_max]
    if {![finite $slack] || $slack < $slack_floor} continue
    lassign [centre_of [$net getTermBBox]] x y
    lappend candidates [list [expr {hypot($x - $group_x, $y - $group_y)}] $net $slack [llength $loads]]
}
set candidates [lsort -real -index 0 $candidates]
puts "Trial: [llength $candidates] live nets within $reach um of $group with $slack_floor ns of setup slack"

# The nearest net with several loads takes the inverter pair
set pair_net NULL
foreach candidate $candidates {
    lassign $candidate distance net slack fanout
    if {$fanout >= 2} {
        set pair_net $net
        set pair_slack $slack
        break
    }
}
if {$pair_net eq "NULL"} {
    error "no live net with two or more loads near $group"
}

# The spare flop's D joins the nearest other net that keeps a fanout
# of eight and arrives well after the flop's clock at the fast
# corner, because the new endpoint gets no hold repair
set hold_lead 0.3
set clock_early [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_min_rise]
set flop_net NULL
foreach candidate $candidates {
    lassign $candidate distance net slack fanout
    if {$net eq $pair_net || $fanout >= $fanout_max} continue
    set early [get_property [sta::db_to_sta_pin [$net getFirstOutput]] arrival_min_rise]
    if {![finite $early] || $early - $clock_early < $hold_lead} continue
    set flop_net $net
    set flop_slack $slack
    set flop_lead [expr {$early - $clock_early}]
    break
}
if {$flop_net eq "NULL"} {
    error "no live net near $group for the spare flop's D"
}

set pair_loads [input_pins $pair_net]
puts [format "Trial: inverter pair into %s (driver %s, %d loads, setup slack %.3f ns)" [$pair_net getName] \
    [pin_name [$pair_net getFirstOutput]] [llength $pair_loads] $pair_slack]
puts [format "Trial: %s/D onto %s (driver %s, %d loads, setup slack %.3f ns, %.3f ns after the clock)" \
    [$flop getName] [$flop_net getName] [pin_name [$flop_net getFirstOutput]] [llength [input_pins $flop_net]] \
    $flop_slack $flop_lead]

# ==================================================================
# Base
# ==================================================================

# Every cell and every wire before the edit
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Length and every entry of each net's wire, since the router can
# shift a jog and keep the length
proc wire_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set path {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend path [$wire getOpcode $index] [$wire getCoord $index] [$wire getData $index]
        }
        dict set shapes [$net getName] [list [$wire getLength] $path]
    }
    return $shapes
}

set places_before [cell_places]
set shapes_before [wire_shapes]

# ==================================================================
# Edit
# ==================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Ties that lose the moved inputs
set touched {}
foreach iterm [list [$first findITerm A] [$second findITerm A] [$flop findITerm D]] {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
}

# The spare gates are dont_touch, which also bars rewiring their pins
foreach inst [list $first $second] {
    $inst setDoNotTouch false
}

# Inverter pair: the net drives the first inverter, the second one
# drives the net's loads
set inner [odb::dbNet_create $block ${group}_inv_out]
set outer [odb::dbNet_create $block ${group}_inv4_out]
foreach iterm $pair_loads {
    $iterm disconnect
    $iterm connect $outer
}
foreach {iterm net} [list [$first findITerm A] $pair_net [$first findITerm Y] $inner \
                         [$second findITerm A] $inner [$second findITerm Y] $outer] {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Spare flop onto the second net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $flop_net

foreach inst [list $first $second] {
    $inst setDoNotTouch true
}

foreach net [list $pair_net $inner $outer $flop_net] {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Trial: [dict size $touched] nets to route again: [dict keys $touched]"
global_route -end_incremental

# ==================================================================
# Detailed routing
# ==================================================================

unset_case_analysis [get_ports {scan_en test_mode}]
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED)

set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set report [open $out_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "Trial: $violations violations left by the router"

# A changed cell would break the base layers, so it stops the trial
set places_after [cell_places]
set changed {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend changed $name
    }
}
foreach name [dict keys $places_before] {
    if {![dict exists $places_after $name]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "the route added, removed, resized or moved [llength $changed] cells, such as [lrange $changed 0 4]"
}

# ==================================================================
# Results
# ==================================================================

# Written ahead of the extraction, which drops the router's patches
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# Touched nets with their lengths, and the other nets whose wires
# the router moved
set shapes_after [wire_shapes]
set table [open $out_dir/rerouted.txt w]
puts $table [format "%-36s %5s %10s %10s" net loads before_um after_um]
dict for {name net} $touched {
    set before [expr {[dict exists $shapes_before $name] ? [microns [lindex [dict get $shapes_before $name] 0]] : 0.0}]
    set after  [expr {[dict exists $shapes_after $name] ? [microns [lindex [dict get $shapes_after $name] 0]] : 0.0}]
    puts $table [format "%-36s %5d %10.2f %10.2f" $name [llength [input_pins $net]] $before $after]
}
close $table

set moved {}
dict for {name shape} $shapes_before {
    if {[dict exists $touched $name]} continue
    if {![dict exists $shapes_after $name] || [dict get $shapes_after $name] ne $shape} {
        set after [expr {[dict exists $shapes_after $name] ? [microns [lindex [dict get $shapes_after $name] 0]] : 0.0}]
        lappend moved [format "%-36s %10.2f %10.2f" $name [microns [lindex $shape 0]] $after]
    }
}
set listing [open $out_dir/moved.txt w]
puts $listing [format "%-36s %10s %10s" net before_um after_um]
puts $listing [join $moved \n]
close $listing
puts "Trial: [llength $moved] other nets rewired by the router, see $out_dir/moved.txt"

# Timing through the edit on the new wires
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/edit.spef
read_spef $out_dir/edit.spef
set through [sta::db_to_sta_pin [$second findITerm Y]]
set endpoint [sta::db_to_sta_pin [$flop findITerm D]]
report_checks -path_delay max -scene slow -through $through -fields {fanout cap slew} -digits 3 > $out_dir/paths.rpt
report_checks -path_delay max -scene slow -to $endpoint -digits 3 >> $out_dir/paths.rpt
report_checks -path_delay min -scene fast -to $endpoint -digits 3 >> $out_dir/paths.rpt

# Spares in use, for the spare check of the trial
set listing [open $out_dir/used_spares.txt w]
puts $listing [join [list [$first getName] [$second getName] [$flop getName]] " "]
close $listing

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %10s" group $group]
puts $summary [format "%-22s %10s" pair_net [$pair_net getName]]
puts $summary [format "%-22s %10s" flop_net [$flop_net getName]]
puts $summary [format "%-22s %10.3f" pair_slack_before_ns $pair_slack]
puts $summary [format "%-22s %10.3f" pair_slack_after_ns [get_property $through slack_max]]
puts $summary [format "%-22s %10.3f" flop_setup_slack_ns [get_property $endpoint slack_max]]
puts $summary [format "%-22s %10.3f" flop_hold_slack_ns [get_property $endpoint slack_min]]
puts $summary [format "%-22s %10d" nets_rerouted [dict size $touched]]
puts $summary [format "%-22s %10d" other_nets_moved [llength $moved]]
puts $summary [format "%-22s %10d" router_violations $violations]
puts $summary [format "%-22s %10d" antenna_violations $antennas]
close $summary
puts "Trial: $antennas antenna violations"

# ------------------------------------------------------------------
# lock_lost.tcl
# Lock-loss flag mapped onto spare cells, metal only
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
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_BASE_SPEF)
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

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# Register of the RTL, by the name that synthesis keeps
proc register {name} {
    set pattern [string map {[ \\[ ] \\]} $name]\$*
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string match $pattern $plain] && [is_flop $inst]} {
            return $inst
        }
    }
    error "no register $name in the base layout"
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin drives no net"
    }
    return $net
}

# ==================================================================
# Logic of the netlist
# ==================================================================

# Liberty function of a cell's output, as a Tcl expression over its
# input pins
set functions {}
proc cell_function {master pin} {
    global functions
    set key $master/$pin
    if {![dict exists $functions $key]} {
        set lib_pin [lindex [get_lib_pins */$key] 0]
        set text [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
        if {$text eq "" || [regexp {IQ} $text]} {
            dict set functions $key ""
        } else {
            set text [string map {* " & " + " | " ^ " ^ "} $text]
            dict set functions $key [regsub -all {\m([A-Z][A-Z0-9_]*)\M} $text {$pins(\1)}]
        }
    }
    dict get $functions $key
}

# Value of a net for the given values of its inputs, through
# combinational cells only. A cone that reaches any other net, a
# register or a macro can't be evaluated.
proc net_value {net} {
    global known
    set name [$net getName]
    if {[dict exists $known $name]} {
        return [dict get $known $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "free input [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set function [cell_function $master [[$driver getMTerm] getName]]
    if {$function eq ""} {
        error "cone reaches [$inst getName]"
    }
    array set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pins([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
        }
    }
    set value [expr [subst -nocommands -nobackslashes $function]]
    dict set known $name $value
    return $value
}

# Whether a net gives the wanted function of the input nets, or its
# complement. wanted is a list of 0 and 1, one entry per assignment,
# with the first input as the lowest bit of the assignment's index.
proc compare_function {net inputs wanted} {
    global known
    set same 1
    set complement 1
    for {set index 0} {$index < (1 << [llength $inputs])} {incr index} {
        set known {}
        set bit 0
        foreach input $inputs {
            dict set known [$input getName] [expr {($index >> $bit) & 1}]
            incr bit
        }
        if {[catch {net_value $net} value]} {
            return none
        }
        set expected [lindex $wanted $index]
        if {$value != $expected} {
            set same 0
        }
        if {$value == $expected} {
            set complement 0
        }
        if {!$same && !$complement} {
            return none
        }
    }
    expr {$same ? "same" : "complement"}
}

# Nets in the combinational fanout of the given nets, to a depth
proc fanout_nets {nets depth} {
    set found {}
    set front $nets
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [input_pins $net] {
                set inst [$iterm getInst]
                if {[is_flop $inst] || [[$inst getMaster] isBlock]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && ![dict exists $found [[$output getNet] getName]]} {
                        dict set found [[$output getNet] getName] [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    dict values $found
}

# Nets in the combinational fanin of a pin, to a depth
proc fanin_nets {iterm depth} {
    set found {}
    set front [list [$iterm getNet]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $found [$net getName]]} continue
            dict set found [$net getName] $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_flop [$driver getInst]]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set front $next
    }
    dict values $found
}

# ==================================================================
# Live nets
# ==================================================================

set locked [output_net [register u_lock.locked] Q]

# tracking is the NCO's read state at READ_TRACK (2'd2). The search
# takes the true net where synthesis made one, else its complement.
set state_nets [list [output_net [register u_nco.state\[0\]] Q] [output_net [register u_nco.state\[1\]] Q]]
set tracking NULL
foreach net [fanout_nets $state_nets 2] {
    set found [compare_function $net $state_nets {0 0 1 0}]
    if {$found eq "same"} {
        set tracking $net
        set tracking_sense true
        break
    }
    if {$found eq "complement" && $tracking eq "NULL"} {
        set tracking $net
        set tracking_sense complement
    }
}
if {$tracking eq "NULL"} {
    error "no net gives tracking from the NCO's state register"
}

# The STATUS read strobe clears reacquired, so its complement is
# looked for in the fanin of that register's D, and proved over the
# request registers: a read (host_req 1, host_write 0) at 0x02
set request_nets [list [output_net [register u_ring.host_req] Q] [output_net [register u_ring.host_write] Q]]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend request_nets [output_net [register u_ring.host_addr\[$bit\]] Q]
}
set strobe_wanted {}
for {set index 0} {$index < 1024} {incr index} {
    lappend strobe_wanted [expr {($index & 3) == 1 && ($index >> 2) == 2}]
}
set reacquired [register u_regs.reacquired]
set keep NULL
foreach net [fanin_nets [$reacquired findITerm D] 4] {
    if {[compare_function $net $request_nets $strobe_wanted] eq "complement"} {
        set keep $net
        break
    }
}
if {$keep eq "NULL"} {
    error "no net in the fanin of [$reacquired getName] gives the complement of the STATUS read strobe"
}

# Read data registers of STATUS bits 0 and 8, whose D the change
# takes over during a STATUS read
set read_bit0 [register u_regs.host_rdata\[0\]]
set read_bit8 [register u_regs.host_rdata\[8\]]

puts [format "ECO: locked %s, tracking %s (%s), STATUS strobe complement %s" \
    [$locked getName] [$tracking getName] $tracking_sense [$keep getName]]
puts [format "ECO: read data D pins %s on %s, %s on %s" [pin_name [$read_bit0 findITerm D]] \
    [[[$read_bit0 findITerm D] getNet] getName] [pin_name [$read_bit8 findITerm D]] [[[$read_bit8 findITerm D] getNet] getName]]

# ==================================================================
# Spare groups
# ==================================================================

# Clock port and regional gate behind a clock net, through the
# tree's buffers and inverters
proc clock_behind {net} {
    set region ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $region]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set region [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list none $region]
}

# Source of a reset net through buffers: a register's output or a port
proc reset_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [pin_name $driver]
        }
    }
    return none
}

set register_clock [clock_behind [[$reacquired findITerm CLK] getNet]]
set register_reset [reset_source [[$reacquired findITerm RESET_B] getNet]]

# Groups whose second flop shares the register file's ungated clock
# and reset
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_flop1$} [$inst getName] -> group]} continue
    if {[clock_behind [[$inst findITerm CLK] getNet]] ne $register_clock} continue
    if {[reset_source [[$inst findITerm RESET_B] getNet]] ne $register_reset} continue
    set boxes [lmap member [$block getInsts] {
        expr {[string match ${group}_* [$member getName]] ? [$member getBBox] : [continue]}
    }]
    set x [microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]]
    set y [microns [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]]
    dict set candidates $group [list $x $y]
}
if {[dict size $candidates] < 2} {
    error "fewer than two spare groups on the register file's clock [lindex $register_clock 0] and reset $register_reset"
}

# The pair of groups with the least wire to the pins that each one
# joins, and between them. The first takes the reported bit, its
# delayed copy and STATUS bit 0, the second the sticky bit and STATUS
# bit 8.
proc place_of {iterm} {
    centre_of [[$iterm getInst] getBBox]
}
set first_pins  [list [$locked getFirstOutput] [$tracking getFirstOutput] [$keep getFirstOutput] \
                      [$read_bit0 findITerm D]]
set second_pins [list [$keep getFirstOutput] [$read_bit8 findITerm D]]
proc wire_to {x y iterms} {
    set length 0.0
    foreach iterm $iterms {
        lassign [place_of $iterm] pin_x pin_y
        set length [expr {$length + abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    return $length
}
set best {}
dict for {first first_place} $candidates {
    lassign $first_place first_x first_y
    set first_wire [wire_to $first_x $first_y $first_pins]
    dict for {second second_place} $candidates {
        if {$second eq $first} continue
        lassign $second_place second_x second_y
        set wire [expr {$first_wire + [wire_to $second_x $second_y $second_pins]
                        + 2 * (abs($first_x - $second_x) + abs($first_y - $second_y))}]
        if {![llength $best] || $wire < [lindex $best 0]} {
            set best [list $wire $first $second]
        }
    }
}
lassign $best wire first_group second_group
puts [format "ECO: %d groups on the register file's clock and reset; %s and %s with about %.0f um of wire" \
    [dict size $candidates] $first_group $second_group $wire]

# A spare is used only where it is still free: its inputs tied and
# its output unloaded but for the next scan flop
proc spare {group kind master} {
    set inst [[ord::get_db_block] findInst ${group}_$kind]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "$group has no free $master as ${group}_$kind"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set loads [lmap load [input_pins $net] {expr {[[$load getMTerm] getName] eq "SCD" ? [continue] : $load}}]
        if {[$iterm isOutputSignal] && [llength $loads]} {
            error "${group}_$kind already drives [llength $loads] pins"
        }
        if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE}} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                error "${group}_$kind/$pin is not tied"
            }
        }
    }
    return $inst
}

# First group: the reported bit, its delayed copy and STATUS bit 0.
# Second group: the sticky bit and STATUS bit 8.
set cells {}
if {$tracking_sense eq "complement"} {
    dict set cells tracking  [spare $first_group inv sg13g2_inv_1]
}
dict set cells reported_n    [spare $first_group nand2 sg13g2_nand2_1]
dict set cells reported      [spare $first_group inv4 sg13g2_inv_4]
dict set cells reported_last [spare $first_group flop1 sg13g2_sdfrbpq_1]
dict set cells status_bit0   [spare $first_group mux2 sg13g2_mux2_1]
dict set cells last_n        [spare $second_group inv sg13g2_inv_1]
dict set cells hold_n        [spare $second_group nand2 sg13g2_nand2_1]
dict set cells lost_next     [spare $second_group o21ai sg13g2_o21ai_1]
dict set cells lock_lost     [spare $second_group flop1 sg13g2_sdfrbpq_1]
dict set cells status_bit8   [spare $second_group mux2 sg13g2_mux2_1]

# ==================================================================
# Base
# ==================================================================

# Every cell and every wire before the change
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
# Change
# ==================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
    touch $net
    return $net
}

# Pin onto a net; the tie or net that it leaves is routed again too
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# The spare gates are dont_touch, which also bars rewiring their pins
foreach inst [dict values $cells] {
    $inst setDoNotTouch false
}

set reported_n      [new_net locked_reported_n]
set reported        [new_net locked_reported]
set reported_last_n [new_net locked_reported_last_n]
set hold_n          [new_net lock_lost_hold_n]
set lost_next       [new_net lock_lost_next]
set status_bit0     [new_net status_bit0]
set status_bit8     [new_net status_bit8]

# locked_reported = locked & tracking
if {$tracking_sense eq "complement"} {
    set tracking_true [new_net tracking]
    join_pin [dict get $cells tracking] A $tracking
    join_pin [dict get $cells tracking] Y $tracking_true
} else {
    set tracking_true $tracking
}
join_pin [dict get $cells reported_n] A $locked
join_pin [dict get $cells reported_n] B $tracking_true
join_pin [dict get $cells reported_n] Y $reported_n
join_pin [dict get $cells reported] A $reported_n
join_pin [dict get $cells reported] Y $reported

# The spare flops keep their Q nets, which lead on to the next flop
# of their scan chains
set reported_last [output_net [dict get $cells reported_last] Q]
set lock_lost     [output_net [dict get $cells lock_lost] Q]
touch $reported_last
touch $lock_lost

# Delayed copy on the ungated clock
join_pin [dict get $cells reported_last] D $reported
join_pin [dict get $cells last_n] A $reported_last
join_pin [dict get $cells last_n] Y $reported_last_n

# lock_lost next = (last & ~reported) | (lock_lost & ~strobe), so a
# set wins over the clear of a STATUS read in the same cycle
join_pin [dict get $cells hold_n] A $lock_lost
join_pin [dict get $cells hold_n] B $keep
join_pin [dict get $cells hold_n] Y $hold_n
join_pin [dict get $cells lost_next] A1 $reported
join_pin [dict get $cells lost_next] A2 $reported_last_n
join_pin [dict get $cells lost_next] B1 $hold_n
join_pin [dict get $cells lost_next] Y $lost_next
join_pin [dict get $cells lock_lost] D $lost_next

# During a STATUS read the read data registers take the new bits,
# elsewhere their old D. The mux selects A1 while the strobe's
# complement is 1.
foreach {mux register bit} [list [dict get $cells status_bit0] $read_bit0 $reported \
                                 [dict get $cells status_bit8] $read_bit8 $lock_lost] {
    set old_d [[$register findITerm D] getNet]
    set new_d [expr {$mux eq [dict get $cells status_bit0] ? $status_bit0 : $status_bit8}]
    join_pin $mux A0 $bit
    join_pin $mux A1 $old_d
    join_pin $mux S $keep
    join_pin $mux X $new_d
    join_pin $register D $new_d
}

foreach inst [dict values $cells] {
    $inst setDoNotTouch true
}

# ==================================================================
# Timing before routing
# ==================================================================

# New endpoints: setup at the slow corner and hold at the fast one
set endpoints [list [[dict get $cells reported_last] findITerm D] [[dict get $cells lock_lost] findITerm D] \
                    [$read_bit0 findITerm D] [$read_bit8 findITerm D]]

proc scene_slack {iterm delay scene} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {report_checks -path_delay $delay -scene $scene -to $pin -digits 3}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no $delay path at the $scene corner to [pin_name $iterm]"
    }
    return $slack
}

proc endpoint_table {file title} {
    global endpoints
    set table [open $file a]
    puts $table $title
    puts $table [format "%-40s %14s %14s" endpoint setup_slow_ns hold_fast_ns]
    foreach iterm $endpoints {
        puts $table [format "%-40s %14.3f %14.3f" [pin_name $iterm] \
            [scene_slack $iterm max slow] [scene_slack $iterm min fast]]
    }
    puts $table ""
    close $table
}

estimate_parasitics -placement
file delete $out_dir/endpoints.txt
endpoint_table $out_dir/endpoints.txt "Before routing, placement estimates"

# A short hold path could take only a spare buffer or a longer route,
# which this script does not add, so it stops there
foreach iterm $endpoints {
    if {[scene_slack $iterm min fast] < 0.0} {
        error "hold at [pin_name $iterm] misses at the fast corner: a spare buffer is needed in its path"
    }
}
foreach iterm $endpoints {
    report_checks -path_delay max -scene slow -to [sta::db_to_sta_pin $iterm] -digits 3 >> $out_dir/paths_placed.rpt
    report_checks -path_delay min -scene fast -to [sta::db_to_sta_pin $iterm] -digits 3 >> $out_dir/paths_placed.rpt
}

puts "ECO: [dict size $touched] nets to route again: [dict keys $touched]"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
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
puts "ECO: $violations violations left by the router"

# A changed cell would break the base layers, so it stops the change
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
puts "ECO: [llength $moved] other nets rewired by the router, see $out_dir/moved.txt"

# New endpoints on the routed wires
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
endpoint_table $out_dir/endpoints.txt "After routing, extracted"
foreach iterm $endpoints {
    report_checks -path_delay max -scene slow -to [sta::db_to_sta_pin $iterm] -digits 3 >> $out_dir/paths.rpt
    report_checks -path_delay min -scene fast -to [sta::db_to_sta_pin $iterm] -digits 3 >> $out_dir/paths.rpt
}

# Spares in use, for the spare check of the change
set listing [open $out_dir/used_spares.txt w]
puts $listing [join [lsort [lmap inst [dict values $cells] {$inst getName}]] " "]
close $listing

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %10s" first_group $first_group]
puts $summary [format "%-22s %10s" second_group $second_group]
puts $summary [format "%-22s %10d" spares_used [dict size $cells]]
puts $summary [format "%-22s %10d" nets_rerouted [dict size $touched]]
puts $summary [format "%-22s %10d" other_nets_moved [llength $moved]]
puts $summary [format "%-22s %10d" router_violations $violations]
puts $summary [format "%-22s %10d" antenna_violations $antennas]
close $summary
puts "ECO: $antennas antenna violations"
if {$violations || $antennas} {
    error "the routed change has $violations router and $antennas antenna violations"
}

# ------------------------------------------------------------------
# clock_slew.tcl
# Slew at every clock tree pin, both corners
# ------------------------------------------------------------------

set failures 0

proc verdict {passed item text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc give_up {text} {
    puts "FAIL clock_slew: $text"
    exit 1
}

# One mode a session, as in clock_tree.tcl, since the timer can't
# drop the first SDC's port delays with their clocks
if {![info exists ::env(CLOCK_MODE)]} {
    give_up "CLOCK_MODE is not set"
}
set mode $::env(CLOCK_MODE)
if {$mode ni {func shift}} {
    give_up "CLOCK_MODE is $mode, not func or shift"
}

foreach name {CHECK_DB TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_FAST_LIBS
              FUNC_SDC SHIFT_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}

# ==================================================================
# Limit
# ==================================================================

# The specification's clock transition limit, at every corner
set slew_limit 0.20

set corners {slow fast}
set regions {chan_i chan_q coef_a coef_b loop}
set ports {clk_bb clk_link clk_ring}

# ==================================================================
# Design
# ==================================================================

proc readable {file} {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
    return $file
}

define_corners {*}$corners
read_liberty -corner slow [readable $::env(SLOW_LIB)]
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow [readable $lib]
}
read_liberty -corner fast [readable $::env(FAST_LIB)]
foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast [readable $lib]
}

set db_file [readable $::env(CHECK_DB)]
if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    read_lef [readable $::env(TECH_LEF)]
    read_lef [readable $::env(SC_LEF)]
    foreach lef $::env(MACRO_LEFS) {
        read_lef [readable $lef]
    }
    read_def $db_file
}

set ::clock_tree_built 1
read_sdc [readable [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]]
puts "mode: $mode"

set mode_clocks [expr {$mode eq "func" ? $ports : "scan_clk"}]
foreach clock $mode_clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        give_up "the $mode constraints create no clock $clock"
    }
}

# Each corner's own extraction must be read where one is named;
# without them the placed wires are estimated, which only the failing
# case uses
if {[info exists ::env(CHECK_SPEF_SLOW)] || [info exists ::env(CHECK_SPEF_FAST)]} {
    foreach corner $corners {
        set name CHECK_SPEF_[string toupper $corner]
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            give_up "$name is not set"
        }
        read_spef -corner $corner [readable $::env($name)]
        puts "parasitics: $corner corner, $::env($name)"
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# ==================================================================
# Tree tracing
# ==================================================================

proc lib_flag {lib_cell property} {
    expr {$lib_cell ne "" && [get_property $lib_cell $property]}
}

proc output_pins {cell} {
    lmap pin [get_pins -of_objects $cell] {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}
}

# Kind of a buffer by its place in the tree: the first one after a
# port, the hand-built clk_bb trunk, or any other tree buffer
proc buffer_kind {cell net_from_port} {
    global root_buffers
    set name [get_full_name $cell]
    if {$net_from_port || [dict exists $root_buffers $name]} {
        dict set root_buffers $name 1
        return root
    }
    if {[regexp {^clk_bb_(trunk|west|east)_buffer_[0-9]+$} $name]} {
        return trunk
    }
    return buffer
}

# Every pin on the nets below a clock port, through buffers,
# inverters and clock gates, as a list of {pin kind}
proc tree_pins {port} {
    global gate_names
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "port $port has no net"
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {![llength $net]} {
        give_up "the timer finds no net for port $port"
    }

    set pins [list [list [get_ports $port] port]]
    set seen {}
    set pending [list [list $net 1]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net from_port
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1

        foreach pin [get_pins -quiet -of_objects $net] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            set direction [get_property $pin direction]
            set cell_name [get_full_name $cell]

            if {[lib_flag $lib_cell is_buffer] || [lib_flag $lib_cell is_inverter]} {
                set kind [buffer_kind $cell $from_port]
                if {$direction eq "input"} {
                    foreach output [output_pins $cell] {
                        lappend pending [list [get_nets -of_objects $output] 0]
                    }
                }
            } elseif {[llength [get_pins -quiet $cell_name/GCLK]]} {
                set kind [expr {$cell_name in $gate_names ? "gate" : "other_gate"}]
                if {$direction eq "input" && [get_property $pin lib_pin_name] eq "CLK"} {
                    lappend pending [list [get_nets -of_objects [get_pins $cell_name/GCLK]] 0]
                } elseif {$direction eq "input"} {
                    continue
                }
            } elseif {$direction ne "input"} {
                set kind other
            } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                set kind macro
            } elseif {[get_property $pin is_register_clock]} {
                set kind flop
            } else {
                set kind other
            }
            lappend pins [list $pin $kind]
        }
    }
    return $pins
}

# Worst rising or falling late slew at a pin in one corner
proc pin_slew {pin scene corner} {
    set worst ""
    foreach vertex [[sta::get_port_pin_error pin $pin] vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge $scene max 0 6]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                give_up "no slew at [get_full_name $pin] in corner $corner ('$value')"
            }
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    if {$worst eq ""} {
        give_up "no timing vertex at [get_full_name $pin]"
    }
    return $worst
}

# ==================================================================
# Pin sets
# ==================================================================

set root_buffers {}
set gate_names {}
foreach region $regions {
    set found [lmap cell [get_cells -quiet *u_cg_${region}?u_icg] {
        expr {[llength [get_pins -quiet [get_full_name $cell]/GCLK]] ? [get_full_name $cell] : [continue]}}]
    if {[llength $found] != 1} {
        give_up "[llength $found] clock gates match u_cg_$region, not one"
    }
    lappend gate_names {*}$found
}

# Kinds that each tree must contain
set wanted [dict create \
    clk_bb   {port root trunk gate buffer flop macro} \
    clk_link {port root buffer flop macro} \
    clk_ring {port root buffer flop}]

set all_pins {}
set traced {}
foreach port $ports {
    set pins [tree_pins $port]
    set counts {}
    foreach item $pins {
        lassign $item pin kind
        dict incr counts $kind
        dict set traced [get_full_name $pin] 1
    }
    puts [format "tree %-8s %s" $port [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]]
    foreach kind [dict get $wanted $port] {
        if {![dict exists $counts $kind]} {
            verdict 0 "pins $port" "no $kind pin in the tree of $port"
        }
    }
    if {$port eq "clk_bb" && [dict exists $counts gate] && [dict get $counts gate] < 2 * [llength $regions]} {
        verdict 0 "pins $port" "[expr {[dict get $counts gate] / 2}] of [llength $regions] regional gates in the tree"
    }
    foreach item $pins {
        lappend all_pins [list {*}$item $port]
    }
}

# Every register and memory clock pin of the design must lie on
# one of the traced trees
set outside 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $traced [get_full_name $pin]]} {
        if {!$outside} {
            puts "outside the trees: [get_full_name $pin]"
        }
        incr outside
    }
}
verdict [expr {$outside == 0}] "pins" [format "%d pins on the three trees, %d register clock pins outside them" \
    [llength $all_pins] $outside]

# ==================================================================
# Slew by corner
# ==================================================================

foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
        give_up "corner $corner is not defined"
    }
    set worst {}
    set over 0
    set by_kind {}
    foreach item $all_pins {
        lassign $item pin kind port
        set value [pin_slew $pin $scene $corner]
        if {$value > $slew_limit} {
            incr over
        }
        set key "$port $kind"
        if {![dict exists $by_kind $key] || $value > [lindex [dict get $by_kind $key] 0]} {
            dict set by_kind $key [list $value [get_full_name $pin]]
        }
        if {![llength $worst] || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name $pin] $kind]
        }
    }
    foreach key [lsort [dict keys $by_kind]] {
        lassign [dict get $by_kind $key] value name
        puts [format "         %-5s %-8s %-11s worst %.3f ns at %s" $corner {*}$key $value $name]
    }
    lassign $worst value name kind
    verdict [expr {$over == 0}] "clock_slew $mode $corner" \
        [format "worst %.3f ns at %s (%s), limit %.2f ns, %d of %d pins over" \
            $value $name $kind $slew_limit $over [llength $all_pins]]
}

exit [expr {$failures > 0}]

# ------------------------------------------------------------------
# port_timing.tcl
# Worst slack at each port, of block or model
# ------------------------------------------------------------------

proc give_up {text} {
    puts "FAIL liberty: $text"
    exit 1
}

foreach name {PORT_VIEW CHECK_SDC CHECK_NETLIST PORT_TABLE DESIGN} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set view $::env(PORT_VIEW)
set design $::env(DESIGN)
set work_dir [file dirname $::env(PORT_TABLE)]
file mkdir $work_dir

# ==================================================================
# Design
# ==================================================================

if {$view eq "block"} {
    foreach name {CHECK_LIBS CHECK_SPEF} {
        if {![info exists ::env($name)]} {
            give_up "$name is not set"
        }
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_spef $::env(CHECK_SPEF)
} elseif {$view eq "model"} {
    if {![info exists ::env(MODEL_LIB)]} {
        give_up "MODEL_LIB is not set"
    }
    read_liberty $::env(MODEL_LIB)

    # The model alone in a top of the same ports
    set file [open $::env(CHECK_NETLIST)]
    set header [read $file 20000]
    close $file
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $header]
    set names [lmap line $declarations { regexp -inline {\w+(?=;)} $line }]
    if {![llength $names]} {
        give_up "no port declarations in $::env(CHECK_NETLIST)"
    }
    set wrapper $work_dir/${design}_model_top.v
    set file [open $wrapper w]
    puts $file "module ${design}_model_top ([join $names {, }]);"
    foreach line $declarations {
        puts $file $line
    }
    puts $file "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_model_top
} else {
    give_up "PORT_VIEW is $view, not block or model"
}

# ==================================================================
# Constraints at the ports
# ==================================================================

# The hand-off constraints with port delays counted from the clock
# edge at the port, so that both views share one reference, and with
# input delays at zero. Driving cells are left out, as in the model.
# The derates stay in both: the model's delay arcs are nominal, and
# its check arcs already hold the derated paths inside, which a cell
# delay derate does not touch.
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
regsub -all {(\nset_input_delay [^\n]*-m(?:ax|in)) [0-9.]+} $text {\1 0.0} text
set lines {}
foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} continue
    lappend lines $line
}
set port_sdc $work_dir/${view}.sdc
set file [open $port_sdc w]
puts $file [join $lines \n]
close $file
if {[catch {read_sdc $port_sdc} message]} {
    give_up "$port_sdc: $message"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# ==================================================================
# Worst slack of each port
# ==================================================================

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(PORT_TABLE) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} continue
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
        } else {
            set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        # An input is judged by its required time at the port, which
        # with its delay at zero is its slack (the negative slack for
        # hold), and an output by its arrival, each on the path of
        # least slack
        set worst ""
        foreach end $ends {
            # A bound that ends on a pin without a check, where the case
            # analysis cuts the arc on (the reset bypass mux's test input
            # in func), times no path of the chip, and no model holds it
            if {[$end is_path_delay] && [$end target_clk] eq "NULL"
                && ![[[$end vertex] pin] is_top_level_port]} {
                continue
            }
            set slack [$end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                if {$direction eq "input"} {
                    set time [expr {$side eq "max" ? $slack : -$slack}]
                } else {
                    set time [$end data_arrival_time]
                }
                set worst [list $slack $time]
            }
        }
        if {$worst ne ""} {
            lassign $worst slack time
            puts $table [format "%s\t%s\t%s\t%.5f\t%.5f" $name $direction $side [expr {$slack * 1e9}] [expr {$time * 1e9}]]
        } elseif {$view eq "model" && $side eq "min" && $direction eq "input"} {
            # A hold or removal arc that these constraints leave untimed,
            # as on an unclocked reset pin, still binds a chip that drives
            # the pin from a register, so it is listed
            set roles {}
            foreach pin [get_pins u_block/*] {
                if {[get_full_name $pin] eq "u_block/$name"} {
                    set roles [lmap edge [get_timing_edges -to $pin] { $edge role }]
                }
            }
            if {"hold" in $roles || "removal" in $roles} {
                puts $table [format "%s\t%s\tuntimed_hold\t0\t0" $name $direction]
            }
        }
    }
}
close $table
puts "ports: wrote $::env(PORT_TABLE)"

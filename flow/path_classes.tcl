# ------------------------------------------------------------------
# path_classes.tcl
# Worst setup and hold slack by path class
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(STAGE_DIR)
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

source $flow_dir/corners.tcl
if {[file extension $::env(CLASS_DB)] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(CLASS_DB)
} else {
    read_db $::env(CLASS_DB)
}

# Clocks are propagated once the tree stands, as in the stages after it
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_constraints $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimates by placement or global routes, an extracted SPEF, or one
# extracted SPEF for each corner
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "placement"}]
if {[info exists ::env(CLASS_SPEF_SLOW)] && [info exists ::env(CLASS_SPEF_FAST)]} {
    read_spef -corner slow $::env(CLASS_SPEF_SLOW)
    read_spef -corner fast $::env(CLASS_SPEF_FAST)
    set parasitics "extracted at each corner, $::env(CLASS_SPEF_SLOW) and $::env(CLASS_SPEF_FAST)"
} elseif {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
    set parasitics "extracted, $::env(CLASS_SPEF)"
} else {
    estimate_parasitics -$parasitics
}

# ==================================================================
# Names
# ==================================================================

# Registers and macros by their RTL instance and register names, each
# replaceable through PATH_PATTERN_<key>
set patterns {
    buffer_macro        {^u_eb[01]\.u_ram\.u_macro$}
    coefficient_macro   {^u_coef\.u_coef_[ab][01]\.u_macro$}
    capture_macro       {^u_lock\.u_capture\.u_macro$}
    phase_detector      {^u_phase_det\.}
    loop_filter         {^u_loop_filter\.}
    nco                 {^u_nco\.}
    nco_out             {^u_nco\.out_(index|carry|live)[[$]}
    coefficient_out     {^u_coef\.(select_stage|[ab]_capture_(lower|upper))\[}
    channel_transit     {^u_chan_[iq]\.(transit_(index|carry|live)|coef_transit)[[$]}
    operand             {^u_chan_[iq]\.tap_(sample|coef)\[}
    partial             {^u_chan_[iq]\.product_(low|high)\[}
    product             {^u_chan_[iq]\.product\[}
    sum                 {^u_chan_[iq]\.(group_sum|rounded|result_data|dac_data)\[}
    clock_gate          {^u_cg_[a-z_]+\.u_icg$}
    reset_sync          {^u_rst_(bb|link|ring)\.rst_sync[[$]}
    input_port          {^(link_|ring_in_)}
    output_port         {^(dac_|ring_out_)}
    scan_input          {^scan_in\[}
    scan_output         {^scan_out\[}
    reset_port          {^rst_(bb|link|ring)_n$}
}
foreach key [dict keys $patterns] {
    if {[info exists ::env(PATH_PATTERN_$key)]} {
        dict set patterns $key $::env(PATH_PATTERN_$key)
        puts "Paths: pattern $key replaced by $::env(PATH_PATTERN_$key)"
    }
}

set failures {}

# Registers, latches and macros whose names match one pattern
set cell_names {}
foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        lappend cell_names [get_full_name $cell] $cell
    }
}
proc cells_of {key} {
    set found [lmap {name cell} $::cell_names {
        expr {[regexp [dict get $::patterns $key] $name] ? $cell : [continue]}
    }]
    if {![llength $found]} {
        lappend ::failures "pattern $key ([dict get $::patterns $key]) matches no register or macro"
    }
    return $found
}
proc ports_of {key} {
    set found [lmap port [concat [all_inputs] [all_outputs]] {
        expr {[regexp [dict get $::patterns $key] [get_full_name $port]] ? $port : [continue]}
    }]
    if {![llength $found]} {
        lappend ::failures "pattern $key ([dict get $::patterns $key]) matches no port"
    }
    return $found
}
proc pins_of {key pin_patterns} {
    set found {}
    foreach cell [cells_of $key] {
        foreach pattern $pin_patterns {
            lappend found {*}[get_pins -quiet [get_full_name $cell]/$pattern]
        }
    }
    return $found
}

# Data pins of registers and macros, which leave out their clocks and
# the flops' scan inputs
proc data_pins {cells} {
    if {![llength $cells]} {
        return {}
    }
    lmap pin [get_pins -of_objects $cells -filter "direction == input"] {
        expr {[regexp {/(CLK|[AB]_CLK|SCD|SCE)$} [get_full_name $pin]] ? [continue] : $pin}
    }
}
set function_ends [concat [data_pins [dict values $cell_names]] [all_outputs]]

set sram_outputs {*DOUT*}
set sram_inputs  {*_DIN* *_ADDR* *_BM* *_MEN *_WEN *_REN}

# ==================================================================
# Classes
# ==================================================================

# Each class is a list of selections of find_timing_paths and the path
# groups that count. The crossings and reset ports are bounded by
# set_max_delay and have no hold check. The scan data pins of the
# flops are checked in this mode too, so only the scan classes and the
# whole design take the paths that end there.
set clock_groups {clk_bb clk_link clk_ring}
set scan_classes {scan_ports scan_chains all}
set classes {}
proc class {name groups hold selections} {
    dict set ::classes $name [dict create groups $groups hold $hold selections $selections \
        scan [expr {$name in $::scan_classes}]]
}

foreach kind {buffer coefficient capture} {
    class sram_read_$kind $clock_groups yes [list \
        [list -through [pins_of ${kind}_macro $sram_outputs] -to $function_ends]]
}
foreach unit {phase_detector loop_filter} {
    class $unit $clock_groups yes [list \
        [list -from [cells_of $unit] -to $function_ends] [list -to [data_pins [cells_of $unit]]]]
}
class nco_loop $clock_groups yes [list [list -from [cells_of nco] -to [data_pins [cells_of nco]]]]
class transit $clock_groups yes [list \
    [list -from [cells_of nco_out] -to [data_pins [cells_of channel_transit]]] \
    [list -from [cells_of coefficient_out] -to [data_pins [cells_of channel_transit]]]]
class multiplier $clock_groups yes [list [list -from [concat [cells_of operand] [cells_of partial]] \
    -to [data_pins [concat [cells_of partial] [cells_of product]]]]]
class adder_tree $clock_groups yes [list \
    [list -from [concat [cells_of product] [cells_of sum]] -to [data_pins [cells_of sum]]]]
class gate_enable $clock_groups yes [list [list -to [pins_of clock_gate GATE]]]
class input_ports $clock_groups yes [list [list -from [ports_of input_port] -to $function_ends]]
class output_ports $clock_groups yes [list [list -to [ports_of output_port]]]
set crossings {}
foreach {from to} {clk_link clk_bb clk_bb clk_link clk_ring clk_bb clk_bb clk_ring} {
    lappend crossings [list -from [get_clocks $from] -to [get_clocks $to]]
}
class crossings {{path delay}} no $crossings
class reset_ports {{path delay} asynchronous} no [list [list -from [ports_of reset_port]]]
class reset_recovery {asynchronous} yes [list [list -from [cells_of reset_sync] -to $function_ends]]
class scan_ports $clock_groups yes [list [list -from [ports_of scan_input]] [list -to [ports_of scan_output]]]
class scan_chains $clock_groups yes [list [list -to [get_pins -of_objects [dict values $cell_names] -filter "name == SCD"]]]
foreach kind {buffer coefficient capture} {
    class sram_inputs_$kind $clock_groups yes [list [list -to [pins_of ${kind}_macro $sram_inputs]]]
}
class all [concat $clock_groups {{path delay} asynchronous}] yes {{}}

# ==================================================================
# Paths
# ==================================================================

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Worst path end of a class in one check and corner, else empty
proc worst_end {class side scene} {
    set worst {}
    foreach selection [dict get $::classes $class selections] {
        if {[lsearch -exact [dict values $selection] {}] >= 0} continue
        foreach end [find_timing_paths -path_delay $side -scene $scene {*}$selection \
                -group_path_count 1 -sort_by_slack] {
            if {[$end is_unconstrained] || [$end path_group_name] ni [dict get $::classes $class groups]} continue
            if {![dict get $::classes $class scan] && [regexp {/(SCD|SCE)$} [get_full_name [$end pin]]]} continue
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
    }
    return $worst
}

# Start, end and the main delays of a path end. The launch is the clock
# at the start register's clock pin, or the arrival at an input port;
# a bound set with -ignore_clock_latency has neither clock.
proc describe {end side scene} {
    set path  [$end path]
    set pins  [$path pins]
    set start [[$path start_path] pin]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    set ignored [$end is_path_delay]
    if {$ignored} {
        set launch 0.0
    } elseif {$clock_pin eq ""} {
        set launch [[$path start_path] arrival]
    } else {
        lassign [corner_arrival [sta::sta_to_db_pin $clock_pin] $scene] early late
        set launch [expr {($side eq "max" ? $late : $early) * 1e-9}]
    }
    set capture  [$end target_clk_delay]
    set period   [$end target_clk_time]
    set margin   [$end margin]
    set crpr     [$end crpr]
    set required [$end data_required_time]
    if {$side eq "max"} {
        set uncertainty [expr {$period + $capture + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $capture - $crpr - $margin}]
    }
    set data [ns [expr {[$end data_arrival_time] - $launch}]]
    if {$ignored} {
        lassign {-- --} launch capture
    } else {
        set launch  [ns $launch]
        set capture [ns $capture]
    }
    dict create slack [ns [$end slack]] launch $launch data $data capture $capture \
        check [ns $margin] uncertainty [ns $uncertainty] crpr [ns $crpr] period [ns $period] \
        start [get_full_name $start] end [get_full_name [$end pin]] \
        start_pin $start end_pin [$end pin]
}

# Setup at the slow corner, hold at the fast one, and hold at the slow
# corner too, where the memories' inputs need the most
set checks {setup max slow hold_fast min fast hold_slow min slow}
set found {}
foreach class [dict keys $classes] {
    foreach {check side scene} $checks {
        if {$check ne "setup" && ![dict get $classes $class hold]} {
            dict set found $class $check cut
            continue
        }
        set end [worst_end $class $side $scene]
        if {$end eq ""} {
            lappend failures "class $class has no $check path"
            dict set found $class $check none
        } else {
            dict set found $class $check [describe $end $side $scene]
        }
    }
}

# ==================================================================
# Reports
# ==================================================================

proc slack_of {entry} {
    if {[llength $entry] == 1} {
        return $entry
    }
    format %+.3f [dict get $entry slack]
}

set report [open $out_dir/path_classes.txt w]
puts $report "Database      $::env(CLASS_DB)"
puts $report "Constraints   $::env(FUNC_SDC), grade $::env(GRADE) MHz"
foreach clock [all_clocks] {
    puts $report [format "%-13s %.4f ns" "[get_name $clock] period" [expr {[get_property $clock period]}]]
}
puts $report "Parasitics    $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report ""
puts $report [format "%-24s %10s %10s %10s" class setup hold_fast hold_slow]
dict for {class entries} $found {
    puts $report [format "%-24s %10s %10s %10s" $class {*}[lmap check {setup hold_fast hold_slow} {
        slack_of [dict get $entries $check]
    }]]
}
puts $report ""
set columns {slack launch data capture check uncertainty crpr period}
puts $report [format "%-24s %-9s %8s %8s %8s %8s %8s %8s %8s %8s  %s" class check {*}$columns path]
dict for {class entries} $found {
    foreach check {setup hold_fast hold_slow} {
        set entry [dict get $entries $check]
        if {[llength $entry] == 1} continue
        puts $report [format "%-24s %-9s %8s %8s %8s %8s %8s %8s %8s %8s  %s -> %s" $class $check \
            {*}[lmap column $columns {dict get $entry $column}] [dict get $entry start] [dict get $entry end]]
    }
}
close $report

# Each worst path in full
set detail [open $out_dir/path_classes.rpt w]
close $detail
dict for {class entries} $found {
    foreach {check side scene} $checks {
        set entry [dict get $entries $check]
        if {[llength $entry] == 1} continue
        set detail [open $out_dir/path_classes.rpt a]
        puts $detail "==== $class $check ([dict get $entry slack] ns)"
        close $detail
        report_checks -path_delay $side -scene $scene -through [dict get $entry start_pin] \
            -to [dict get $entry end_pin] -format full_clock_expanded -digits 3 >> $out_dir/path_classes.rpt
    }
}

if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
        puts "Paths: $failure"
    }
    puts "Paths: failed, since a class or pattern matches nothing"
    exit 1
}
puts "Paths: [dict size $found] classes, worst setup [slack_of [dict get $found all setup]] ns,\
    written to $out_dir/path_classes.txt"

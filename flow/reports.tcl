# ------------------------------------------------------------------
# reports.tcl
# Stage reports of slack, area and clock arrival
# ------------------------------------------------------------------

# Clock pins below a port, through buffers and clock gates, as a
# dict of region to pins. The region is that of the last regional
# gate passed, else the clock's own name.
proc clock_sinks {port} {
    set found {}
    set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] $port]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net region
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set gated [$inst findITerm GCLK]
            set output [$inst findITerm X]
            if {[[$inst getMaster] isBlock]} {
                dict lappend found $region $iterm
            } elseif {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                regexp {u_cg_([a-z_]+).u_icg$} [$inst getName] -> region_below
                lappend pending [list [$gated getNet] $region_below]
            } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $region]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend found $region $iterm
            }
        }
    }
    return $found
}

# Early and late arrival of a rising clock at a pin in one corner
proc corner_arrival {iterm corner} {
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock at [get_full_name $pin] in corner $corner"
    }
    list $early $late
}

# Arrival of every clock at the slow corner, by region: early and
# late with the derates, and the nominal mean and spread taken midway
# between them
proc write_clock_report {file} {
    set report [open $file w]
    puts $report [format "%-9s %-8s %6s %6s %8s %8s %8s %8s" clock region flops macros early late mean spread]
    foreach port {clk_bb clk_link clk_ring} {
        dict for {region iterms} [clock_sinks $port] {
            set flops 0
            set early {}
            set late {}
            set nominal {}
            foreach iterm $iterms {
                if {![[[$iterm getInst] getMaster] isBlock]} {
                    incr flops
                }
                lassign [corner_arrival $iterm slow] low high
                lappend early $low
                lappend late $high
                lappend nominal [expr {($low + $high) / 2}]
            }
            puts $report [format "%-9s %-8s %6d %6d %8.3f %8.3f %8.3f %8.3f" $port $region $flops \
                [expr {[llength $iterms] - $flops}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}] \
                [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]]
        }
    }
    close $report
}

# Instances, areas, utilization and slack at each corner
proc write_summary {file} {
    set block [ord::get_db_block]
    set cell_area  0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set summary [open $file w]
    puts $summary [format "%-18s %10d"   cells $cells]
    puts $summary [format "%-18s %10.0f" cell_area_um2 $cell_area]
    puts $summary [format "%-18s %10.0f" macro_area_um2 $macro_area]
    puts $summary [format "%-18s %10.2f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    foreach corner {slow fast} {
        puts $summary [format "%-18s %10.3f" setup_wns_${corner}_ns [worst_slack -max -scene $corner]]
        puts $summary [format "%-18s %10.3f" setup_tns_${corner}_ns [total_negative_slack -max -scene $corner]]
        puts $summary [format "%-18s %10.3f" hold_wns_${corner}_ns [worst_slack -min -scene $corner]]
        puts $summary [format "%-18s %10.3f" hold_tns_${corner}_ns [total_negative_slack -min -scene $corner]]
    }
    close $summary
}

# Worst paths, and the read from and the hold into each memory
proc write_paths {dir} {
    report_checks -path_delay max -scene slow -group_path_count 10 -fields {fanout} -digits 3 > $dir/setup.rpt
    report_checks -path_delay min -scene fast -group_path_count 10 -fields {fanout} -digits 3 > $dir/hold.rpt
    foreach file {memory_read.rpt memory_hold_slow.rpt memory_hold_fast.rpt} {
        close [open $dir/$file w]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set outputs [get_pins -quiet $name/*_DOUT*]
        set inputs  [get_pins -quiet [lmap pin {*_DIN* *_ADDR* *_BM* *_MEN *_WEN *_REN} {string cat $name/ $pin}]]
        report_checks -path_delay max -scene slow -through $outputs -digits 3 >> $dir/memory_read.rpt
        foreach corner {slow fast} {
            report_checks -path_delay min -scene $corner -to $inputs -digits 3 >> $dir/memory_hold_$corner.rpt
        }
    }
}

# ==================================================================
# Grade timed beside
# ==================================================================

# The slower grade's functional constraints as a mode of their own,
# with slow and fast scenes, once the tree is built. The new scenes
# take parasitics only from a SPEF read after them.
proc read_beside_grade {spef} {
    set libraries {slow {SLOW_LIB MACRO_SLOW_LIBS} fast {FAST_LIB MACRO_FAST_LIBS}}
    set_mode beside
    dict for {corner names} $libraries {
        lassign $names cells macros
        define_scene beside_$corner -mode beside -liberty [list $::env($cells) {*}$::env($macros)]
    }
    set grade $::env(GRADE)
    set ::env(GRADE) $::env(BESIDE_GRADE)
    read_constraints $::env(FUNC_SDC) -mode beside
    set ::env(GRADE) $grade
    set_mode func
    read_spef $spef
}

# Worst slacks of that grade, added to a stage summary
proc write_beside_summary {file} {
    set summary [open $file a]
    foreach corner {slow fast} {
        puts $summary [format "%-22s %10.3f" beside_setup_wns_${corner}_ns [worst_slack -max -scene beside_$corner]]
        puts $summary [format "%-22s %10.3f" beside_hold_wns_${corner}_ns [worst_slack -min -scene beside_$corner]]
    }
    close $summary
    report_checks -path_delay max -scene beside_slow -group_path_count 10 -digits 3 > [file dirname $file]/setup_beside.rpt
}

# ==================================================================
# clk_bb window
# ==================================================================

# Midway between the derated early and late arrivals at the slow
# corner, which is the nominal one
proc nominal_arrival {iterm} {
    lassign [corner_arrival $iterm slow] early late
    expr {($early + $late) / 2}
}

# The window as the clock tree check judges it: slow corner, derates
# on, every flop and memory clock pin
proc bb_window {} {
    set early {}
    set late {}
    foreach iterms [dict values [clock_sinks clk_bb]] {
        foreach iterm $iterms {
            lassign [corner_arrival $iterm slow] low high
            lappend early $low
            lappend late $high
        }
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc nominal_at {name} {
    nominal_arrival [sta::sta_to_db_pin [get_pins $name]]
}

# The last root buffer, which drives the trunk's first one, and the
# root buffer before it
proc root_buffers {} {
    set block       [ord::get_db_block]
    set trunk_entry [[$block findInst clk_bb_trunk_buffer_0] findITerm A]
    set last_root   [[[$trunk_entry getNet] getFirstOutput] getInst]
    if {![string match clk_bb_root_buffer* [$last_root getName]]} {
        error "the clk_bb trunk is driven by [$last_root getName], not by a root buffer"
    }
    set before_root [[[[$last_root findITerm A] getNet] getFirstOutput] getInst]
    if {![string match clk_bb_root_buffer* [$before_root getName]]} {
        error "the clk_bb root has one buffer, too few to measure a step"
    }
    list $last_root $before_root
}

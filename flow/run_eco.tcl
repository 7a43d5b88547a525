# ------------------------------------------------------------------
# run_eco.tcl
# Timing ECO on the routed database
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(STAGE_DIR)
set design   $::env(DESIGN)
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

source $flow_dir/corners.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) -mode func
source $::env(PLATFORM_DIR)/setRC.tcl

# Shift mode beside func, in scenes of its own, so that neither mode
# drops the other
set_mode shift
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
set_mode func
source $flow_dir/corner_rc.tcl
set_corner_rc {slow fast shift_slow shift_fast}
set scenes {func {slow fast} shift {shift_slow shift_fast}}

# It stands as the stage's result unless a round follows.
write_db $out_dir/$design.odb

# ==================================================================
# Timing
# ==================================================================

# Sign-off times the slow and fast corners on OpenROAD's extraction with
# every capacitance scaled by 1.12 and 0.88. The window, the trim and
# the repairs take the same files, made by OpenROAD from the DEF, since
# this session's own extraction has no corner scaling.
proc extract_and_read {prefix} {
    write_def $prefix.def
    exec env CORNER_DEF=$prefix.def CORNER_PREFIX=$prefix CORNER_THREADS=$::env(THREADS) \
        openroad -threads $::env(THREADS) -exit -no_splash $::flow_dir/corner_spef.tcl >& $prefix.log
    read_corners $prefix
}

proc read_corners {prefix} {
    dict for {mode pair} $::scenes {
        lassign $pair slow fast
        read_spef -corner $slow ${prefix}_slow.spef
        read_spef -corner $fast ${prefix}_fast.spef
    }
}

# Endpoints of one check under a slack, from the end-format report
proc endpoints_under {side scene slack} {
    with_output_to_variable report {
        report_checks -path_delay $side -scene $scene -slack_max $slack \
            -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
    }
    set endpoints {}
    foreach line [split $report \n] {
        if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} continue
        if {![regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} \
                $line -> pin slack_here]} {
            error "unread line of the endpoint report: $line"
        }
        dict set endpoints $pin $slack_here
    }
    return $endpoints
}

# Worst slacks, endpoints short of the margins and limit violations,
# by mode
proc time_modes {} {
    set result {}
    dict for {mode pair} $::scenes {
        lassign $pair slow fast
        set_mode $mode
        foreach {check side scene margin} [list \
                setup max $slow $::env(ECO_SETUP_MARGIN) \
                hold  min $fast $::env(ECO_HOLD_MARGIN)] {
            dict set result $mode $check worst [worst_slack -$side -scene $scene]
            dict set result $mode $check short [endpoints_under $side $scene $margin]
        }
        dict set result $mode limits [expr {[sta::max_slew_violation_count]
            + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    }
    set_mode func
    return $result
}

# Endpoints and limits that miss in all modes
proc count_short {timing} {
    set count 0
    dict for {mode checks} $timing {
        foreach check {setup hold} {
            incr count [dict size [dict get $checks $check short]]
        }
        incr count [dict get $checks limits]
    }
    return $count
}

proc slack_line {timing} {
    set parts {}
    dict for {mode checks} $timing {
        foreach check {setup hold} {
            lappend parts [format "%s %s %+.3f ns (%d short)" $mode $check \
                [dict get $checks $check worst] [dict size [dict get $checks $check short]]]
        }
        lappend parts [format "%s limits %d" $mode [dict get $checks limits]]
    }
    join $parts ", "
}

# Stage figures, then the timing of each mode
proc write_eco_summary {file figures timing} {
    set summary [open $file w]
    foreach {name value} $figures {
        puts $summary [format "%-22s %10d" $name $value]
    }
    dict for {mode checks} $timing {
        foreach check {setup hold} {
            puts $summary [format "%-22s %10.3f" ${check}_wns_${mode}_ns [dict get $checks $check worst]]
            puts $summary [format "%-22s %10d" ${check}_short_${mode} [dict size [dict get $checks $check short]]]
        }
        puts $summary [format "%-22s %10d" limit_violations_${mode} [dict get $checks limits]]
    }
    close $summary
}

extract_and_read $out_dir/routed

# The shift port delays follow the mean clock arrival when they are
# read, so the shift constraints come after the parasitics
read_constraints $::env(SHIFT_SDC) -mode shift

# The slower grade is timed beside, and repaired like the other modes.
# Its scenes read the typical file first, then each its corner's.
if {$::env(BESIDE_GRADE) ne ""} {
    read_beside_grade $out_dir/routed_typ.spef
    dict set scenes beside {beside_slow beside_fast}
    set_corner_rc {beside_slow beside_fast}
    read_corners $out_dir/routed
}

set before [time_modes]
write_eco_summary $out_dir/summary_before.txt {} $before

# clk_bb window on the slow corner's extraction
proc window_line {} {
    lassign $::env(CLOCK_WINDOW) low high
    lassign [bb_window] early late
    format "clk_bb window %.3f to %.3f ns, margins %.3f and %.3f" $early $late [expr {$early - $low}] [expr {$high - $late}]
}

proc window_shift {} {
    lassign $::env(CLOCK_WINDOW) low high
    lassign [bb_window] early late
    list [expr {min($early - $low, $high - $late)}] [expr {($low + $high - $early - $late) / 2}]
}

lassign [window_shift] window_margin shift
set window_short [expr {$window_margin < $::env(ECO_WINDOW_MARGIN)}]
puts "ECO: [window_line]"

if {[count_short $before] == 0 && !$window_short} {
    write_eco_summary $out_dir/summary.txt {eco_rounds 0} $before
    puts "ECO: nothing to fix, routed database kept as it was; [slack_line $before]"
    exit
}
puts "ECO: one round for [slack_line $before], clk_bb window margin [format %.3f $window_margin] ns"

# ==================================================================
# Repair
# ==================================================================

set block [ord::get_db_block]

proc is_spacer {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

# Cells and the pins of each net before the round
set masters_before {}
foreach inst [$block getInsts] {
    if {[is_spacer $inst]} continue
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Decap and fill cells take every gap of the rows, so they come out
# ahead of the repair, which else finds no room for its cells. They go
# back into the gaps once the new cells are placed.
set spacers 0
foreach inst [$block getInsts] {
    incr spacers [is_spacer $inst]
}
remove_fillers

# Regional taps. The clock tree stage gives every clk_bb region one
# mean arrival on the placement estimates, and neither those nor the
# global routes' estimates rank the regions as the extraction does. With
# a margin short here, the latest region gives up a pad buffer at its
# tap where it has one, and else the earliest takes one more, while the
# means spread by over three quarters of a pad's delay. Each move counts
# at the delay that the pads show on this extraction, and the window
# that the root trim centres is predicted from the moves.
proc tap_pin {region} {
    set block [ord::get_db_block]
    if {$region eq "clk_bb"} {
        return [[$block findInst clk_bb_free_tap] findITerm A]
    }
    [$block findInst u_cg_${region}.u_icg] findITerm CLK
}

# Pad buffers in front of a tap, the one that drives it first
proc tap_pads {region} {
    set pads {}
    set iterm [tap_pin $region]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_bb_pad_* [[$driver getInst] getName]]} break
        lappend pads [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $pads
}

proc pad_delay {pad} {
    set name [$pad getName]
    expr {[nominal_at $name/X] - [nominal_at $name/A]}
}

if {$window_short} {
    set sinks [clock_sinks clk_bb]
    set means {}
    set edges {}
    set delays {}
    dict for {region iterms} $sinks {
        set values {}
        set low {}
        set high {}
        foreach iterm $iterms {
            lassign [corner_arrival $iterm slow] early late
            lappend low $early
            lappend high $late
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend values [expr {($early + $late) / 2}]
            }
        }
        dict set means $region [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        dict set edges $region [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
        foreach pad [tap_pads $region] {
            lappend delays [pad_delay $pad]
        }
    }
    set pad_step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.09}]

    set removals {}
    set additions {}
    set moved [dict map {region mean} $means {expr {0.0}}]
    for {set move 0} {$move < 4} {incr move} {
        set latest   [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
        set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
        set spread [expr {[dict get $means $latest] - [dict get $means $earliest]}]
        if {$spread < 0.75 * $pad_step} break
        set left [lrange [tap_pads $latest] [llength [lsearch -all -exact $removals $latest]] end]
        if {[llength $left]} {
            set step [expr {-[pad_delay [lindex $left 0]]}]
            lappend removals $latest
            set region $latest
        } elseif {$earliest ni $removals} {
            set step $pad_step
            lappend additions $earliest
            set region $earliest
        } else {
            break
        }
        dict set means $region [expr {[dict get $means $region] + $step}]
        dict set moved $region [expr {[dict get $moved $region] + $step}]
    }

    lassign $::env(CLOCK_WINDOW) low high
    set early 1e9
    set late -1e9
    dict for {region pair} $edges {
        lassign $pair region_early region_late
        set early [expr {min($early, $region_early + 0.95 * [dict get $moved $region])}]
        set late  [expr {max($late, $region_late + 1.05 * [dict get $moved $region])}]
    }
    set shift [expr {($low + $high - $early - $late) / 2}]
    puts [format "ECO: taps with %d pads taken out (%s) and %d put in (%s), pad delay %.3f ns" \
        [llength $removals] $removals [llength $additions] $additions $pad_step]
    puts [format "ECO: predicted clk_bb window %.3f to %.3f ns before the root trim, shift %+.3f ns" $early $late $shift]

    foreach region $removals {
        set tap  [tap_pin $region]
        set pad  [lindex [tap_pads $region] 0]
        set pad_net [$tap getNet]
        set feed [[$pad findITerm A] getNet]
        if {[llength [$pad_net getITerms]] != 2} {
            error "pad buffer [$pad getName] drives more than the tap of $region"
        }
        $tap disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $tap connect $feed
    }
    foreach region $additions {
        set tap [tap_pin $region]
        lassign [$tap getAvgXY] found x y
        set name clk_bb_pad_${region}_eco
        insert_buffer -buffer_cell $::env(PAD_BUFFER) -load_pins [list [sta::db_to_sta_pin $tap]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_buffer -net_name ${name}_net
    }
}

# Root trim. The trim of the global-route stage reads the clock wires
# a few tens of ps off the routes, so with a margin short here the
# last two root buffers take the sizes that centre the window best on
# the slow corner's extraction. The repair below then sees the new
# clock.
if {$window_short} {
    lassign [root_buffers] last_root before_root
    set trunk_pin   clk_bb_trunk_buffer_0/X
    set base        [nominal_at $trunk_pin]
    set last_was    [[$last_root getMaster] getName]
    set before_was  [[$before_root getMaster] getName]
    set best_miss   1e9
    foreach before_master $::env(ROOT_TRIM_BUFFERS) {
        replace_cell $before_root $before_master
        foreach last_master $::env(ROOT_TRIM_BUFFERS) {
            replace_cell $last_root $last_master
            set delta [expr {[nominal_at $trunk_pin] - $base}]
            if {abs($delta - $shift) < $best_miss} {
                set best_miss [expr {abs($delta - $shift)}]
                set best [list $before_master $last_master $delta]
            }
        }
    }
    lassign $best before_master last_master delta
    replace_cell $before_root $before_master
    replace_cell $last_root $last_master
    puts [format "ECO: root buffers %s and %s from %s and %s, %+.3f ns for a shift of %+.3f ns" \
        $before_master $last_master $before_was $last_was $delta $shift]
}

# Each mode repairs only what still misses once the mode before it
# is repaired
dict for {mode pair} $scenes {
    lassign $pair slow fast
    set_mode $mode
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]} {
        repair_design
    }
    if {[dict size [endpoints_under max $slow $::env(ECO_SETUP_MARGIN)]]} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
    }
    if {[dict size [endpoints_under min $fast $::env(ECO_HOLD_MARGIN)]]} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
}
set_mode func

# New, resized and removed cells
set changed {}
set added 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
    if {[is_spacer $inst]} continue
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        dict set changed $name $inst
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
        incr resized
    } else {
        incr kept
    }
}
set removed [expr {[dict size $masters_before] - $resized - $kept}]
puts "ECO: $added cells added, $resized resized, $removed removed"

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_legal $out_dir/illegal_repair.rpt

# Wires of every net whose pins changed or moved
set touched {}
dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Decap, then fill in the gaps left. They go in ahead of the router,
# as in the flow, so that it routes around the decap cells' Metal1.
source $flow_dir/decap.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_legal $out_dir/illegal.rpt
set spacers_now 0
foreach inst [$block getInsts] {
    incr spacers_now [is_spacer $inst]
}
puts "ECO: $spacers_now decap and fill cells, $spacers before the round"

# ==================================================================
# Detailed routing
# ==================================================================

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

# ==================================================================
# Results
# ==================================================================

write_db $out_dir/$design.odb

extract_and_read $out_dir/eco
set after [time_modes]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
write_eco_summary $out_dir/summary.txt [list \
    eco_rounds 1 endpoints_short [count_short $before] \
    cells_added $added cells_resized $resized cells_removed $removed \
    spacers_before $spacers spacers_after $spacers_now nets_rerouted [dict size $touched] \
    router_violations $violations antenna_violations $antennas] $after
write_paths $out_dir

puts "ECO: after the round [slack_line $after]"
puts "ECO: after the round [window_line]"
lassign [window_shift] window_margin shift
set summary [open $out_dir/summary.txt a]
puts $summary [format "%-22s %10.3f" clock_window_margin_ns $window_margin]
close $summary
if {$violations || $antennas} {
    error "the round left $violations routing and $antennas antenna violations, see $out_dir/drc.rpt"
}
if {[count_short $after]} {
    error "[count_short $after] endpoints or limits still miss after the round"
}

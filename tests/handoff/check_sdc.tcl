# ------------------------------------------------------------------
# check_sdc.tcl
# Hand-off constraints against the signed-off slack
# ------------------------------------------------------------------

package require json

proc give_up {text} {
    puts "FAIL sdc: $text"
    exit 1
}

foreach name {CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_LEFS CHECK_NETLIST CHECK_SPEF CHECK_SDC SIGNOFF_REPORT
              SIGNOFF_DEF CHECK_TOLERANCE CHECK_PORT_TOLERANCE DESIGN} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE)
set port_tolerance $::env(CHECK_PORT_TOLERANCE)
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_LEFS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) \
                  $::env(CHECK_SDC) $::env(SIGNOFF_REPORT) $::env(SIGNOFF_DEF)] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# ==================================================================
# Text of the constraints
# ==================================================================

# The file must stand alone, and every exception must carry its
# reason in a comment of three words or more among the lines of its
# paragraph above it
set file [open $::env(CHECK_SDC)]
set lines [split [read $file] \n]
close $file
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                set_clock_groups set_disable_timing}
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [string trim [lindex $lines $number]]
    if {[regexp {^(source|read_sdc|include)\s} $line] || [string first /opt/ $line] >= 0} {
        give_up "line [expr {$number + 1}] reads another file: $line"
    }
    if {[lindex [split $line] 0] ni $exceptions} continue
    set reason 0
    for {set above [expr {$number - 1}]} {$above >= 0} {incr above -1} {
        set text [string trim [lindex $lines $above]]
        if {$text eq ""} break
        if {[regexp {^#\s*(.*)$} $text -> words] && [llength [regexp -all -inline {\S+} $words]] >= 3} {
            set reason 1
            break
        }
    }
    if {!$reason} {
        give_up "line [expr {$number + 1}] is an exception without a reason: $line"
    }
}

# ==================================================================
# Sign-off figures
# ==================================================================

# The report must be of the layout that the views come from
set file [open $::env(SIGNOFF_REPORT)]
set report [json::json2dict [read $file]]
close $file
set digest [lindex [exec sha256sum $::env(SIGNOFF_DEF)] 0]
set judged [dict filter [dict get $report inputs] key *.def]
if {$digest ni [dict values $judged]} {
    give_up "the sign-off report judged another layout ([dict keys $judged])"
}

set expected {}
foreach item [dict get $report checks slack items] {
    lassign [split [dict get $item name] /] kind item_mode item_corner
    if {$item_mode ne $mode || ![string match ${corner}_* $item_corner] || $kind eq "pulse_width"} continue
    if {![regexp {^(-?[0-9.]+) ns} [dict get $item text] -> value]} {
        give_up "unreadable sign-off item [dict get $item name]: [dict get $item text]"
    }
    # A path that starts or ends at a port counts from a reference
    # register, which sign-off and the flow may choose apart
    set ends [regexp -inline {, (\S+) to (\S+)$} [dict get $item text]]
    set at_port [expr {[llength $ends] == 3
                       && ([string first / [lindex $ends 1]] < 0 || [string first / [lindex $ends 2]] < 0)}]
    dict set expected $kind [list $value $at_port]
}
if {[dict size $expected] < 4} {
    give_up "the sign-off report has [dict size $expected] slack items for $mode at $corner"
}

# ==================================================================
# Fresh timing session
# ==================================================================

set_thread_count 4
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(CHECK_SPEF)
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    give_up "$::env(CHECK_SDC): $message"
}

# Analysis settings of the sign-off timing
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ==================================================================
# Worst slack by kind of check
# ==================================================================

set measured {}
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set role [$end check_role]
        if {[[$end pin] is_top_level_port]} {
            set kind [expr {$side eq "max" ? "output_setup" : "output_hold"}]
        } elseif {$role in {recovery removal}} {
            set kind $role
        } else {
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
        }
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $measured $kind] || $slack < [dict get $measured $kind]} {
            dict set measured $kind $slack
        }
    }
}

set failures 0
dict for {kind figure} $expected {
    lassign $figure value at_port
    if {![dict exists $measured $kind]} {
        puts "FAIL sdc $mode/$corner/$kind: no path, sign-off $value ns"
        incr failures
        continue
    }
    set found [dict get $measured $kind]
    set gap [expr {$found - $value}]
    set allowed [expr {$at_port ? $port_tolerance : $tolerance}]
    set line [format "sdc %s/%s/%s: %.4f ns against sign-off %.4f ns (%+.4f, tolerance %.3f)" \
        $mode $corner $kind $found $value $gap $allowed]
    if {abs($gap) <= $allowed} {
        puts "PASS $line"
    } else {
        puts "FAIL $line"
        incr failures
    }
}
exit [expr {$failures > 0}]

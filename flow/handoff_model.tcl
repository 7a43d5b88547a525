# ------------------------------------------------------------------
# handoff_model.tcl
# Timing model of one mode at one corner
# ------------------------------------------------------------------

set flow_dir [file dirname [info script]]
set out_dir  $::env(HANDOFF_DIR)
set design   $::env(DESIGN)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)

set_thread_count $::env(HANDOFF_THREADS)

# ==================================================================
# Routed block at one corner
# ==================================================================

# A session of its own for each corner, because with several corners
# loaded the model takes the slow corner's clock-to-output at all
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $out_dir/${design}_$corner.spef

# The hand-off constraints without their driving cells, which the
# model would count into every arc from a port. A clock that enters
# at several ports is split into one clock a port, of the same
# waveform, because the model relates every arc of one clock to its
# first port, with the worst check of all the trees.
set view     $::env(HANDOFF_NAME)
set file [open $out_dir/${view}_$mode.sdc]
set text [read $file]
close $file
set model_sdc $out_dir/model/${view}_${mode}_$corner.sdc
file mkdir [file dirname $model_sdc]
set file [open $model_sdc w]
foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{([^\}]*)\}\]$} $line -> clock waveform ports]} {
        set ports [lassign $ports first]
        puts $file "create_clock -name $clock $waveform \[get_ports $first\]"
        foreach port $ports {
            puts $file "create_clock -name ${clock}_$port $waveform \[get_ports $port\]"
        }
        continue
    }
    puts $file $line
}
close $file
read_sdc $model_sdc

# ==================================================================
# Reset paths
# ==================================================================

# The block bounds each reset path by a maximum delay that ignores
# clock latency, but the model's check arcs hold the insertion delay
# inside. The reset arcs are therefore rewritten from the block's own
# slack under that bound, and lose any hold arc, as the block has none.
set bounds {}
set pattern {^set_max_delay -ignore_clock_latency ([\d.]+) -from \[get_ports \{([^\}]*)\}\]$}
foreach {line bound ports} [regexp -all -inline -line $pattern $text] {
    foreach port $ports {
        dict set bounds $port $bound
    }
}
if {![dict size $bounds]} {
    error "the $mode constraints bound no reset port"
}

# Worst slack for each edge at the pin and each clock, as the model
# holds one arc a clock pin and edge
set resets $out_dir/model/${view}_${mode}_${corner}_resets.tsv
set file [open $resets w]
dict for {name bound} $bounds {
    foreach clock [all_clocks] {
        set clock_port [get_full_name [$clock sources]]
        foreach edge {rise fall} {
            set ends [sta::find_timing_paths -${edge}_from [get_ports $name] -to $clock -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
            set constraint [expr {$bound - $slack * 1e9}]
            puts $file [format "%s\t%s\t%s\t%.5f" $name $clock_port $edge $constraint]
            puts [format "reset %-10s %-4s %-8s slack %.4f ns under %s ns" $name $edge $clock_port \
                [expr {$slack * 1e9}] $bound]
        }
    }
}
close $file

# ==================================================================
# Model
# ==================================================================

set written $out_dir/model/${view}_${mode}_${corner}_written.lib
write_timing_model -library_name ${view}_${mode}_$corner -cell_name $design $written
puts [exec python3 $flow_dir/reset_arcs.py $written $resets $out_dir/${view}_${mode}_$corner.lib {*}[dict keys $bounds]]

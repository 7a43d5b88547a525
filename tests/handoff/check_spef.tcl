# ------------------------------------------------------------------
# check_spef.tcl
# Every loaded net annotated by one parasitics file
# ------------------------------------------------------------------

proc give_up {text} {
    puts "FAIL spef: $text"
    exit 1
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF DESIGN} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
set spef [file tail $::env(CHECK_SPEF)]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    give_up "$spef: $message"
}

# ==================================================================
# Unannotated drivers
# ==================================================================

with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    give_up "unreadable annotation report: [string range $text 0 200]"
}

# A driver whose net has no load, such as a write port's unused
# read data, needs no parasitics
set unloaded 0
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set nets [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        give_up "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr loads
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend missing $name
    } else {
        incr unloaded
    }
}

puts "spef $spef: $count unannotated drivers, $unloaded of them without a load, $partial partially annotated"
if {[llength $missing] || $partial} {
    puts "FAIL spef $spef: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4],\
          and $partial partially annotated"
    exit 1
}
puts "PASS spef $spef: every loaded net is annotated"

# ------------------------------------------------------------------
# plant_spare_faults.tcl
# Copy of the final layout with one spare fault
# ------------------------------------------------------------------

foreach name {SOURCE_DB FAULT_DB SPARE_FAULT TECH_LEF SC_LEF MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(SOURCE_DB)

set block [ord::get_db_block]

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# D of a live register, taken off its net
proc live_load {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set pin [$inst findITerm D]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
            return $pin
        }
    }
    error "no live register found"
}

switch $::env(SPARE_FAULT) {
    missing {
        # One gate of a group removed
        odb::dbInst_destroy [inst_named spare_g05_nand2]
    }
    loaded-gate {
        # A live register's D driven by a spare inverter
        set net [odb::dbNet_create $block planted_spare_output]
        [[inst_named spare_g12_inv] findITerm Y] connect $net
        [live_load] connect $net
    }
    untied-d {
        # A spare flop's D moved from its tie to a live register's output
        set pin [[inst_named spare_g20_flop0] findITerm D]
        $pin disconnect
        foreach inst [$block getInsts] {
            set q [$inst findITerm Q]
            if {![string match spare_* [$inst getName]] && $q ne "NULL" && [$q getNet] ne "NULL"} {
                $pin connect [$q getNet]
                break
            }
        }
    }
    loaded-q {
        # A live register's D on a spare flop's Q beside the chain
        [live_load] connect [[[inst_named spare_g21_flop1] findITerm Q] getNet]
    }
    far {
        # Every group in the west 450 um of the core moved 1,500 um east
        set edge [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 450]}]
        set shift [ord::microns_to_dbu 1500]
        set groups {}
        foreach inst [$block getInsts] {
            if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
                dict lappend groups $group $inst
            }
        }
        dict for {group members} $groups {
            if {[tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]] > $edge} continue
            foreach inst $members {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + $shift}] $y
            }
            puts "moved $group"
        }
    }
    default {
        error "unknown spare fault $::env(SPARE_FAULT)"
    }
}

write_def $::env(FAULT_DB)

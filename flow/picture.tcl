# ------------------------------------------------------------------
# picture.tcl
# Small picture of the final layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and the clock wiring, which shows the trunk and the
# regional trees
set options {}
foreach {control visible} {
    "*"                     false
    "Layers/*"              true
    "Instances/*"           true
    "Instances/Physical/*"  false
    "Nets/Clock"            true
    "Shape Types/Routing/*" true
    "Misc/Scale bar"        true
} {
    lappend options -display_option [list $control $visible]
}

# About 1,000 pixels across the die
save_image -width 1000 {*}$options $::env(PICTURE)

# ------------------------------------------------------------------
# pdn.tcl
# Block power grid and memory grids
# ------------------------------------------------------------------

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Block grid
# ==================================================================

# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
# straps, which are the block's supply pins. TopMetal2 is the chip's.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap lies midway between two rails, with half its
# pitch a whole number of rows, so it blocks none of the stacked vias
# from the rails up to TopMetal1
add_pdn_stripe -grid block -layer Metal5 -width 2.0 -pitch 98.28 -offset 1.89
add_pdn_stripe -grid block -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# ==================================================================
# Memory grids
# ==================================================================

# The memories' supply pins (VDD!, VDDARRAY!, VSS!) run upright on
# Metal4. VDDARRAY! covers the upper part of a macro and VDD! mostly
# the lower, so Metal5 straps every 10 um cross both.
define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.16 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# config_t6.mk
# Settings of the six-tap derivative that differ
# ------------------------------------------------------------------

# Read by flow/config.mk when PART is t6. Every other setting is the
# eight-tap block's.
export DESIGN      = dimity_asrc_t6
export RTL_DEFINES = DIMITY_ASRC_T6
DESIGN_JSON        = design_t6.json
PICTURE            = doc/layout_t6.png
HANDOFF_DIR       ?= build/handoff_t6
BUILD             ?= build/flow_t6

# ==================================================================
# Kit
# ==================================================================

export COEF_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist

# ==================================================================
# Grade
# ==================================================================

# One grade, built at its own clock with nothing timed beside
export GRADE           = 137.5
export BESIDE_GRADE    =
GRADE_CONFIGS          = dimity_asrc_t6
GRADE_dimity_asrc_t6   = 137.5
DESIGN_dimity_asrc_t6  = design_t6.json

# ==================================================================
# Floorplan
# ==================================================================

# Outline frozen with the part's first synthesis at 7.2727 ns:
# 392,763 um2 of cells, 443,827 um2 with the scan twins of its 3,518
# flops, and 525,421 um2 of macros give a core of 1,863,939 um2 at
# 52%. At 5:1 that is 6,360 sites of 0.48 um by 162 rows of 3.78 um,
# 3,052.80 x 612.36 um, which holds 51.85%.
export CORE_SITES    = 6360
export CORE_ROWS     = 162
# The coefficient row is 2,445.92 um long and leaves 303 um at each
# end of the south edge, so the DAC pins take the block's own pitch
export DAC_PIN_PITCH = 10.08

# ==================================================================
# Placement
# ==================================================================

# Spare groups that the same lattice gives on this core: 11 columns in
# each half of the band, 5 at the north edge and one at each end of
# the coefficient row
export SPARE_GROUPS = 29

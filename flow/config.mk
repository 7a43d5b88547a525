# ------------------------------------------------------------------
# config.mk
# Flow settings by stage
# ------------------------------------------------------------------

export DESIGN      = dimity_asrc
export THREADS     = 8

# The part: the eight-tap block unless PART is t6, whose settings
# follow at the end
PART        ?=
DESIGN_JSON  = design.json
PICTURE      = doc/layout.png
export RTL_DEFINES =

# ==================================================================
# Kit
# ==================================================================

# Standard cells from the flow's platform and memories from the kit.
# The platform's own Liberty of the 1P 256x64 memory limits A_DOUT to
# 6.4e-14 pF, a unit slip for 64 fF that no load meets, where the
# kit's gives 0.064 pF; their LEF views are the same.
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

export COEF_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
         $(COEF_MACRO) \
         RM_IHPSG13_1P_256x32_c2_bm_bist

export MACRO_LEFS      = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# ==================================================================
# Synthesis
# ==================================================================

# Both parts share the constraints, whose instance paths are the same
export FUNC_SDC  = constraints/dimity_asrc_func.sdc
export SHIFT_SDC = constraints/dimity_asrc_shift.sdc

# One layout serves both speed grades (clk_bb in MHz). It is built
# for the faster one, and the slower one is timed beside it in the
# stage reports. Each grade has its sign-off configuration and design
# description.
export GRADE            = 156.25
export BESIDE_GRADE     = 137.5
GRADE_CONFIGS           = dimity_asrc dimity_asrc_156m
GRADE_dimity_asrc       = 137.5
GRADE_dimity_asrc_156m  = 156.25
DESIGN_dimity_asrc      = design.json
DESIGN_dimity_asrc_156m = design_156m.json

# ==================================================================
# Floorplan
# ==================================================================

# Outline frozen with the RTL: 6,937 sites of 0.48 um by 176 rows of
# 3.78 um, 3,329.76 x 665.28 um of core. It held 52% of the frozen
# netlist with its scan flops and macros.
export CORE_SITES       = 6937
export CORE_ROWS        = 176
# The specification's utilization at RTL freeze, which the checks
# hold the placed design to
export CORE_UTILIZATION = 52
# Whole sites across and whole rows up, which keeps the rows on the
# 0.42 um Metal1 tracks
export CORE_MARGIN_X    = 6.72
export CORE_MARGIN_Y    = 7.56
export MACRO_HALO       = 10
export COEF_MACRO_GAP   = 20
# Space between the capture macro and the middle of the north edge,
# which the clk_link pins take
export CAPTURE_OFFSET   = 60
# Height of the macro-free channel for the clk_bb trunk
export CLOCK_CHANNEL    = 40
# 10 um, held to a whole number of Metal2 and Metal3 tracks
export PIN_PITCH        = 10.08
# DAC pins beside the coefficient row, six Metal2 tracks apart
export DAC_PIN_PITCH    = 2.88

# ==================================================================
# Scan
# ==================================================================

# Flop and scan twin
export SCAN_TWINS  = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
# Clock and number of chains, from scan_in[0] up
export SCAN_CHAINS = clk_bb 6 clk_link 1 clk_ring 1

# ==================================================================
# Placement
# ==================================================================

export PLACE_DENSITY = 0.60
export PLACE_SEED    = 1

# Spare groups for metal-only changes, on a lattice of the free rows
# with columns at most SPARE_PITCH apart, which must give SPARE_GROUPS
# groups and keep every register within SPARE_REACH of one (um)
export SPARE_GATES  = sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 \
                      sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
export SPARE_FLOPS  = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
export SPARE_TIE    = sg13g2_tielo
export SPARE_PITCH  = 300
export SPARE_REACH  = 200
export SPARE_GROUPS = 32

# ==================================================================
# Clock tree
# ==================================================================

# clk_bb trunk of strong buffers about every 500 um, on Metal4 and
# Metal5 like every clock net above the leaves
export TRUNK_BUFFER    = sg13g2_buf_16
export TRUNK_SPACING   = 500
export TAP_BUFFER      = sg13g2_buf_8
export MIN_CLOCK_LAYER = Metal4
# Local trees below the taps, within the kit's fanout limit of 8
export TREE_BUFFERS    = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export TREE_CLUSTER    = 8
export TREE_SKEW       = 0.1
# Tree buffers with a slower edge than this at the placement estimates
# are upsized. The routed edge of the loop region's first buffer came
# out 16% slower than its estimate (0.181 to 0.21 ns).
export CLOCK_SLEW_SIZING = 0.16
# On one buf_8, a level of the coef_a tree across 1.4 mm of the
# south row and a memory branch from near the top of the clk_link
# tree each gave a 0.20 ns edge. Tree wires are cut at this length,
# and memory branches take the strongest buffer.
export TREE_SPACING    = 500
export HANG_BUFFER     = sg13g2_buf_16
# Padding at the taps and memories, and root delays of all three
# clocks
export PAD_BUFFER      = sg13g2_buf_2
export ROOT_BUFFER     = sg13g2_buf_4
# Nominal mean arrival at the registers at the slow corner, with the
# memories' clock pins 0.2 ns ahead of them. Root delays come in steps
# of about 0.12 ns and stop short of the aim. The routes come out later
# than the placement estimates, and the root trim on the global routes
# can only add delay, so the aim lies a buffer below the 2.44 ns that
# centres the window.
export CLOCK_TARGET    = 2.30
export MACRO_LEAD      = 0.2
export CLOCK_TOLERANCE = 0.03
# On the global routes the clk_bb root is trimmed to centre its
# derated arrivals in the insertion window, with whole root buffers
# and the size of the last one
export CLOCK_WINDOW      = 2.0 2.7
export ROOT_TRIM_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1

# ==================================================================
# Timing repair
# ==================================================================

export SETUP_MARGIN = 0.05
export HOLD_MARGIN  = 0.1

# ==================================================================
# Routing
# ==================================================================

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
# One share for the estimates of placement, and a share a layer held
# back by the global router, which keeps the crowded Metal2 and
# Metal3 light and speeds up the detailed router
export ROUTING_ADJUSTMENT = 0.3
export ROUTE_ADJUSTMENTS  = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_SEED         = 1

export ANTENNA_DIODE  = sg13g2_antennanp
export ANTENNA_MARGIN = 30
# Decap cells go in before detailed routing, ahead of the fill,
# none when empty. Placed there, they left the kit's M1.b and every
# other rule clean (run R08).
export DECAP_CELLS    = sg13g2_decap_8 sg13g2_decap_4
# Fill cells in the gaps too narrow for decap
export FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ==================================================================
# Timing ECO
# ==================================================================

# Slack that the ECO stage holds the routed block to. The clock
# uncertainty and derates of the constraints are the guard band, so
# only a real miss starts a round. Either can also come from the
# environment, to try a round without rerunning the stages before it.
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN  ?= 0

# Least clk_bb window margin that the ECO leaves untrimmed, 10 ps over
# the check's 0.05 ns
export ECO_WINDOW_MARGIN = 0.06

# ==================================================================
# Final views
# ==================================================================

export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_MAP   = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

# ==================================================================
# Six-tap derivative
# ==================================================================

ifeq ($(PART),t6)
include flow/config_t6.mk
endif

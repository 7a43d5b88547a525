# ------------------------------------------------------------------
# config.mk
# Flow settings by stage
# ------------------------------------------------------------------

export DESIGN  = dimity_asrc
export THREADS = 8

# ==================================================================
# Kit
# ==================================================================

# Standard cells from the flow's platform and memories from the kit.
# The platform's own Liberty of the 256x48 memory limits A_DOUT to
# 6.4e-14 pF, a unit slip for 64 fF that no load meets, where the
# kit's gives 0.064 pF; their LEF views are the same.
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
         RM_IHPSG13_1P_256x48_c2_bm_bist \
         RM_IHPSG13_1P_256x32_c2_bm_bist

export MACRO_LEFS      = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# ==================================================================
# Synthesis
# ==================================================================

export FUNC_SDC  = constraints/$(DESIGN)_func.sdc
export SHIFT_SDC = constraints/$(DESIGN)_shift.sdc

# ==================================================================
# Floorplan
# ==================================================================

# Cells, counted with the scan flops that replace their flops, plus
# macros over the core
export CORE_UTILIZATION = 52
# Core width over height
export CORE_ASPECT      = 5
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

# ==================================================================
# Routing
# ==================================================================

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export ROUTING_ADJUSTMENT = 0.3

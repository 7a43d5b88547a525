# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of the signed-off block
# ------------------------------------------------------------------

# Included by the Makefile after flow/config.mk, tools/flow.mk and
# checks/checks.mk, which give the stages' files, logged, checked and
# must_fail

include tools/handoff.mk

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MODES    = func shift
HANDOFF_CORNERS  = slow typ fast

# Views of the flow's final layout. HANDOFF_FROM and HANDOFF_SIGNOFF
# name another final folder and its sign-off run.
HANDOFF_FROM    ?= $(FINAL_DIR)
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)
HANDOFF_DB       = $(HANDOFF_FROM)/$(DESIGN).odb
HANDOFF_DEF      = $(HANDOFF_FROM)/$(DESIGN).def
HANDOFF_GDS      = $(HANDOFF_FROM)/$(DESIGN).gds

HANDOFF = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# Liberty of each corner. The memories' typical views are the kit's,
# as at the other corners. The cells' typical view is the platform's,
# of the same revision as its slow and fast views and the one that
# sign-off times. The kit's own (sg13g2_stdcell/lib) is a later
# revision, with which typical slack reads 15 to 34 ps lower.
TYP_LIB        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
LIBS_slow = $(SLOW_LIB) $(MACRO_SLOW_LIBS)
LIBS_typ  = $(TYP_LIB) $(MACRO_TYP_LIBS)
LIBS_fast = $(FAST_LIB) $(MACRO_FAST_LIBS)

HANDOFF_SPEFS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)_$(corner).spef)
# Constraints, timing models and the region table come once for each
# speed grade, named by its sign-off configuration. The layout views
# and parasitics serve both.
HANDOFF_GRADES  = $(GRADE_CONFIGS)
HANDOFF_SDCS    = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(grade)_$(mode).sdc))
HANDOFF_MODELS  = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(grade)_$(mode)_$(corner).lib)))
HANDOFF_VIEWS   = $(HANDOFF).gds $(HANDOFF).lef $(HANDOFF).v $(HANDOFF)_pwr.v \
                  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_MODELS)
HANDOFF_PINS    = $(HANDOFF_DIR)/pin_table.rst
HANDOFF_REGIONS = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/$(grade)_clock_regions.rst)

# Committed region tables of the grades
REGIONS_dimity_asrc      = runs/clock_regions.rst
REGIONS_dimity_asrc_156m = runs/clock_regions_156m.rst
REGIONS_dimity_asrc_t6   = runs/clock_regions_t6.rst

# Constraints of each mode, which both parts share
MODE_SDC_func  = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

HANDOFF_ENV = DESIGN=$(DESIGN) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) FINAL_DB=$(HANDOFF_DB)

.PHONY: handoff check-handoff check-handoff-fails check-handoff-lef check-handoff-netlist check-handoff-release \
        check-handoff-spef check-handoff-sdc check-handoff-liberty check-handoff-notes

handoff: $(HANDOFF_VIEWS) $(HANDOFF_PINS) $(HANDOFF_REGIONS)
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_REGIONS) | awk '{printf "%12d  %s\n", $$5, $$NF}'

# ==================================================================
# Views
# ==================================================================

$(HANDOFF).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF).lef $(HANDOFF).v $(HANDOFF)_pwr.v &: $(HANDOFF_DB) flow/handoff_views.tcl
	$(call handoff_session,$(HANDOFF_ENV),flow/handoff_views.tcl,$(HANDOFF_LOGS)/views.log)

# The router's own extraction has no corner scaling and reads about
# 3% more capacitance than the one that sign-off runs, so the
# parasitics come from OpenROAD's extractor, on the final DEF
$(HANDOFF_SPEFS) &: $(HANDOFF_DB) flow/corner_spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call logged,$(HANDOFF_LOGS)/spef.log,CORNER_DEF=$(HANDOFF_DEF) CORNER_PREFIX=$(HANDOFF) CORNER_THREADS=$(HANDOFF_THREADS) \
	    openroad -threads $(HANDOFF_THREADS) -exit -no_splash flow/corner_spef.tcl)

# $(1) grade, $(2) mode
define sdc_rule
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(MODE_SDC_$(2)) $(HANDOFF_DB) $(HANDOFF)_slow.spef $(HANDOFF)_fast.spef flow/handoff_sdc.tcl \
    flow/corners.tcl
	$$(call handoff_session,$$(HANDOFF_ENV) GRADE=$$(GRADE_$(1)) HANDOFF_SPEF_SLOW=$$(HANDOFF)_slow.spef \
	    HANDOFF_SPEF_FAST=$$(HANDOFF)_fast.spef HANDOFF_MODE=$(2) \
	    MODE_SDC=$$< HANDOFF_SDC=$$@,flow/handoff_sdc.tcl,$$(HANDOFF_LOGS)/sdc_$(1)_$(2).log)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,$(grade),$(mode)))))

# Per-region clk_bb table from the routed database, at each grade, on
# the slow corner's extraction of that grade's sign-off run
# $(1) grade
define regions_rule
$(HANDOFF_DIR)/$(1)_clock_regions.rst: $(HANDOFF_DB) checks/clock_tree.tcl $(FUNC_SDC)
	$$(call checked,$$(HANDOFF_LOGS)/$(1)_clock_regions.log,GRADE=$$(GRADE_$(1)) CLOCK_MODE=func CHECK_DB=$$(HANDOFF_DEF) \
	    CHECK_SPEF=$$(HANDOFF_SIGNOFF)/$(1)/parasitics/slow_1p08V_125C.spef CLOCK_TABLE=$$@ $$(LAYOUT_TCL) checks/clock_tree.tcl)
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call regions_rule,$(grade))))

# Pin and strap tables of the integration notes
$(HANDOFF_PINS): $(HANDOFF_DB) flow/pin_table.py
	@mkdir -p $(@D)
	python3 flow/pin_table.py $(HANDOFF_DEF) $@

# One session a corner, since with several corners loaded the fast
# model takes the slow corner's delays
# $(1) grade, $(2) mode, $(3) corner
define model_rule
$(HANDOFF_DIR)/$(1)_$(2)_$(3).lib: $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF)_$(3).spef $(HANDOFF_DB) flow/handoff_model.tcl \
    flow/reset_arcs.py
	$$(call handoff_session,$$(HANDOFF_ENV) HANDOFF_NAME=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) CORNER_LIBS="$$(LIBS_$(3))",\
	    flow/handoff_model.tcl,$$(HANDOFF_LOGS)/model_$(1)_$(2)_$(3).log)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call model_rule,$(grade),$(mode),$(corner))))))

# ==================================================================
# Checks of the views
# ==================================================================

HANDOFF_CHECKS ?= $(HANDOFF_DIR)/checks
TIMING_TCL      = sta -no_splash -threads $(HANDOFF_THREADS) -exit
SIGNOFF_TCL     = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
CHECK_LEFS      = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# A verdict needs exit 0, a PASS line and no FAIL line
# $(1) log file, $(2) command
define handoff_checked
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; grep -h "^PASS\|^FAIL" $(1); \
	    if [ $$status -ne 0 ] || grep -q "^FAIL" $(1) || ! grep -q "^PASS" $(1); then echo "failed, see $(1)"; exit 1; fi
endef

HANDOFF_CASES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                    $(foreach corner,$(HANDOFF_CORNERS),$(grade)-$(mode)-$(corner))))

.PHONY: $(foreach case,$(HANDOFF_CASES),check-handoff-sdc-$(case) check-handoff-liberty-$(case))

# The eight-tap block's abstract is also held to release 1.2's
HANDOFF_PART_CHECKS = $(if $(PART),,check-handoff-release)

check-handoff: check-handoff-lef check-handoff-netlist check-handoff-spef check-handoff-sdc check-handoff-liberty \
               check-handoff-notes check-handoff-regions $(HANDOFF_PART_CHECKS)
	@echo "check-handoff: every view passed"

# Pins and size of release 1.2's abstract (run R20), which every
# later release of the eight-tap block keeps
HANDOFF_EARLIER = tests/cases/release12_lef_pins.txt

check-handoff-release: $(HANDOFF).lef $(HANDOFF_EARLIER)
	$(call handoff_checked,$(HANDOFF_CHECKS)/lef_release.log,python3 tests/handoff/compare_lef_pins.py \
	    $(HANDOFF).lef $(HANDOFF_EARLIER))

check-handoff-notes: $(HANDOFF_DB)
	$(call handoff_checked,$(HANDOFF_CHECKS)/notes.log,python3 flow/pin_table.py $(HANDOFF_DEF) $(HANDOFF_CHECKS)/pin_table.rst \
	    --check doc/integration.rst)

# The committed copy must end with the table of this database
regions_check = python3 -c 'import sys; built = open(sys.argv[1]).read(); same = open(sys.argv[2]).read().endswith(built); \
    print("PASS regions: the table matches" if same else "FAIL regions: " + sys.argv[2] + " differs"); sys.exit(not same)' $(1) $(2)

# $(1) grade
define regions_grade_check
	$(call handoff_checked,$(HANDOFF_CHECKS)/$(1)_regions.log,\
	    $(call regions_check,$(HANDOFF_DIR)/$(1)_clock_regions.rst,$(REGIONS_$(1))))

endef

check-handoff-regions: $(HANDOFF_REGIONS)
	$(foreach grade,$(HANDOFF_GRADES),$(call regions_grade_check,$(grade)))

check-handoff-lef: $(HANDOFF).lef
	$(call handoff_checked,$(HANDOFF_CHECKS)/lef.log,python3 tests/handoff/check_lef.py $< $(HANDOFF_DEF) $(DESIGN_JSON) \
	    doc/interface.rst)

check-handoff-netlist: $(HANDOFF).v $(HANDOFF)_pwr.v
	$(call handoff_checked,$(HANDOFF_CHECKS)/netlist.log,python3 tests/handoff/check_netlist.py $(HANDOFF).v $(HANDOFF)_pwr.v \
	    $(SC_LEF) $(DESIGN_JSON))

# $(1) corner, $(2) parasitics file
spef_check = CHECK_LIBS="$(LIBS_$(1))" CHECK_NETLIST=$(HANDOFF).v CHECK_SPEF=$(2) DESIGN=$(DESIGN) \
             $(TIMING_TCL) tests/handoff/check_spef.tcl

check-handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),check-handoff-spef-$(corner)) $(HANDOFF_SPEFS)
	$(call handoff_checked,$(HANDOFF_CHECKS)/spef_corners.log,python3 tests/handoff/spef_corners.py \
	    $(HANDOFF)_typ.spef $(HANDOFF)_slow.spef $(HANDOFF)_fast.spef)

check-handoff-spef-%: $(HANDOFF)_%.spef $(HANDOFF).v
	$(call handoff_checked,$(HANDOFF_CHECKS)/spef_$*.log,$(call spef_check,$*,$<))

# Paths between registers must give sign-off's slack to 1 ps. Paths
# from or to a port may differ by up to 20 ps, because sign-off picks
# the reference register at one corner and the flow at slow and fast
# together.
# Each grade is compared with its own sign-off run.
# $(1) grade, $(2) mode, $(3) corner, $(4) constraints file
sdc_check = CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(LIBS_$(3))" CHECK_LEFS="$(CHECK_LEFS)" \
            CHECK_NETLIST=$(HANDOFF).v CHECK_SPEF=$(HANDOFF)_$(3).spef CHECK_SDC=$(4) DESIGN=$(DESIGN) \
            SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/$(1)/report.json SIGNOFF_DEF=$(HANDOFF_DEF) CHECK_TOLERANCE=0.001 \
            CHECK_PORT_TOLERANCE=0.020 $(SIGNOFF_TCL) tests/handoff/check_sdc.tcl

check-handoff-sdc: $(foreach case,$(HANDOFF_CASES),check-handoff-sdc-$(case))

check-handoff-liberty: $(foreach case,$(HANDOFF_CASES),check-handoff-liberty-$(case))

# Port timing of the block or of its model, in a session of its own
# $(1) grade, $(2) mode, $(3) corner, $(4) view, $(5) model file, $(6) table
port_timing = PORT_VIEW=$(4) PORT_TABLE=$(6) CHECK_SDC=$(HANDOFF_DIR)/$(1)_$(2).sdc CHECK_NETLIST=$(HANDOFF).v \
              CHECK_LIBS="$(LIBS_$(3))" CHECK_SPEF=$(HANDOFF)_$(3).spef MODEL_LIB=$(5) DESIGN=$(DESIGN) \
              $(TIMING_TCL) tests/handoff/port_timing.tcl

# $(1) grade, $(2) mode, $(3) corner
define case_checks
check-handoff-sdc-$(1)-$(2)-$(3): $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF)_$(3).spef $(HANDOFF).v
	$$(call handoff_checked,$$(HANDOFF_CHECKS)/sdc_$(1)_$(2)_$(3).log,\
	    $$(call sdc_check,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)_$(2).sdc))

check-handoff-liberty-$(1)-$(2)-$(3): $(HANDOFF_DIR)/$(1)_$(2)_$(3).lib $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF)_$(3).spef \
    $(HANDOFF).v
	$$(call checked,$$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3)_block.log,\
	    $$(call port_timing,$(1),$(2),$(3),block,,$$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3)/block.tsv))
	$$(call checked,$$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3)_model.log,\
	    $$(call port_timing,$(1),$(2),$(3),model,$(HANDOFF_DIR)/$(1)_$(2)_$(3).lib,$$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3)/model.tsv))
	$$(call handoff_checked,$$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3).log,python3 tests/handoff/compare_ports.py $(2)/$(3) \
	    $(HANDOFF_DIR)/$(1)_$(2).sdc $$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3)/block.tsv \
	    $$(HANDOFF_CHECKS)/liberty/$(1)_$(2)_$(3)/model.tsv)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call case_checks,$(grade),$(mode),$(corner))))))

# ==================================================================
# Checks seen to fail
# ==================================================================

HANDOFF_FAULTS ?= $(HANDOFF_DIR)/faults

check-handoff-fails: $(HANDOFF_VIEWS) $(HANDOFF_EARLIER)
	@mkdir -p $(HANDOFF_FAULTS)
	@echo "abstract with a pin moved, a layer changed, a pin dropped and a TopMetal2 blockage"
	python3 tests/handoff/plant_lef_faults.py $(HANDOFF).lef $(HANDOFF_FAULTS)/faulty.lef
	$(call must_fail,$(HANDOFF_FAULTS)/lef.log,python3 tests/handoff/check_lef.py $(HANDOFF_FAULTS)/faulty.lef $(HANDOFF_DEF) \
	    $(DESIGN_JSON) doc/interface.rst,FAIL lef)
	@for kind in sides layers pins supplies; do \
	    grep -q "^FAIL lef $$kind:" $(HANDOFF_FAULTS)/lef.log || { echo "check_lef missed the planted $$kind fault"; exit 1; }; done
ifeq ($(PART),)
	$(call must_fail,$(HANDOFF_FAULTS)/lef_release.log,python3 tests/handoff/compare_lef_pins.py $(HANDOFF_FAULTS)/faulty.lef \
	    $(HANDOFF_EARLIER),FAIL lef pins)
endif
	@echo "netlist for LVS given as the one for simulation"
	$(call must_fail,$(HANDOFF_FAULTS)/netlist.log,python3 tests/handoff/check_netlist.py $(HANDOFF)_pwr.v $(HANDOFF)_pwr.v \
	    $(SC_LEF) $(DESIGN_JSON),FAIL netlist physical)
	@echo "parasitics with 200 nets dropped, and slow and fast swapped"
	awk '/^\*D_NET/ { count++; dropped = count <= 200 } !dropped { print } /^\*END/ { dropped = 0 }' \
	    $(HANDOFF)_slow.spef > $(HANDOFF_FAULTS)/dropped_nets.spef
	$(call must_fail,$(HANDOFF_FAULTS)/spef_dropped.log,\
	    $(call spef_check,slow,$(HANDOFF_FAULTS)/dropped_nets.spef),FAIL spef dropped_nets.spef: [1-9])
	$(call must_fail,$(HANDOFF_FAULTS)/spef_swapped.log,python3 tests/handoff/spef_corners.py \
	    $(HANDOFF)_typ.spef $(HANDOFF)_fast.spef $(HANDOFF)_slow.spef,FAIL spef_corners slow)
	@echo "constraints as before the clock tree, constraints that source a file, and exceptions without reasons"
	sed -e '/^set_propagated_clock/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)_func.sdc \
	    > $(HANDOFF_FAULTS)/ideal_clocks.sdc
	$(call must_fail,$(HANDOFF_FAULTS)/sdc_ideal.log,\
	    $(call sdc_check,$(DESIGN),func,slow,$(HANDOFF_FAULTS)/ideal_clocks.sdc),FAIL sdc func/slow/setup)
	$(call must_fail,$(HANDOFF_FAULTS)/sdc_sourced.log,$(call sdc_check,$(DESIGN),func,slow,$(FUNC_SDC)),FAIL sdc: .* reads)
	grep -v '^#' $(HANDOFF)_func.sdc > $(HANDOFF_FAULTS)/no_reasons.sdc
	$(call must_fail,$(HANDOFF_FAULTS)/sdc_reasons.log,\
	    $(call sdc_check,$(DESIGN),func,slow,$(HANDOFF_FAULTS)/no_reasons.sdc),FAIL sdc: .* without a reason)
	@echo "fast model written from the constraints as before the clock tree"
	$(call handoff_session,$(HANDOFF_ENV) CORNER_LIBS="$(LIBS_fast)" FAULTY_SPEF=$(HANDOFF)_fast.spef \
	    FAULTY_SDC=$(HANDOFF_FAULTS)/ideal_clocks.sdc FAULTY_MODEL=$(HANDOFF_FAULTS)/ideal_clocks_fast.lib,\
	    tests/handoff/faulty_model.tcl,$(HANDOFF_FAULTS)/ideal_clocks_model.log)
	$(call checked,$(HANDOFF_FAULTS)/liberty_block.log,\
	    $(call port_timing,$(DESIGN),func,fast,block,,$(HANDOFF_FAULTS)/liberty/block.tsv))
	$(call checked,$(HANDOFF_FAULTS)/liberty_model.log,\
	    $(call port_timing,$(DESIGN),func,fast,model,$(HANDOFF_FAULTS)/ideal_clocks_fast.lib,$(HANDOFF_FAULTS)/liberty/model.tsv))
	$(call must_fail,$(HANDOFF_FAULTS)/liberty.log,python3 tests/handoff/compare_ports.py func/fast $(HANDOFF)_func.sdc \
	    $(HANDOFF_FAULTS)/liberty/block.tsv $(HANDOFF_FAULTS)/liberty/model.tsv,FAIL liberty func/fast: dac_)
	@echo "slow model with the reset arcs as written, clock insertion delay inside"
	grep -v '^set_driving_cell' $(HANDOFF)_func.sdc > $(HANDOFF_FAULTS)/no_drivers.sdc
	$(call handoff_session,$(HANDOFF_ENV) CORNER_LIBS="$(LIBS_slow)" FAULTY_SPEF=$(HANDOFF)_slow.spef \
	    FAULTY_SDC=$(HANDOFF_FAULTS)/no_drivers.sdc FAULTY_MODEL=$(HANDOFF_FAULTS)/reset_latency_slow.lib,\
	    tests/handoff/faulty_model.tcl,$(HANDOFF_FAULTS)/reset_latency_model.log)
	$(call checked,$(HANDOFF_FAULTS)/resets_block.log,\
	    $(call port_timing,$(DESIGN),func,slow,block,,$(HANDOFF_FAULTS)/resets/block.tsv))
	$(call checked,$(HANDOFF_FAULTS)/resets_model.log,\
	    $(call port_timing,$(DESIGN),func,slow,model,$(HANDOFF_FAULTS)/reset_latency_slow.lib,$(HANDOFF_FAULTS)/resets/model.tsv))
	$(call must_fail,$(HANDOFF_FAULTS)/resets.log,python3 tests/handoff/compare_ports.py func/slow $(HANDOFF)_func.sdc \
	    $(HANDOFF_FAULTS)/resets/block.tsv $(HANDOFF_FAULTS)/resets/model.tsv,FAIL liberty func/slow: rst_)
	@for pin in rst_bb_n rst_link_n rst_ring_n; do \
	    grep -q "^FAIL liberty func/slow: $$pin max: slack" $(HANDOFF_FAULTS)/resets.log || \
	        { echo "compare_ports missed the reset arc of $$pin"; exit 1; }; done
	@if grep "^FAIL liberty func/slow: [^ ]* m[ai][xn]:" $(HANDOFF_FAULTS)/resets.log | grep -v ": rst_"; then \
	    echo "compare_ports failed other ports than the resets"; exit 1; fi
	@echo "slow model with a hold arc on rst_link_n"
	python3 tests/handoff/plant_reset_hold.py $(HANDOFF)_func_slow.lib rst_link_n $(HANDOFF_FAULTS)/reset_hold_slow.lib
	$(call checked,$(HANDOFF_FAULTS)/reset_hold_model.log,\
	    $(call port_timing,$(DESIGN),func,slow,model,$(HANDOFF_FAULTS)/reset_hold_slow.lib,$(HANDOFF_FAULTS)/reset_hold/model.tsv))
	$(call must_fail,$(HANDOFF_FAULTS)/reset_hold.log,python3 tests/handoff/compare_ports.py func/slow $(HANDOFF)_func.sdc \
	    $(HANDOFF_FAULTS)/resets/block.tsv $(HANDOFF_FAULTS)/reset_hold/model.tsv,FAIL liberty func/slow: rst_link_n untimed_hold)
	@echo "integration notes with a DAC pin moved"
	sed 's/^\(south dac_i_valid  *output Metal2 x  *\)[0-9.]*$$/\10.48/' doc/integration.rst > $(HANDOFF_FAULTS)/integration.rst
	@if cmp -s doc/integration.rst $(HANDOFF_FAULTS)/integration.rst; then echo "the planted pin matched nothing"; exit 1; fi
	$(call must_fail,$(HANDOFF_FAULTS)/notes.log,python3 flow/pin_table.py $(HANDOFF_DEF) $(HANDOFF_FAULTS)/pin_table.rst \
	    --check $(HANDOFF_FAULTS)/integration.rst,FAIL pin_table)
	@echo "per-region table with one enable slack changed"
	sed 's/^\(loop   u_cg_loop.u_icg .*\) [0-9.]*$$/\1 9.999/' \
	    $(REGIONS_$(DESIGN)) > $(HANDOFF_FAULTS)/regions.rst
	$(call must_fail,$(HANDOFF_FAULTS)/regions.log,$(call regions_check,$(HANDOFF_DIR)/$(DESIGN)_clock_regions.rst,\
	    $(HANDOFF_FAULTS)/regions.rst),FAIL regions)
ifeq ($(PART),)
	@echo "the faster grade's constraints against the block's sign-off, and its region table against the block's"
	$(call must_fail,$(HANDOFF_FAULTS)/sdc_grade.log,\
	    $(call sdc_check,$(DESIGN),func,slow,$(HANDOFF_DIR)/$(DESIGN)_156m_func.sdc),FAIL sdc func/slow/setup)
	$(call must_fail,$(HANDOFF_FAULTS)/regions_grade.log,$(call regions_check,$(HANDOFF_DIR)/$(DESIGN)_156m_clock_regions.rst,\
	    $(REGIONS_$(DESIGN))),FAIL regions)
endif
	@echo "check-handoff-fails: every planted fault was found"

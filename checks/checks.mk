# ------------------------------------------------------------------
# checks.mk
# Own sign-off measurements and scan and reset simulations
# ------------------------------------------------------------------

# Included by the Makefile after flow/config.mk and tools/flow.mk,
# which give DESIGN, BUILD, the kit's views and the simulator recipe

# Speed grade of the checks, named by its sign-off configuration. Its
# design description gives the clk_bb period of the simulations, and
# its grade the periods of the functional constraints.
CHECK_CONFIG ?= $(firstword $(GRADE_CONFIGS))
CHECK_GRADE   = $(GRADE_$(CHECK_CONFIG))
CHECK_DESIGN  = $(DESIGN_$(CHECK_CONFIG))
ifeq ($(CHECK_GRADE),)
$(error CHECK_CONFIG $(CHECK_CONFIG) is none of $(GRADE_CONFIGS))
endif

CHECKS_DIR ?= build/checks/$(CHECK_CONFIG)
FINAL_DIR  ?= $(BUILD)/final

FINAL_DEF     ?= $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS     ?= $(FINAL_DIR)/$(DESIGN).gds
# Sign-off's own extraction of each corner, from its run of the
# configuration (max RC at slow, min RC at fast)
CHECK_SLOW_SPEF ?= $(SIGNOFF_DIR)/$(CHECK_CONFIG)/parasitics/slow_1p08V_125C.spef
CHECK_FAST_SPEF ?= $(SIGNOFF_DIR)/$(CHECK_CONFIG)/parasitics/fast_1p32V_m40C.spef
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
PLACE_DEF     ?= $(PLACE_DIR)/$(DESIGN).def

# Layout checks are OpenROAD Tcl and read DEF, so any OpenROAD
# build runs them
LAYOUT_TCL ?= openroad -exit -no_splash
PYTHON_EXE ?= python3

# Options of every simulation of the part: its defines, and the
# folder of the part's include file
PART_OPTIONS = $(addprefix +define+,$(RTL_DEFINES)) +incdir+$(abspath rtl)

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_SOURCES = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v)

.PHONY: check-utilization check-utilization-fails check-clock-tree check-clock-tree-fails \
        check-tm2 check-tm2-fails scan-shift scan-shift-fails xprop xprop-fails \
        scan-function scan-function-fails

# Runs a check, keeps its log and prints its verdict lines
# $(1) log file, $(2) command
define checked
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; grep -h "^PASS\|^FAIL" $(1); \
	    if [ $$status -ne 0 ]; then echo "failed, see $(1)"; exit 1; fi
endef

# Runs a check that must fail, and shows that it did
# $(1) log file, $(2) command, $(3) text that the log must hold
define must_fail
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then echo "passed a bad input, see $(1)"; exit 1; fi
	@grep -q "$(3)" $(1) || { echo "failed without '$(3)', see $(1)"; exit 1; }
	@grep -h "FAIL" $(1) | head -5
endef

# ==================================================================
# Utilization
# ==================================================================

check-utilization:
	$(call checked,$(CHECKS_DIR)/utilization.log,CHECK_DB=$(PLACE_DEF) $(LAYOUT_TCL) checks/utilization.tcl)

# The placed design with its macros taken out
check-utilization-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	SOURCE_DB=$(PLACE_DEF) FAULT_DB=$(CHECKS_DIR)/faults/no_macros.def \
	    $(LAYOUT_TCL) tests/cases/utilization_fault.tcl > $(CHECKS_DIR)/faults/no_macros.log 2>&1
	$(call must_fail,$(CHECKS_DIR)/faults/utilization.log,CHECK_DB=$(CHECKS_DIR)/faults/no_macros.def \
	    $(LAYOUT_TCL) checks/utilization.tcl,FAIL utilization)

# ==================================================================
# Clock trees
# ==================================================================

CLOCK_TABLE ?= $(CHECKS_DIR)/clock_regions.rst

check-clock-tree:
	$(call checked,$(CHECKS_DIR)/clock_tree_func.log,GRADE=$(CHECK_GRADE) CLOCK_MODE=func CHECK_DB=$(FINAL_DEF) CHECK_SPEF=$(CHECK_SLOW_SPEF) \
	    CLOCK_TABLE=$(CLOCK_TABLE) $(LAYOUT_TCL) checks/clock_tree.tcl)
	$(call checked,$(CHECKS_DIR)/clock_tree_shift.log,CLOCK_MODE=shift CHECK_DB=$(FINAL_DEF) CHECK_SPEF=$(CHECK_SLOW_SPEF) \
	    $(LAYOUT_TCL) checks/clock_tree.tcl)
	@echo "per-region table: $(CLOCK_TABLE)"

# The placed design, whose clocks have no tree yet, the final one with
# a clock buffer that drives nothing, and the final one with a slow
# corner's extraction that is not there
check-clock-tree-fails:
	$(call must_fail,$(CHECKS_DIR)/faults/clock_tree.log,GRADE=$(CHECK_GRADE) CLOCK_MODE=func CHECK_DB=$(PLACE_DEF) \
	    CLOCK_TABLE=$(CHECKS_DIR)/faults/clock_regions.rst $(LAYOUT_TCL) checks/clock_tree.tcl,FAIL clk_bb)
	SOURCE_DB=$(FINAL_DEF) FAULT_DB=$(CHECKS_DIR)/faults/idle_buffer.def \
	    $(LAYOUT_TCL) tests/cases/idle_clock_buffer.tcl > $(CHECKS_DIR)/faults/idle_buffer_plant.log 2>&1
	$(call must_fail,$(CHECKS_DIR)/faults/idle_buffer.log,CLOCK_MODE=shift CHECK_DB=$(CHECKS_DIR)/faults/idle_buffer.def \
	    $(LAYOUT_TCL) checks/clock_tree.tcl,FAIL clk_bb buffers: .* 1 without a load)
	$(call must_fail,$(CHECKS_DIR)/faults/missing_spef.log,GRADE=$(CHECK_GRADE) CLOCK_MODE=func CHECK_DB=$(FINAL_DEF) \
	    CHECK_SPEF=$(CHECKS_DIR)/faults/missing.spef CLOCK_TABLE=$(CHECKS_DIR)/faults/missing_regions.rst \
	    $(LAYOUT_TCL) checks/clock_tree.tcl,FAIL clock_tree: cannot read the parasitics)

# ==================================================================
# Clock slew
# ==================================================================

.PHONY: check-clock-slew check-clock-slew-fails

check-clock-slew:
	$(call checked,$(CHECKS_DIR)/clock_slew_func.log,GRADE=$(CHECK_GRADE) CLOCK_MODE=func CHECK_DB=$(FINAL_DEF) \
	    CHECK_SPEF_SLOW=$(CHECK_SLOW_SPEF) CHECK_SPEF_FAST=$(CHECK_FAST_SPEF) $(LAYOUT_TCL) checks/clock_slew.tcl)
	$(call checked,$(CHECKS_DIR)/clock_slew_shift.log,CLOCK_MODE=shift CHECK_DB=$(FINAL_DEF) \
	    CHECK_SPEF_SLOW=$(CHECK_SLOW_SPEF) CHECK_SPEF_FAST=$(CHECK_FAST_SPEF) $(LAYOUT_TCL) checks/clock_slew.tcl)

# The placed design, whose clocks have no tree yet, and the final one
# with the fast corner's extraction left out
check-clock-slew-fails:
	$(call must_fail,$(CHECKS_DIR)/faults/clock_slew.log,GRADE=$(CHECK_GRADE) CLOCK_MODE=func CHECK_DB=$(PLACE_DEF) \
	    $(LAYOUT_TCL) checks/clock_slew.tcl,FAIL clock_slew func slow)
	@grep -h "^FAIL clock_slew" $(CHECKS_DIR)/faults/clock_slew.log
	$(call must_fail,$(CHECKS_DIR)/faults/no_fast_spef.log,GRADE=$(CHECK_GRADE) CLOCK_MODE=func CHECK_DB=$(FINAL_DEF) \
	    CHECK_SPEF_SLOW=$(CHECK_SLOW_SPEF) $(LAYOUT_TCL) checks/clock_slew.tcl,CHECK_SPEF_FAST is not set)

# ==================================================================
# Spare cells
# ==================================================================

.PHONY: check-spares check-spares-fails

SPARE_TABLE ?= $(CHECKS_DIR)/spare_groups.rst
SPARES_USED ?=
SPARE_FAULTS = missing loaded-gate untied-d loaded-q far

check-spares:
	$(call checked,$(CHECKS_DIR)/spares.log,CHECK_DB=$(FINAL_DEF) SPARE_TABLE=$(SPARE_TABLE) \
	    SPARES_USED="$(SPARES_USED)" $(LAYOUT_TCL) checks/spares.tcl)
	@echo "spare group table: $(SPARE_TABLE)"

# One copy of the final layout for each planted fault: a gate
# removed, a gate's output loaded, a flop's D off its tie, a load on a
# flop's Q, and the groups of the west end moved away. The release
# itself then stands for a change that lists a spare it does not use.
check-spares-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	@for kind in $(SPARE_FAULTS); do \
	    SOURCE_DB=$(FINAL_DEF) FAULT_DB=$(CHECKS_DIR)/faults/spares_$$kind.def SPARE_FAULT=$$kind \
	        $(LAYOUT_TCL) tests/cases/plant_spare_faults.tcl > $(CHECKS_DIR)/faults/spares_$$kind.plant.log 2>&1 \
	        || { echo "could not plant $$kind, see $(CHECKS_DIR)/faults/spares_$$kind.plant.log"; exit 1; }; \
	done
	$(call must_fail,$(CHECKS_DIR)/faults/spares_missing.log,CHECK_DB=$(CHECKS_DIR)/faults/spares_missing.def \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_missing.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spare groups: .* misses)
	$(call must_fail,$(CHECKS_DIR)/faults/spares_loaded-gate.log,CHECK_DB=$(CHECKS_DIR)/faults/spares_loaded-gate.def \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_loaded-gate.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spare gates)
	$(call must_fail,$(CHECKS_DIR)/faults/spares_untied-d.log,CHECK_DB=$(CHECKS_DIR)/faults/spares_untied-d.def \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_untied-d.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spare flops D)
	$(call must_fail,$(CHECKS_DIR)/faults/spares_loaded-q.log,CHECK_DB=$(CHECKS_DIR)/faults/spares_loaded-q.def \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_loaded-q.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spare flops Q)
	$(call must_fail,$(CHECKS_DIR)/faults/spares_far.log,CHECK_DB=$(CHECKS_DIR)/faults/spares_far.def \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_far.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spare reach)
	$(call must_fail,$(CHECKS_DIR)/faults/spares_unused.log,CHECK_DB=$(FINAL_DEF) SPARES_USED="spare_g01_nand2" \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_unused.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spares used: .* still unused)
	$(call must_fail,$(CHECKS_DIR)/faults/spares_no_file.log,CHECK_DB=$(CHECKS_DIR)/faults/missing.def \
	    SPARE_TABLE=$(CHECKS_DIR)/faults/spares_no_file.rst $(LAYOUT_TCL) checks/spares.tcl,FAIL spares: cannot read)

# ==================================================================
# TopMetal2 spacing
# ==================================================================

# A change's layout is named by CHECK_GDS, since FINAL_GDS is also the
# target of the flow's GDS step
CHECK_GDS ?= $(FINAL_GDS)

check-tm2:
	$(call checked,$(CHECKS_DIR)/tm2_spacing.log,$(PYTHON_EXE) checks/tm2_spacing.py $(CHECK_GDS))

# Two pairs that break TM2.bR must fail, and near misses must pass
check-tm2-fails:
	@mkdir -p $(CHECKS_DIR)/faults
	$(PYTHON_EXE) tests/cases/tm2_spacing_case.py bad $(CHECKS_DIR)/faults/tm2_bad.gds
	$(PYTHON_EXE) tests/cases/tm2_spacing_case.py good $(CHECKS_DIR)/faults/tm2_good.gds
	$(call must_fail,$(CHECKS_DIR)/faults/tm2_bad.log,$(PYTHON_EXE) checks/tm2_spacing.py $(CHECKS_DIR)/faults/tm2_bad.gds,FAIL tm2_spacing: 2 wide-line pairs)
	$(call checked,$(CHECKS_DIR)/faults/tm2_good.log,$(PYTHON_EXE) checks/tm2_spacing.py $(CHECKS_DIR)/faults/tm2_good.gds)
	$(call must_fail,$(CHECKS_DIR)/faults/tm2_missing.log,$(PYTHON_EXE) checks/tm2_spacing.py $(CHECKS_DIR)/faults/missing.gds,FAIL tm2_spacing: no file)

# ==================================================================
# Scan shift
# ==================================================================

SCAN_DIR     = $(CHECKS_DIR)/scan_shift
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_SEED    ?= 1

# simulate_netlist comes from tools/flow.mk, with the arguments of
# simulate_four_state
scan-shift:
	$(if $(value simulate_netlist),,$(error simulate_netlist is not defined))
	$(call checked,$(SCAN_DIR)/prepare.log,tests/scan_shift/shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/run)
	$(call checked,$(SCAN_DIR)/run.log,$(call simulate_netlist,$(SCAN_DIR)/run/files.f,tb_scan_shift,$(PART_OPTIONS) +seed=$(SCAN_SEED)))
	@grep -q "^PASS scan shift:" $(SCAN_DIR)/run.log \
	    || { echo "FAIL scan shift: no verdict in $(SCAN_DIR)/run.log"; exit 1; }

# Chain 3 cut in the middle of a copy: the trace must find the break,
# and the shift through the copy with the intact lengths must fail.
# The netlist from before scan insertion must fail the trace.
scan-shift-fails:
	$(if $(value simulate_netlist),,$(error simulate_netlist is not defined))
	@mkdir -p $(SCAN_DIR)
	tests/scan_shift/shift.sh --trace-only $(SCAN_NETLIST) $(SCAN_DIR)/intact > $(SCAN_DIR)/intact.log 2>&1
	python3 tests/scan_shift/scan_chains.py $(SCAN_DIR)/intact/netlist.json --cut 3 \
	    --netlist $(SCAN_NETLIST) --copy $(SCAN_DIR)/cut.v > $(SCAN_DIR)/cut.log 2>&1
	@grep -h "cut at" $(SCAN_DIR)/cut.log
	$(call must_fail,$(SCAN_DIR)/cut_trace.log,tests/scan_shift/shift.sh --trace-only $(SCAN_DIR)/cut.v $(SCAN_DIR)/cut_trace,FAIL scan_chains: chain 3 is broken)
	$(call checked,$(SCAN_DIR)/cut_prepare.log,tests/scan_shift/shift.sh --lengths $(SCAN_DIR)/intact/chains.svh \
	    $(SCAN_DIR)/cut.v $(SCAN_DIR)/cut_shift)
	$(call must_fail,$(SCAN_DIR)/cut_shift.log,$(call simulate_netlist,$(SCAN_DIR)/cut_shift/files.f,tb_scan_shift,\
	    $(PART_OPTIONS) +seed=$(SCAN_SEED)),FAIL chain 3)
	$(call must_fail,$(SCAN_DIR)/unstitched.log,tests/scan_shift/shift.sh --trace-only $(NETLIST) $(SCAN_DIR)/unstitched,FAIL scan_chains)

# ==================================================================
# Unknown outputs after reset
# ==================================================================

XPROP_DIR     = $(CHECKS_DIR)/xprop
XPROP_NETLIST ?= $(NETLIST)

# clk_bb period of the four-state and scan function runs, by default
# the grade's design description's; each run derives clk_link from it
DESIGN_PERIOD_NS = $(shell python3 -c 'import json; \
    print(*[clock["period_ns"] for clock in json.load(open("$(CHECK_DESIGN)"))["clocks"] if clock["port"] == "clk_bb"])')
CHECK_PERIOD_NS ?= $(DESIGN_PERIOD_NS)

$(XPROP_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(PART_OPTIONS) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	    $(SRAM_SOURCES) $(abspath $(XPROP_NETLIST)) $(abspath tests/xprop/tb_xprop.sv) > $@

# simulate_four_state comes from tools/flow.mk: the command that runs
# $(1) file list with $(2) top and $(3) plusargs
xprop: $(XPROP_DIR)/files.f
	$(if $(value simulate_four_state),,$(error simulate_four_state is not defined))
	$(if $(CHECK_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(call checked,$(XPROP_DIR)/xprop.log,$(call simulate_four_state,$(XPROP_DIR)/files.f,tb_xprop,\
	    +period_ns=$(CHECK_PERIOD_NS)))

# The register ring left out of reset must show unknown outputs
xprop-fails: $(XPROP_DIR)/files.f
	$(if $(value simulate_four_state),,$(error simulate_four_state is not defined))
	$(if $(CHECK_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(call must_fail,$(XPROP_DIR)/no_ring_reset.log,$(call simulate_four_state,$(XPROP_DIR)/files.f,tb_xprop,\
	    +skip_reset=ring +period_ns=$(CHECK_PERIOD_NS)),FAIL xprop)

# ==================================================================
# Functional run after scan shift
# ==================================================================

SCANFUNC_DIR     = $(CHECKS_DIR)/scan_function
SCANFUNC_NETLIST ?= $(FINAL_NETLIST)
SCANFUNC_SEED    ?= 1
SCANFUNC_SOURCE  ?= tests/scan_function
SCANFUNC_ARGS     = +seed=$(SCANFUNC_SEED) +period_ns=$(CHECK_PERIOD_NS)
SCANFUNC_DEFINES  = $(addprefix --define ,$(RTL_DEFINES))
# The part's own case files
CASES_DIR         = tests/cases$(if $(PART),/$(PART))

# Every chain loaded and unloaded, the three resets from that state,
# then traffic set up through the ring and checked against the filter.
# simulate_netlist comes from tools/flow.mk, with the arguments of
# simulate_four_state.
scan-function:
	$(if $(value simulate_netlist),,$(error simulate_netlist is not defined))
	$(call checked,$(SCANFUNC_DIR)/prepare.log,$(SCANFUNC_SOURCE)/prepare.sh $(SCANFUNC_DEFINES) $(SCANFUNC_NETLIST) $(SCANFUNC_DIR)/run)
	$(if $(CHECK_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(call checked,$(SCANFUNC_DIR)/run.log,$(call simulate_netlist,$(SCANFUNC_DIR)/run/files.f,tb_scan_function,$(SCANFUNC_ARGS)))
	@grep -q "^PASS scan function:" $(SCANFUNC_DIR)/run.log \
	    || { echo "FAIL scan function: no verdict in $(SCANFUNC_DIR)/run.log"; exit 1; }

# Each bad input must fail: chain 3 cut in a copy of the netlist, one
# coefficient changed in the expected case, and rst_bb_n left out
scan-function-fails:
	$(if $(value simulate_netlist),,$(error simulate_netlist is not defined))
	$(if $(CHECK_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(call checked,$(SCANFUNC_DIR)/prepare.log,$(SCANFUNC_SOURCE)/prepare.sh $(SCANFUNC_DEFINES) $(SCANFUNC_NETLIST) $(SCANFUNC_DIR)/run)
	python3 tests/scan_shift/scan_chains.py $(SCANFUNC_DIR)/run/netlist.json --cut 3 \
	    --netlist $(SCANFUNC_NETLIST) --copy $(SCANFUNC_DIR)/cut.v > $(SCANFUNC_DIR)/cut.log 2>&1
	@grep -h "cut at" $(SCANFUNC_DIR)/cut.log
	$(call checked,$(SCANFUNC_DIR)/cut_prepare.log,$(SCANFUNC_SOURCE)/prepare.sh --chains $(SCANFUNC_DIR)/run $(SCANFUNC_DEFINES) \
	    $(SCANFUNC_DIR)/cut.v $(SCANFUNC_DIR)/cut)
	$(call must_fail,$(SCANFUNC_DIR)/cut_run.log,$(call simulate_netlist,$(SCANFUNC_DIR)/cut/files.f,tb_scan_function,\
	    $(SCANFUNC_ARGS)),FAIL chain 3)
	python3 tests/scan_function/wrong_case.py $(CASES_DIR)/coef_sinc.hex $(SCANFUNC_DIR)/wrong_sinc.hex
	$(call must_fail,$(SCANFUNC_DIR)/wrong_case.log,$(call simulate_netlist,$(SCANFUNC_DIR)/run/files.f,tb_scan_function,\
	    $(SCANFUNC_ARGS) +expect_coef=$(SCANFUNC_DIR)/wrong_sinc.hex),match no predicted position)
	$(call must_fail,$(SCANFUNC_DIR)/no_bb_reset.log,$(call simulate_netlist,$(SCANFUNC_DIR)/run/files.f,tb_scan_function,\
	    $(SCANFUNC_ARGS) +skip_reset=bb),after the resets)

# ==================================================================
# Bench at a chosen clock
# ==================================================================

.PHONY: bench-at

BENCH_DIR        = $(CHECKS_DIR)/bench
BENCH_PERIOD_NS ?= $(DESIGN_PERIOD_NS)
BENCH_TOP        = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES      = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(PART_OPTIONS) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	    $(SRAM_SOURCES) $(abspath $(RTL_FILES) $(BENCH_FILES)) > $@

# Every plusargs line of the design description's bench is a run of its own at
# BENCH_PERIOD_NS, two at a time from one build. run_NN.log keeps each
# run's output, run_NN.status its exit status and wall time. A run
# passes as in sign-off: exit 0, BENCH PASS as the last line of its own,
# and no error.
bench-at: $(BENCH_DIR)/files.f
	$(if $(value simulate_bench),,$(error simulate_bench is not defined))
	$(if $(BENCH_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(call checked,$(BENCH_DIR)/build.log,$(call simulate_bench,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_DIR)/obj))
	@python3 -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"], sep="\n")' \
	    > $(BENCH_DIR)/runs.txt
	@rm -f $(BENCH_DIR)/run_*
	@number=0; while read -r plusargs; do \
	    number=$$((number + 1)); run=$(BENCH_DIR)/run_$$(printf %02d $$number); \
	    { start=$$(date +%s.%N); \
	      timeout 300 $(call simulate_bench,,,$(BENCH_DIR)/obj,$$plusargs +period_ns=$(BENCH_PERIOD_NS)) \
	          < /dev/null > $$run.log 2>&1; \
	      echo "$$? $$(awk -v end=$$(date +%s.%N) -v start=$$start 'BEGIN { print end - start }')" > $$run.status; } & \
	    if [ $$((number % 2)) -eq 0 ]; then wait; fi; \
	done < $(BENCH_DIR)/runs.txt; wait
	@failed=0; number=0; while read -r plusargs; do \
	    number=$$((number + 1)); run=$(BENCH_DIR)/run_$$(printf %02d $$number); \
	    read -r status seconds < $$run.status; \
	    last=$$(grep -v '^- \|^$$' $$run.log | tail -n 1); \
	    if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' $$run.log; \
	    then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%s %6.1f s  %-52s %s\n' $$verdict $$seconds "$$plusargs" $$run.log; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench at clk_bb $(BENCH_PERIOD_NS) ns: $$((number - failed)) of $$number runs passed"; \
	[ $$failed -eq 0 ]

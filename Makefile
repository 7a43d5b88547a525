# ------------------------------------------------------------------
# Makefile
# Build of dimity_asrc from RTL to GDS and sign-off
# ------------------------------------------------------------------

include flow/config.mk

BUILD ?= build/flow

# The RTL in the order that the part's design description gives, else
# every file
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null), \
                  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
CTS_DIR       = $(BUILD)/cts
GROUTE_DIR    = $(BUILD)/groute
DROUTE_DIR    = $(BUILD)/droute
ECO_DIR       = $(BUILD)/eco
FINAL_DIR     = $(BUILD)/final
EQUIV_DIR     = $(BUILD)/equivalence
STAMP_DIR     = $(BUILD)/stamps

export NETLIST      = $(SYNTH_DIR)/$(DESIGN).v
export FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN).odb
export PLACE_DB     = $(PLACE_DIR)/$(DESIGN).odb
export CTS_DB       = $(CTS_DIR)/$(DESIGN).odb
export GROUTE_DB    = $(GROUTE_DIR)/$(DESIGN).odb
export ROUTED_DB    = $(DROUTE_DIR)/$(DESIGN).odb
ECO_DB              = $(ECO_DIR)/$(DESIGN).odb
FINAL_DB            = $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS           = $(FINAL_DIR)/$(DESIGN).gds

include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts groute route eco final gds picture signoff record ci equivalence early check-floorplan check-floorplan-fails clean FORCE

all: place

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)
groute:    $(GROUTE_DB)
route:     $(ROUTED_DB)
eco:       $(ECO_DB)
final:     $(FINAL_DB)
gds:       $(FINAL_GDS)
picture:   $(PICTURE)
equivalence: $(EQUIV_DIR)/proved

# ==================================================================
# Stages
# ==================================================================

# A stage runs again when the content of its inputs, the tools, the
# command-line settings or the grade that it is built for change, not
# their dates. Sign-off's own arguments, with every word of their
# value, build nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(filter-out SIGNOFF_ARGS=% -%,$(MAKEOVERRIDES)) GRADE=$(GRADE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.sum: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk flow/config.mk FORCE
	$(content_stamp)

$(NETLIST): $(STAMP_DIR)/synth.sum
	$(synthesize)

$(STAMP_DIR)/floorplan.sum: $(NETLIST) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_floorplan.tcl checks.tcl floorplan.tcl pins.tcl scan.tcl pdn.tcl) FORCE
	$(content_stamp)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sum
	$(call lay_out,flow/run_floorplan.tcl,$(FLOORPLAN_DIR))

$(STAMP_DIR)/place.sum: $(FLOORPLAN_DB) $(FUNC_SDC) $(SHIFT_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_place.tcl checks.tcl spares.tcl scan_stitch.tcl) FORCE
	$(content_stamp)

$(PLACE_DB): $(STAMP_DIR)/place.sum
	$(call lay_out,flow/run_place.tcl,$(PLACE_DIR))

$(STAMP_DIR)/cts.sum: $(PLACE_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_cts.tcl checks.tcl reports.tcl corner_rc.tcl clock_trunk.tcl clock_balance.tcl) FORCE
	$(content_stamp)

$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(call lay_out,flow/run_cts.tcl,$(CTS_DIR))

$(STAMP_DIR)/groute.sum: $(CTS_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_groute.tcl checks.tcl reports.tcl corners.tcl corner_rc.tcl clock_trim.tcl decap.tcl) FORCE
	$(content_stamp)

$(GROUTE_DB): $(STAMP_DIR)/groute.sum
	$(call lay_out,flow/run_groute.tcl,$(GROUTE_DIR))

$(STAMP_DIR)/droute.sum: $(GROUTE_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_droute.tcl checks.tcl corners.tcl) FORCE
	$(content_stamp)

$(ROUTED_DB): $(STAMP_DIR)/droute.sum
	$(call lay_out,flow/run_droute.tcl,$(DROUTE_DIR))

# Timing ECO on the routed database, which passes it on unchanged
# when nothing misses. The margins enter its stamp however they are
# given, the environment included.
$(STAMP_DIR)/eco.sum: $(ROUTED_DB) $(FUNC_SDC) $(SHIFT_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_eco.tcl corner_spef.tcl corner_rc.tcl checks.tcl reports.tcl corners.tcl decap.tcl) FORCE
$(STAMP_DIR)/eco.sum: private TOOL_VERSIONS += ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
$(STAMP_DIR)/eco.sum:
	$(content_stamp)

$(ECO_DB): $(STAMP_DIR)/eco.sum
	$(call lay_out,flow/run_eco.tcl,$(ECO_DIR))

# Final database, DEF, netlist and parasitics, from the ECO's database
$(STAMP_DIR)/final.sum: $(ECO_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_final.tcl checks.tcl reports.tcl corners.tcl) FORCE
	$(content_stamp)

$(FINAL_DB): private ROUTED_DB = $(ECO_DB)
$(FINAL_DB): $(STAMP_DIR)/final.sum
	$(call lay_out,flow/run_final.tcl,$(FINAL_DIR))

$(STAMP_DIR)/gds.sum: $(FINAL_DB) flow/merge_gds.py tools/flow.mk flow/config.mk FORCE
	$(content_stamp)

$(FINAL_GDS): $(STAMP_DIR)/gds.sum
	$(call merge_gds,$(FINAL_DIR)/$(DESIGN).def,$@)

# Layout picture of the part, with the spare groups marked
$(PICTURE): $(FINAL_GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN).def \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $@


# The last netlist of the flow against the RTL
$(STAMP_DIR)/equivalence.sum: $(PLACE_DB) $(RTL_FILES) tools/flow.mk FORCE
	$(content_stamp)

$(EQUIV_DIR)/proved: $(STAMP_DIR)/equivalence.sum
	$(prove_equivalence)
	touch $@

# The eight-tap block's RTL against release 2.2's RTL, read from the
# history, register by register. Only the stages of the cut list of
# release 3.1 differ, and they are cut alike in both. RELEASE22_EDIT,
# from the environment, plants an edit in the copy for the failing
# twin.
RELEASE22_COMMIT = 6bd9772
RELEASE22_DIR    = $(BUILD)/release22$(if $(RELEASE22_EDIT),_planted)
RELEASE22_SRC    = $(RELEASE22_DIR)/release22
RELEASE31_CUTS   = checks/release31_cuts.txt

.PHONY: equivalence-release22 equivalence-release22-fails

equivalence-release22:
	$(if $(PART),$(error release 2.2 is the eight-tap block; run without PART))
	@git cat-file -e $(RELEASE22_COMMIT)^{commit} 2>/dev/null || { echo "release 2.2's commit" \
	    "$(RELEASE22_COMMIT) is not in this clone's history, as in a shallow clone: run git fetch --unshallow"; exit 1; }
	rm -rf $(RELEASE22_SRC)
	mkdir -p $(RELEASE22_SRC)
	git archive $(RELEASE22_COMMIT) rtl | tar -x -C $(RELEASE22_SRC)
	$(if $(RELEASE22_EDIT),sed -i '$(RELEASE22_EDIT)' $(RELEASE22_SRC)/rtl/reg_file.sv)
	$(call synthesize_words,$(RELEASE22_DIR)/release22_synth,$(addprefix $(RELEASE22_SRC)/,$(RTL_FILES)))
	$(call synthesize_words,$(RELEASE22_DIR)/rtl_synth,$(RTL_FILES))
	$(call cut_points,$(RELEASE22_DIR)/rtl_cut,$(RELEASE22_DIR)/rtl_synth,$(RELEASE22_DIR)/release22_synth,$(RELEASE31_CUTS))
	$(call prove_paired,$(RELEASE22_DIR)/rtl_proof,$(RELEASE22_DIR)/rtl_cut,$(RELEASE22_DIR)/rtl_cut)
	@echo "equivalence-release22: the RTL equals release 2.2's but for the points of $(RELEASE31_CUTS)"

# The same proof against a copy of release 2.2's RTL with another ID
# must fail
RELEASE22_PLANTED = s/BLOCK_ID = 16.hA5C0;/BLOCK_ID = 16\x27hA5C1;/

equivalence-release22-fails:
	@mkdir -p $(BUILD)
	@if RELEASE22_EDIT="$(RELEASE22_PLANTED)" $(MAKE) --no-print-directory equivalence-release22 \
	    > $(BUILD)/release22_planted.log 2>&1; then echo "the proof passed a changed ID"; exit 1; fi
	@grep -q "equivalence not proved" $(BUILD)/release22_planted.log \
	    || { echo "the proof failed without a verdict, see $(BUILD)/release22_planted.log"; exit 1; }
	@grep -q "A5C1" $(BUILD)/release22_planted/release22/rtl/reg_file.sv || { echo "the planted ID matched nothing"; exit 1; }
	@echo "equivalence-release22-fails: the changed ID was found"

# ==================================================================
# Equivalence with release 1.2
# ==================================================================

include tools/release_equivalence.mk

# Release 1.2's RTL is its commit's rtl/ with the rtl/ hunk of the
# lock-loss patch, both read from the history
RELEASE12_COMMIT = 68977ab
RELEASE12_PATCH  = eco/lock_lost.patch
RELEASE_DIR      = $(BUILD)/release_equivalence
RELEASE12_SRC    = $(RELEASE_DIR)/release12

# The assertion modules that release 2.1 adds hold no logic that
# synthesis keeps, and release 1.2 has none
RELEASE12_FILES  = $(filter-out rtl/coef_checks.sv rtl/buffer_checks.sv,$(RTL_FILES))

# Release 2.1 changes the read enables of the coefficient banks and of
# the elastic buffers on purpose, and release 3.1 two stages of the
# phase detector. These are cut alike in both designs, and the new
# registers that feed only them are left out.
RELEASE21_CUTS = checks/release21_cuts.txt
RELEASE_CUTS   = $(RELEASE_DIR)/cuts.txt

# Planted differences: lock_lost set on any change of the reported bit,
# and bank A's address taken from the host for its whole access
PLANTED_EDIT          = s/if (locked_reported_last & ~locked_reported)/if (locked_reported_last ^ locked_reported)/
PLANTED_REGISTER      = u_regs.lock_lost
ADDR_PLANTED_EDIT     = s/a_addr <= host_a ? host_phase : phase;/a_addr <= host_bank_open[0] ? host_phase : phase;/
ADDR_PLANTED_REGISTER = u_coef.a_addr

# A copy of the RTL with one edit, proved against release 1.2 with the
# same cuts, where the difference must be found at the given register
# $(1) folder, $(2) RTL file, $(3) edit, $(4) register
define refute_planted
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	sed -i '$(3)' $(1)/$(2)
	@if cmp -s $(2) $(1)/$(2); then echo "the planted edit of $(2) matched nothing"; exit 1; fi
	$(call synthesize_words,$(1)/synth,$(addprefix $(1)/,$(RTL_FILES)))
	$(call cut_points,$(1)/cut,$(1)/synth,$(RELEASE_DIR)/release12_synth,$(RELEASE_CUTS))
	$(call refute_paired,$(1)/proof,$(1)/cut,$(1)/cut,$(4))
endef

.PHONY: release12-synth equivalence-release equivalence-release-fails

release12-synth:
	@git cat-file -e $(RELEASE12_COMMIT)^{commit} 2>/dev/null || { echo "release 1.2's commit" \
	    "$(RELEASE12_COMMIT) is not in this clone's history, as in a shallow clone: run git fetch --unshallow"; exit 1; }
	rm -rf $(RELEASE12_SRC)
	mkdir -p $(RELEASE12_SRC)
	git archive $(RELEASE12_COMMIT) rtl | tar -x -C $(RELEASE12_SRC)
	git show $(RELEASE12_COMMIT):$(RELEASE12_PATCH) | awk '/^diff /{rtl = $$3 ~ /^a\/rtl\//} rtl' > $(RELEASE_DIR)/rtl.patch
	@grep -q '^+++ b/rtl/' $(RELEASE_DIR)/rtl.patch || { echo "$(RELEASE12_PATCH) has no rtl/ hunk"; exit 1; }
	patch -p1 -s --batch --no-backup-if-mismatch -d $(RELEASE12_SRC) < $(RELEASE_DIR)/rtl.patch
	$(call synthesize_words,$(RELEASE_DIR)/release12_synth,$(addprefix $(RELEASE12_SRC)/,$(RELEASE12_FILES)))
	cat $(RELEASE21_CUTS) $(RELEASE31_CUTS) > $(RELEASE_CUTS)

# The patched copy against its own netlist, then the RTL against it
# with the cuts in both
equivalence-release: release12-synth
	$(call synthesize_words,$(RELEASE_DIR)/rtl_synth,$(RTL_FILES))
	$(call prove_paired,$(RELEASE_DIR)/release12_proof,$(RELEASE_DIR)/release12_synth,$(RELEASE_DIR)/release12_synth)
	$(call cut_points,$(RELEASE_DIR)/rtl_cut,$(RELEASE_DIR)/rtl_synth,$(RELEASE_DIR)/release12_synth,$(RELEASE_CUTS))
	$(call prove_paired,$(RELEASE_DIR)/rtl_proof,$(RELEASE_DIR)/rtl_cut,$(RELEASE_DIR)/rtl_cut)
	@echo "equivalence-release: the RTL equals release 1.2's patched copy but for the points of $(RELEASE21_CUTS) and $(RELEASE31_CUTS)"

# The same proof on copies of the RTL with a planted difference, one
# in the lock-loss logic and one in a unit that holds cut points
equivalence-release-fails: release12-synth
	$(call refute_planted,$(RELEASE_DIR)/planted,rtl/reg_file.sv,$(PLANTED_EDIT),$(PLANTED_REGISTER))
	$(call refute_planted,$(RELEASE_DIR)/planted_addr,rtl/coef_store.sv,$(ADDR_PLANTED_EDIT),$(ADDR_PLANTED_REGISTER))
	@echo "equivalence-release-fails: both planted differences were found"

# ==================================================================
# Checks
# ==================================================================

# Sign-off's early checks of the constraints on the placed design, at
# every grade of the part
# $(1) configuration
define early_grade
	signoff run signoff/$(1).toml --early $(PLACE_DIR)/$(DESIGN).def -j $(THREADS) --out build/early/$(1)

endef

early: $(PLACE_DB)
	$(foreach config,$(GRADE_CONFIGS),$(call early_grade,$(config)))

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	$(call logged,$(PLACE_DIR)/check_floorplan.log,$(call check_layout,$(PLACE_DB)))
	@echo "check-floorplan: passed"

# The same check must fail on a copy of the placed design with
# planted faults
FAULTS_DIR = $(BUILD)/faults

check-floorplan-fails: $(PLACE_DB)
	rm -rf $(FAULTS_DIR)
	$(call lay_out,tests/cases/plant_floorplan_faults.tcl,$(FAULTS_DIR))
	@if $(call check_layout,$(FAULTS_DIR)/$(DESIGN).odb) > $(FAULTS_DIR)/check_floorplan.log 2>&1; then \
	    echo "check-floorplan passed a faulty design"; exit 1; fi
	@grep -h "^FAULT" $(FAULTS_DIR)/check_floorplan.log
	@for kind in utilization orientation keep-out pins layers chains; do \
	    grep -q "^FAULT $$kind:" $(FAULTS_DIR)/check_floorplan.log \
	        || { echo "check-floorplan missed the planted $$kind fault"; exit 1; }; done
	@echo "check-floorplan-fails: every planted fault was found"

# ==================================================================
# Power-recovery assertions
# ==================================================================

include tools/assertion_faults.mk

# Each block of the table plants one gating fault in a copy of rtl/,
# and one bench run on that copy must fail on the block's assertion.
# The control runs the table's plusargs on the RTL itself, and each
# run must pass. The clk_bb period follows CHECK_CONFIG's grade.
ASSERTION_DIR       = build/assertion_faults$(if $(PART),_$(PART))
ASSERTION_TABLE     = tests/cases/assertion_faults.txt
ASSERTION_PERIOD_NS ?= $(DESIGN_PERIOD_NS)

.PHONY: check-assertions check-assertions-fails

$(ASSERTION_DIR)/models.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_SOURCES) > $@

assertion_runs = python3 tests/assertion_faults.py $(ASSERTION_TABLE) --design $(DESIGN_JSON) --models $(ASSERTION_DIR)/models.f \
    --run '$(ASSERTION_RUN)' --failed '$(ASSERTION_FAILED)' --ticks-per-us $(ASSERTION_TICKS_PER_US) \
    --period-ns $(ASSERTION_PERIOD_NS) --jobs 4 --timeout 120 --out $(ASSERTION_DIR)

check-assertions: $(ASSERTION_DIR)/models.f
	$(if $(ASSERTION_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(assertion_runs) --control

check-assertions-fails: $(ASSERTION_DIR)/models.f
	$(if $(ASSERTION_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(assertion_runs)

# The same runner for the bench's own checks of the outputs: each block
# plants one fault in a copy of rtl/ or of the bench, and the run must
# fail with an error of the block's check, which the bench prints as
# "ERROR <time> ns: [check] ...".
BENCH_FAULT_DIR   = build/bench_faults$(if $(PART),_$(PART))
BENCH_FAULT_TABLE = tests/cases/bench_faults.txt
BENCH_FAILED      = ERROR (?P<time>[0-9.]+) ns: \[(?P<assertion>\w+)\]

bench_fault_runs = python3 tests/assertion_faults.py $(BENCH_FAULT_TABLE) --key check --design $(DESIGN_JSON) \
    --models $(ASSERTION_DIR)/models.f \
    --run '$(ASSERTION_RUN)' --failed '$(BENCH_FAILED)' --ticks-per-us 1000 \
    --period-ns $(ASSERTION_PERIOD_NS) --jobs 4 --timeout 300 --out $(BENCH_FAULT_DIR)/$(ASSERTION_PERIOD_NS)

.PHONY: bench-checks bench-checks-fails bench-sweep

# Every entry of the bench over the clk_bb periods of the grades' range
# and several seeds, in place of each entry's own seed, on one build
SWEEP_DIR     = build/bench_sweep$(if $(PART),_$(PART))
SWEEP_PERIODS ?= 6.10,6.25,6.40,6.60,6.80,7.00,7.20,7.2727,7.40
SWEEP_SEEDS   ?= 1,2,3,4

bench-sweep: $(ASSERTION_DIR)/models.f
	@mkdir -p $(SWEEP_DIR)
	python3 tests/power_events/file_list.py $(DESIGN_JSON) . $(SWEEP_DIR)/files.f --models $$(grep -v '^+' $(ASSERTION_DIR)/models.f) \
	    --bench $$(python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))') --define FUNCTIONAL
	$(call simulate_bench,$(SWEEP_DIR)/files.f,tb_dimity_asrc,$(SWEEP_DIR)/obj) > $(SWEEP_DIR)/build.log
	python3 tests/bench_sweep.py --run '$(call simulate_bench,,,$(SWEEP_DIR)/obj,{plusargs})' --periods $(SWEEP_PERIODS) \
	    --seeds $(SWEEP_SEEDS) --jobs $(THREADS) --out $(SWEEP_DIR)/runs

bench-checks: $(ASSERTION_DIR)/models.f
	$(if $(ASSERTION_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(bench_fault_runs) --control

bench-checks-fails: $(ASSERTION_DIR)/models.f
	$(if $(ASSERTION_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	$(bench_fault_runs)

# ==================================================================
# Speed grades
# ==================================================================

# The grade's design description is design.json with the functional
# clocks of the grade's limits, written by signoff/grade_design.py
GRADE_DESIGN = $(DESIGN_$(DESIGN)_156m)
GRADE_LIMITS = signoff/$(DESIGN)_156m.limits.toml
GRADE_CHECKS = build/checks/grades
GRADE_DB    ?= $(PLACE_DIR)/$(DESIGN).def

.PHONY: grade-design check-grade-design check-grade-design-fails check-grade-sdc check-grade-sdc-fails

grade-design:
	python3 signoff/grade_design.py design.json $(GRADE_LIMITS) $(GRADE_DESIGN)

# $(1) design description to start from, $(2) description written
grade_design_from = python3 signoff/grade_design.py $(1) $(GRADE_LIMITS) $(2) && cmp -s $(2) $(GRADE_DESIGN)

check-grade-design:
	@mkdir -p $(GRADE_CHECKS)
	@if $(call grade_design_from,design.json,$(GRADE_CHECKS)/design.json); \
	then echo "PASS grade design: $(GRADE_DESIGN) is design.json with the clocks of $(GRADE_LIMITS)"; \
	else echo "FAIL grade design: $(GRADE_DESIGN) is not design.json with the grade's clocks; run make grade-design"; exit 1; fi

# A design.json with one more bench run must no longer match
check-grade-design-fails:
	@mkdir -p $(GRADE_CHECKS)/faults
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["bench"]["plusargs"].append("+test=open_loop +seed=9"); \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(GRADE_CHECKS)/faults/design.json
	@if $(call grade_design_from,$(GRADE_CHECKS)/faults/design.json,$(GRADE_CHECKS)/faults/written.json); \
	then echo "check-grade-design passed a design.json that differs"; exit 1; \
	else echo "FAIL grade design: found the planted bench run"; fi

# The functional constraints of both grades, as the timer writes them
# $(1) constraints source, $(2) folder of the written files
define grade_constraints
	@mkdir -p $(2)
	$(foreach config,$(GRADE_CONFIGS),$(call logged,$(2)/$(config).log,GRADE=$(GRADE_$(config)) CHECK_DB=$(GRADE_DB) \
	    GRADE_SOURCE=$(1) GRADE_WRITTEN=$(2)/$(config).sdc $(LAYOUT_TCL) checks/grade_sdc.tcl)
	)
endef

compare_grades = python3 checks/compare_grades.py $(foreach config,$(GRADE_CONFIGS),$(1)/$(config).sdc signoff/$(config).limits.toml)

check-grade-sdc:
	$(call grade_constraints,$(FUNC_SDC),$(GRADE_CHECKS)/sdc)
	$(call checked,$(GRADE_CHECKS)/sdc/compare.log,$(call compare_grades,$(GRADE_CHECKS)/sdc))

# Two copies of the source must fail: one with a load that only the
# faster grade sets, and one with a crossing bound left at the slower
# grade's clk_link period
check-grade-sdc-fails:
	@mkdir -p $(GRADE_CHECKS)/faults
	{ cat $(FUNC_SDC); echo 'if {$$::env(GRADE) eq "156.25"} { set_load 0.012 [get_ports dac_i_valid] }'; } \
	    > $(GRADE_CHECKS)/faults/extra_load.sdc
	$(call grade_constraints,$(GRADE_CHECKS)/faults/extra_load.sdc,$(GRADE_CHECKS)/faults/extra_load)
	$(call must_fail,$(GRADE_CHECKS)/faults/extra_load.log,$(call compare_grades,$(GRADE_CHECKS)/faults/extra_load),extra difference: .set_load)
	sed 's/^set link_bound .*/set link_bound 7.2705/' $(FUNC_SDC) > $(GRADE_CHECKS)/faults/literal_bound.sdc
	@if cmp -s $(FUNC_SDC) $(GRADE_CHECKS)/faults/literal_bound.sdc; then echo "the planted bound matched nothing"; exit 1; fi
	$(call grade_constraints,$(GRADE_CHECKS)/faults/literal_bound.sdc,$(GRADE_CHECKS)/faults/literal_bound)
	$(call must_fail,$(GRADE_CHECKS)/faults/literal_bound.log,$(call compare_grades,$(GRADE_CHECKS)/faults/literal_bound),not derived)

# ==================================================================
# Sign-off
# ==================================================================

include checks/checks.mk
include eco/spare_trial.mk
include flow/handoff.mk
include flow/classes.mk

SIGNOFF_DIR ?= build/signoff_full
OWN_CHECKS   = check-utilization check-clock-tree check-clock-slew check-tm2 check-spares scan-shift xprop scan-function \
               equivalence-release equivalence-release22 check-assertions power-events bench-checks bench-checks-fails
GRADE_OWN_CHECKS = check-grade-design check-grade-sdc power-breakdown
POWER_SOURCES    = signoff/power_sources.toml
SIGNOFF_FAILED   = $(SIGNOFF_DIR).$(DESIGN).failed

# The six-tap part leaves out the checks that compare with an eight-tap
# release (the proofs against releases 1.2 and 2.2 and the power-event
# comparison with release 2.0) and those of the second grade
ifeq ($(PART),t6)
OWN_CHECKS      := $(filter-out equivalence-release equivalence-release22 power-events,$(OWN_CHECKS))
GRADE_OWN_CHECKS = power-breakdown
POWER_SOURCES    = signoff/power_sources_t6.toml
endif

# $(1) configuration: the sign-off command on the final layout, then
# the block's own checks at that grade. Each sub-make has a line of
# its own, because make -n runs every line that names it.
define signoff_grade
	signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -D flow=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) \
	    || touch $(SIGNOFF_FAILED)
	CHECK_CONFIG=$(1) $(MAKE) -k $(OWN_CHECKS) || touch $(SIGNOFF_FAILED)

endef

# The part's configurations on its one final layout, then the checks
# across its grades; every part runs, and any failure fails the target
.PHONY: signoff-part

signoff-part: $(FINAL_GDS) $(NETLIST)
	python3 signoff/power_sources.py $(FINAL_DIR)/$(DESIGN).def $(POWER_SOURCES)
	@rm -f $(SIGNOFF_FAILED)
	$(foreach config,$(GRADE_CONFIGS),$(call signoff_grade,$(config)))
	$(MAKE) -k $(GRADE_OWN_CHECKS) || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "sign-off or an own check of $(DESIGN) failed"; exit 1; fi

# Both parts, the eight-tap block first; the derivative runs whatever
# the block gave
signoff:
ifeq ($(PART),)
	@status=0; $(MAKE) signoff-part || status=1; $(MAKE) PART=t6 signoff-part || status=1; exit $$status
else
	$(MAKE) signoff-part
endif

# Sign-off with its figures written to runs/signoff.csv
record:
	$(MAKE) signoff SIGNOFF_ARGS=--record

# ==================================================================
# Power
# ==================================================================

# Each grade's sign-off power by kind, unit and macro access, from the
# runs under SIGNOFF_RUNS, named POWER_TITLE in the tables
SIGNOFF_RUNS ?= $(SIGNOFF_DIR)
POWER_DIR     = build/power
POWER_PREFIX ?= $(POWER_DIR)/
POWER_TITLE  ?=
POWER_FAULTS  = $(POWER_DIR)/fails
POWER_RUN     = $(SIGNOFF_RUNS)/$(DESIGN)
breakdown     = python3 flow/power_breakdown.py

# $(1) configuration
define power_grade
	$(breakdown) $(SIGNOFF_RUNS)/$(1) -o $(POWER_PREFIX)$(1).rst$(if $(POWER_TITLE), --title "$(POWER_TITLE)")

endef

.PHONY: power-breakdown power-breakdown-fails

power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(foreach config,$(GRADE_CONFIGS),$(call power_grade,$(config)))

# A duplicated row, a row of no placed instance, and a macro enable held
# high while its clock stops must each fail
power-breakdown-fails:
	@mkdir -p $(POWER_FAULTS)
	{ cat $(POWER_RUN)/power/instances.tsv; sed -n 2p $(POWER_RUN)/power/instances.tsv; } > $(POWER_FAULTS)/duplicated.tsv
	$(call must_fail,$(POWER_FAULTS)/duplicated.log,$(breakdown) $(POWER_RUN) --instances $(POWER_FAULTS)/duplicated.tsv \
	    -o $(POWER_FAULTS)/duplicated.rst,counted twice)
	{ cat $(POWER_RUN)/power/instances.tsv; printf 'u_chan_i.planted\tsg13g2_nand2_1\t1e-6\t0.0\t0.0\t1e-6\n'; } \
	    > $(POWER_FAULTS)/unplaced.tsv
	$(call must_fail,$(POWER_FAULTS)/unplaced.log,$(breakdown) $(POWER_RUN) --instances $(POWER_FAULTS)/unplaced.tsv \
	    -o $(POWER_FAULTS)/unplaced.rst,cannot be classified)
	sed -e 's/^\(set "::so::activity(u_coef.u_coef_b0.u_macro.A_MEN)"\) .*/\1 {0 1}/' \
	    -e 's/^\(set "::so::activity(u_coef.u_coef_b0.u_macro.A_CLK)"\) .*/\1 {0 0}/' \
	    $(POWER_RUN)/activity/activity.tcl > $(POWER_FAULTS)/held_enable.tcl
	@if cmp -s $(POWER_RUN)/activity/activity.tcl $(POWER_FAULTS)/held_enable.tcl; then \
	    echo "the planted enable matched nothing"; exit 1; fi
	$(call must_fail,$(POWER_FAULTS)/held_enable.log,$(breakdown) $(POWER_RUN) --activity $(POWER_FAULTS)/held_enable.tcl \
	    -o $(POWER_FAULTS)/held_enable.rst,not a count of accesses)
	@echo "power-breakdown-fails: every planted fault was found"

# ==================================================================
# Power-recovery events
# ==================================================================

# Release 2.0 and the RTL on one stimulus around each event, compared
# at the ports, in tests/power_events/
include tools/power_events.mk
include tests/power_events/events.mk

# Landing checks, as continuous integration runs them
ci:
	bash tests/ci.sh

clean:
	rm -rf $(BUILD)

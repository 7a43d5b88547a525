# ------------------------------------------------------------------
# Makefile
# Build of dimity_asrc from RTL to GDS and sign-off
# ------------------------------------------------------------------

include flow/config.mk

BUILD ?= build/flow

# The RTL in the order that design.json gives, else every file
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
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
picture:   doc/layout.png
equivalence: $(EQUIV_DIR)/proved

# ==================================================================
# Stages
# ==================================================================

# A stage runs again when the content of its inputs, the tools or the
# command-line settings change, not their dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(MAKEOVERRIDES)'; } | sha256sum > $@.new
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
    $(addprefix flow/,run_cts.tcl checks.tcl reports.tcl clock_trunk.tcl clock_balance.tcl) FORCE
	$(content_stamp)

$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(call lay_out,flow/run_cts.tcl,$(CTS_DIR))

$(STAMP_DIR)/groute.sum: $(CTS_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_groute.tcl checks.tcl reports.tcl corners.tcl clock_trim.tcl decap.tcl) FORCE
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
    $(addprefix flow/,run_eco.tcl checks.tcl reports.tcl corners.tcl decap.tcl) FORCE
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


# The last netlist of the flow against the RTL
$(STAMP_DIR)/equivalence.sum: $(PLACE_DB) $(RTL_FILES) tools/flow.mk FORCE
	$(content_stamp)

$(EQUIV_DIR)/proved: $(STAMP_DIR)/equivalence.sum
	$(prove_equivalence)
	touch $@

# ==================================================================
# Checks
# ==================================================================

# Sign-off's early checks of the constraints on the placed design
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/$(DESIGN).def -j $(THREADS)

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
# Sign-off
# ==================================================================

include checks/checks.mk
include eco/spare_trial.mk
include eco/lock_lost.mk
include flow/handoff.mk

SIGNOFF_DIR ?= build/signoff_full
OWN_CHECKS   = check-utilization check-clock-tree check-clock-slew check-tm2 check-spares scan-shift xprop scan-function

# The sign-off command on release 1.1's final layout and the block's
# own checks, then the same for release 1.2's change on that layout;
# every part runs, and any failure fails the target. Each sub-make has
# a line of its own, because make -n runs every line that names it.
signoff: $(FINAL_GDS) $(NETLIST)
	python3 signoff/power_sources.py $(FINAL_DIR)/$(DESIGN).def signoff/power_sources.toml
	@rm -f $(SIGNOFF_DIR).failed
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) -D flow=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) \
	    || touch $(SIGNOFF_DIR).failed
	$(MAKE) -k $(OWN_CHECKS) || touch $(SIGNOFF_DIR).failed
	$(MAKE) signoff-eco1 || touch $(SIGNOFF_DIR).failed
	@if [ -e $(SIGNOFF_DIR).failed ]; then echo "sign-off or an own check failed"; exit 1; fi

# Sign-off with its figures written to runs/signoff.csv
record:
	$(MAKE) signoff SIGNOFF_ARGS=--record

# Landing checks, as continuous integration runs them
ci:
	bash tests/ci.sh

clean:
	rm -rf $(BUILD)

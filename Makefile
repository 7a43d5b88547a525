# ------------------------------------------------------------------
# Makefile
# Build of dimity_asrc from RTL through placement
# ------------------------------------------------------------------

include flow/config.mk

BUILD ?= build/flow

# The RTL in the order that design.json gives, else every file
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

SYNTH_DIR     = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
EQUIV_DIR     = $(BUILD)/equivalence
STAMP_DIR     = $(BUILD)/stamps

export NETLIST      = $(SYNTH_DIR)/$(DESIGN).v
export FLOORPLAN_DB = $(FLOORPLAN_DIR)/$(DESIGN).odb
export PLACE_DB     = $(PLACE_DIR)/$(DESIGN).odb

include tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-fails clean FORCE

all: place

synth:     $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)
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
    $(addprefix flow/,run_place.tcl checks.tcl scan_stitch.tcl) FORCE
	$(content_stamp)

$(PLACE_DB): $(STAMP_DIR)/place.sum
	$(call lay_out,flow/run_place.tcl,$(PLACE_DIR))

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

clean:
	rm -rf $(BUILD)

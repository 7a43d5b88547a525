# ------------------------------------------------------------------
# lock_lost.mk
# Release 1.2: lock-loss flag by a metal-only change
# ------------------------------------------------------------------

# Included by the Makefile after the flow's stages and checks.mk,
# which give FINAL_DB, the recipes and the layout checks

ECO1_DIR         ?= build/eco1
ECO1_SIGNOFF_DIR ?= build/signoff_eco1
ECO1_PATCH        = eco/lock_lost.patch
ECO1_SRC          = $(ECO1_DIR)/src
ECO1_STAMPS       = $(ECO1_DIR)/stamps
ECO1_SYNTH_DIR    = $(ECO1_DIR)/synth
ECO1_EDIT_DIR     = $(ECO1_DIR)/edit
ECO1_FINAL_DIR    = $(ECO1_DIR)/final

ECO1_NETLIST     = $(ECO1_SYNTH_DIR)/$(DESIGN).v
ECO1_EDIT_DB     = $(ECO1_EDIT_DIR)/$(DESIGN).odb
ECO1_FINAL_DB    = $(ECO1_FINAL_DIR)/$(DESIGN).odb
ECO1_FINAL_GDS   = $(ECO1_FINAL_DIR)/$(DESIGN).gds
ECO1_DESIGN_JSON = $(ECO1_DIR)/design.json

# The copy holds every source that the patch may touch
ECO1_COPIED      = rtl tb tests model design.json
ECO1_COPY_INPUTS = $(shell find $(filter-out design.json,$(ECO1_COPIED)) -type f 2>/dev/null | sort) design.json
ECO1_RTL_FILES   = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-source eco1-synth eco1 signoff-eco1 record-eco1

eco1-source: $(ECO1_DESIGN_JSON)
eco1-synth:  $(ECO1_NETLIST)
eco1:        $(ECO1_FINAL_GDS)

# A stage runs again when the content of the listed files changes
# $(1) files
define eco1_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS) $(MAKEOVERRIDES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==================================================================
# Patched copy
# ==================================================================

$(ECO1_STAMPS)/source.sum: $(ECO1_PATCH) eco/copy_design.py FORCE
	$(call eco1_stamp,$(ECO1_PATCH) eco/copy_design.py $(ECO1_COPY_INPUTS))

$(ECO1_DESIGN_JSON): $(ECO1_STAMPS)/source.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 eco/copy_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# ==================================================================
# Synthesis of the patched copy
# ==================================================================

# The frozen synthesis script on the patched RTL gives the reference
# netlist of the change's equivalence check
$(ECO1_STAMPS)/synth.sum: $(ECO1_DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl tools/flow.mk flow/config.mk FORCE
	$(call eco1_stamp,$(ECO1_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk flow/config.mk)

$(ECO1_NETLIST): private SYNTH_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_NETLIST): private RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.sum
	$(synthesize)

# ==================================================================
# Layout
# ==================================================================

# The change and its route, on release 1.1's final database
$(ECO1_STAMPS)/edit.sum: $(FINAL_DB) $(FUNC_SDC) eco/lock_lost.tcl tools/flow.mk flow/config.mk \
    $(addprefix flow/,checks.tcl corners.tcl) FORCE
	$(call eco1_stamp,$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef $(FUNC_SDC) eco/lock_lost.tcl tools/flow.mk \
	    flow/config.mk $(addprefix flow/,checks.tcl corners.tcl))

$(ECO1_EDIT_DB): export ECO_BASE_DB   = $(FINAL_DB)
$(ECO1_EDIT_DB): export ECO_BASE_SPEF = $(FINAL_DIR)/$(DESIGN).spef
$(ECO1_EDIT_DB): $(ECO1_STAMPS)/edit.sum
	rm -rf $(ECO1_EDIT_DIR)
	$(call lay_out,eco/lock_lost.tcl,$(ECO1_EDIT_DIR))

# Final database, DEF, netlist and parasitics, by the flow's own
# final stage
$(ECO1_STAMPS)/final.sum: $(ECO1_EDIT_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_final.tcl checks.tcl reports.tcl corners.tcl) FORCE
	$(content_stamp)

$(ECO1_FINAL_DB): private ROUTED_DB = $(ECO1_EDIT_DB)
$(ECO1_FINAL_DB): $(ECO1_STAMPS)/final.sum
	rm -rf $(ECO1_FINAL_DIR)
	$(call lay_out,flow/run_final.tcl,$(ECO1_FINAL_DIR))

$(ECO1_STAMPS)/gds.sum: $(ECO1_FINAL_DB) flow/merge_gds.py tools/flow.mk flow/config.mk FORCE
	$(content_stamp)

$(ECO1_FINAL_GDS): $(ECO1_STAMPS)/gds.sum
	$(call merge_gds,$(ECO1_FINAL_DIR)/$(DESIGN).def,$@)

# Layout picture of the README, with the spares that the change uses
doc/layout.png: $(ECO1_FINAL_GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(ECO1_FINAL_GDS) $(ECO1_FINAL_DIR)/$(DESIGN).def \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $@ $(ECO1_EDIT_DIR)/used_spares.txt

# ==================================================================
# Sign-off
# ==================================================================

# The layout checks read the change's DEF, parasitics and netlist,
# and the scan function run takes the patched bench. Utilization is
# read on release 1.1's placement, which the frozen base layers keep.
ECO1_CHECKS = CHECKS_DIR=$(ECO1_DIR)/checks FINAL_DEF=$(ECO1_FINAL_DIR)/$(DESIGN).def \
              FINAL_SPEF=$(ECO1_FINAL_DIR)/$(DESIGN).spef CHECK_GDS=$(ECO1_FINAL_GDS) \
              FINAL_NETLIST=$(ECO1_FINAL_DIR)/$(DESIGN).v XPROP_NETLIST=$(ECO1_FINAL_DIR)/$(DESIGN).v \
              SCANFUNC_SOURCE=$(ECO1_SRC)/tests/scan_function

# The change's own configuration, then every own check on its layout;
# every part runs, and any failure fails the target
signoff-eco1: $(ECO1_FINAL_GDS) $(ECO1_NETLIST) $(ECO1_DESIGN_JSON)
	@rm -f $(ECO1_SIGNOFF_DIR).failed
	signoff run signoff/$(DESIGN)_eco1.toml --out $(ECO1_SIGNOFF_DIR) \
	    -D base=$(BUILD) -D eco=$(ECO1_DIR) -j $(THREADS) $(SIGNOFF_ARGS) || touch $(ECO1_SIGNOFF_DIR).failed
	$(MAKE) -k $(OWN_CHECKS) $(ECO1_CHECKS) SPARES_USED="$$(cat $(ECO1_EDIT_DIR)/used_spares.txt)" \
	    || touch $(ECO1_SIGNOFF_DIR).failed
	@if [ -e $(ECO1_SIGNOFF_DIR).failed ]; then echo "the change's sign-off or an own check failed"; exit 1; fi

# The change's figures written to runs/signoff.csv
record-eco1:
	$(MAKE) signoff-eco1 SIGNOFF_ARGS=--record

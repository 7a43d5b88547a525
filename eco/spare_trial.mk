# ------------------------------------------------------------------
# spare_trial.mk
# Metal-only spare trial on the final layout
# ------------------------------------------------------------------

# Included by the Makefile after the flow's stages and checks.mk,
# which give FINAL_DB, the recipes and the layout checks

SPARE_TRIAL_DIR   ?= build/spare_trial
SPARE_SIGNOFF_DIR ?= build/signoff_spare_trial
SPARE_EDIT_DIR     = $(SPARE_TRIAL_DIR)/edit
SPARE_FINAL_DIR    = $(SPARE_TRIAL_DIR)/final
SPARE_EDIT_DB      = $(SPARE_EDIT_DIR)/$(DESIGN).odb
SPARE_FINAL_DB     = $(SPARE_FINAL_DIR)/$(DESIGN).odb
SPARE_FINAL_GDS    = $(SPARE_FINAL_DIR)/$(DESIGN).gds

.PHONY: spare-trial signoff-spare-trial

spare-trial: $(SPARE_FINAL_GDS)

# ==================================================================
# Layout
# ==================================================================

# The edit and its route, on the flow's final database
$(SPARE_EDIT_DB): export SPARE_BASE_DB   = $(FINAL_DB)
$(SPARE_EDIT_DB): export SPARE_BASE_SPEF = $(FINAL_DIR)/$(DESIGN).spef
$(SPARE_EDIT_DB): $(FINAL_DB) $(FUNC_SDC) eco/spare_trial.tcl tools/flow.mk flow/config.mk \
    $(addprefix flow/,checks.tcl corners.tcl)
	rm -rf $(SPARE_EDIT_DIR)
	$(call lay_out,eco/spare_trial.tcl,$(SPARE_EDIT_DIR))

# Final database, DEF, netlist and parasitics, by the flow's own
# final stage
$(SPARE_FINAL_DB): private ROUTED_DB = $(SPARE_EDIT_DB)
$(SPARE_FINAL_DB): $(SPARE_EDIT_DB) $(FUNC_SDC) tools/flow.mk flow/config.mk \
    $(addprefix flow/,run_final.tcl checks.tcl reports.tcl corners.tcl)
	rm -rf $(SPARE_FINAL_DIR)
	$(call lay_out,flow/run_final.tcl,$(SPARE_FINAL_DIR))

$(SPARE_FINAL_GDS): $(SPARE_FINAL_DB) flow/merge_gds.py
	$(call merge_gds,$(SPARE_FINAL_DIR)/$(DESIGN).def,$@)

# ==================================================================
# Sign-off
# ==================================================================

# The trial's configuration at each grade, then the block's layout
# checks on the trial's DEF and that run's parasitics; every part
# runs, and any failure fails the target. Each sub-make has a line of
# its own, because make -n runs every line that names it.
# $(1) the grade's configuration
define signoff_spare_grade
	signoff run signoff/$(1)_spare_trial.toml --out $(SPARE_SIGNOFF_DIR)/$(1) \
	    -D base=$(BUILD) -D trial=$(SPARE_TRIAL_DIR) -j $(THREADS) $(SIGNOFF_ARGS) || touch $(SPARE_SIGNOFF_DIR).failed
	CHECK_CONFIG=$(1) $(MAKE) -k check-clock-tree check-clock-slew check-spares CHECKS_DIR=$(SPARE_TRIAL_DIR)/checks/$(1) \
	    FINAL_DEF=$(SPARE_FINAL_DIR)/$(DESIGN).def SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) \
	    SPARES_USED="$$(cat $(SPARE_EDIT_DIR)/used_spares.txt)" || touch $(SPARE_SIGNOFF_DIR).failed

endef

signoff-spare-trial: $(SPARE_FINAL_GDS)
	@rm -f $(SPARE_SIGNOFF_DIR).failed
	$(foreach config,$(GRADE_CONFIGS),$(call signoff_spare_grade,$(config)))
	@if [ -e $(SPARE_SIGNOFF_DIR).failed ]; then echo "the trial's sign-off or a layout check failed"; exit 1; fi

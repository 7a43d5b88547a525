# ------------------------------------------------------------------
# trial.mk
# Flow trial at the faster grade's 6.4 ns
# ------------------------------------------------------------------

# Included by the Makefile after the flow's stages, whose recipes and
# settings the trial runs unchanged

TRIAL_DIR         = build/trial_6p4
TRIAL_BASE_SDC    = constraints/$(DESIGN)_func.sdc
TRIAL_SDC         = $(TRIAL_DIR)/$(DESIGN)_func.sdc
TRIAL_BB_PERIOD   = 6.4
# 156.25 MHz plus 300 ppm
TRIAL_LINK_PERIOD = 6.3981
# The flow's own build at 137.5 MHz, copied once for comparison
TRIAL_REFERENCE   = build/flow
TRIAL_PATHS       = $(TRIAL_DIR)/paths

.PHONY: trial-6p4 trial-6p4-paths trial-6p4-final

# ==================================================================
# Constraints and stages
# ==================================================================

# Only the two create_clock periods change. Every bound, budget and
# uncertainty stays as the block's SDC gives it, set_max_delay too.
trial-6p4:
	mkdir -p $(TRIAL_DIR)
	sed -e 's/^\(create_clock -name clk_bb  *-period \)7\.2727 /\1$(TRIAL_BB_PERIOD) /' \
	    -e 's/^\(create_clock -name clk_link  *-period \)7\.2705 /\1$(TRIAL_LINK_PERIOD) /' \
	    $(TRIAL_BASE_SDC) > $(TRIAL_SDC).new
	@grep -q '^create_clock -name clk_bb  *-period $(TRIAL_BB_PERIOD) ' $(TRIAL_SDC).new \
	    || { echo "clk_bb's period was not replaced in $(TRIAL_SDC)"; exit 1; }
	@grep -q '^create_clock -name clk_link  *-period $(TRIAL_LINK_PERIOD) ' $(TRIAL_SDC).new \
	    || { echo "clk_link's period was not replaced in $(TRIAL_SDC)"; exit 1; }
	@test "$$(diff $(TRIAL_BASE_SDC) $(TRIAL_SDC).new | grep -c '^>')" = 2 \
	    || { echo "$(TRIAL_SDC) differs from $(TRIAL_BASE_SDC) in more than the two periods"; exit 1; }
	@if cmp -s $(TRIAL_SDC).new $(TRIAL_SDC); then rm $(TRIAL_SDC).new; else mv $(TRIAL_SDC).new $(TRIAL_SDC); fi
	$(MAKE) groute BUILD=$(TRIAL_DIR) FUNC_SDC=$(TRIAL_SDC)
	$(MAKE) trial-6p4-paths

# ==================================================================
# Path classes
# ==================================================================

# The reference is copied once, since its own build is redone often;
# remove the copy to take a newer one
$(TRIAL_DIR)/reference/%/$(DESIGN).odb:
	mkdir -p $(@D)
	cp -p $(TRIAL_REFERENCE)/$*/$(DESIGN).odb $(TRIAL_REFERENCE)/$*/summary.txt \
	    $(wildcard $(TRIAL_REFERENCE)/$*/$(DESIGN).spef) $(@D)/
	sha256sum $@ > $@.sha256

$(TRIAL_DIR)/reference/final/$(DESIGN).spef: $(TRIAL_DIR)/reference/final/$(DESIGN).odb

# $(1) report folder, $(2) database, $(3) constraints, $(4) estimated
# parasitics, or $(5) an extracted SPEF
define path_report
$(1)/path_classes.txt: export CLASS_DB = $(2)
$(1)/path_classes.txt: export FUNC_SDC = $(3)
$(1)/path_classes.txt: export CLASS_PARASITICS = $(4)
$(if $(5),$(1)/path_classes.txt: export CLASS_SPEF = $(5))
$(1)/path_classes.txt: $(2) $(3) $(5) $(addprefix flow/,path_classes.tcl checks.tcl reports.tcl corners.tcl)
	$$(call lay_out,flow/path_classes.tcl,$(1))
endef

$(eval $(call path_report,$(TRIAL_PATHS)/cts,$(TRIAL_DIR)/cts/$(DESIGN).odb,$(TRIAL_SDC),placement))
$(eval $(call path_report,$(TRIAL_PATHS)/groute,$(TRIAL_DIR)/groute/$(DESIGN).odb,$(TRIAL_SDC),global_routing))
$(eval $(call path_report,$(TRIAL_PATHS)/reference_cts,$(TRIAL_DIR)/reference/cts/$(DESIGN).odb,$(TRIAL_BASE_SDC),placement))
$(eval $(call path_report,$(TRIAL_PATHS)/reference_groute,$(TRIAL_DIR)/reference/groute/$(DESIGN).odb,$(TRIAL_BASE_SDC),global_routing))

$(eval $(call path_report,$(TRIAL_PATHS)/final,$(TRIAL_DIR)/final/$(DESIGN).odb,$(TRIAL_SDC),,$(TRIAL_DIR)/final/$(DESIGN).spef))
$(eval $(call path_report,$(TRIAL_PATHS)/reference_final,$(TRIAL_DIR)/reference/final/$(DESIGN).odb,$(TRIAL_BASE_SDC),,$(TRIAL_DIR)/reference/final/$(DESIGN).spef))

# $(1) report folders
define show_classes
	@for stage in $(1); do \
	    echo "== $$stage"; sed -n '/^class .*hold_slow$$/,/^$$/p' $(TRIAL_PATHS)/$$stage/path_classes.txt; done
endef

trial-6p4-paths: $(addsuffix /path_classes.txt,$(addprefix $(TRIAL_PATHS)/,cts groute reference_cts reference_groute))
	$(call show_classes,cts groute reference_cts reference_groute)

# Beyond the trial's stages: the same flow to its final views, with
# the classes on the flow's own extraction
trial-6p4-final: trial-6p4
	$(MAKE) final BUILD=$(TRIAL_DIR) FUNC_SDC=$(TRIAL_SDC)
	$(MAKE) $(TRIAL_PATHS)/final/path_classes.txt $(TRIAL_PATHS)/reference_final/path_classes.txt
	$(call show_classes,final reference_final)

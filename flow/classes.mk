# ------------------------------------------------------------------
# classes.mk
# Worst paths by class at both speed grades
# ------------------------------------------------------------------

# Included by the Makefile after the flow's stages, with the final
# database and the sign-off folders

CLASSES_DIR ?= build/path_classes

.PHONY: path-classes

# The final DEF, whose net names sign-off's extraction keeps, with that
# extraction of each corner, under each grade's functional constraints
# $(1) grade
define classes_rule
$(CLASSES_DIR)/$(1)/path_classes.txt: private export CLASS_DB = $(FINAL_DIR)/$(DESIGN).def
$(CLASSES_DIR)/$(1)/path_classes.txt: private export GRADE = $(GRADE_$(1))
$(CLASSES_DIR)/$(1)/path_classes.txt: private export CLASS_SPEF_SLOW = $$(SIGNOFF_DIR)/$(1)/parasitics/slow_1p08V_125C.spef
$(CLASSES_DIR)/$(1)/path_classes.txt: private export CLASS_SPEF_FAST = $$(SIGNOFF_DIR)/$(1)/parasitics/fast_1p32V_m40C.spef
$(CLASSES_DIR)/$(1)/path_classes.txt: $(FINAL_DB) $(FUNC_SDC) $(addprefix flow/,path_classes.tcl checks.tcl reports.tcl corners.tcl)
	$$(call lay_out,flow/path_classes.tcl,$(CLASSES_DIR)/$(1))
endef
$(foreach grade,$(GRADE_CONFIGS),$(eval $(call classes_rule,$(grade))))

path-classes: $(foreach grade,$(GRADE_CONFIGS),$(CLASSES_DIR)/$(grade)/path_classes.txt)
	@for grade in $(GRADE_CONFIGS); do \
	    echo "== $$grade"; sed -n '/^class .*hold_slow$$/,/^$$/p' $(CLASSES_DIR)/$$grade/path_classes.txt; done

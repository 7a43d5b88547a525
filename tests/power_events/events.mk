# ------------------------------------------------------------------
# events.mk
# Release 2.0 against the RTL around power-recovery events
# ------------------------------------------------------------------

# Included by the Makefile after checks/checks.mk, which gives the
# kit's models and the clk_bb period of the design description, and
# tools/power_events.mk, which gives the simulator's command

EVENTS_DIR        = build/power_events
EVENTS_RELEASE    = 5998054
EVENTS            = laps_i laps_q laps_both swap reset_bb reset_link scan host_read drift
EVENTS_SEED      ?= 1
EVENTS_PERIOD_NS ?= $(DESIGN_PERIOD_NS)
EVENTS_JOBS      ?= 4

EVENTS_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_SOURCES)
EVENTS_BENCH  = tb/asrc_tb_pkg.sv tb/link_source.sv tb/ring_host.sv tb/dac_checker.sv \
                tests/power_events/tb_power_events.sv

.PHONY: power-events power-events-fails events-release20

# $(1) design description, $(2) folder its RTL paths start from, $(3) file list
events_file_list = python3 tests/power_events/file_list.py $(1) $(2) $(3) --define FUNCTIONAL \
    --models $(EVENTS_MODELS) --bench $(EVENTS_BENCH)

# $(1) folders of the copies, $(2) events
events_run = python3 tests/power_events/run_events.py --run '$(EVENTS_RUN)' $(foreach copy,$(1),--copy $(copy)) \
    --seed $(EVENTS_SEED) --period-ns $(EVENTS_PERIOD_NS) --jobs $(EVENTS_JOBS) --timeout 120 $(2)

events_compare = python3 tests/power_events/compare_traces.py

# Release 2.0's RTL and design description, read from the history
events-release20:
	$(if $(value EVENTS_RUN),,$(error EVENTS_RUN is not defined))
	$(if $(EVENTS_PERIOD_NS),,$(error no clk_bb period in $(CHECK_DESIGN)))
	@git cat-file -e $(EVENTS_RELEASE)^{commit} 2>/dev/null || { echo "release 2.0's commit $(EVENTS_RELEASE)" \
	    "is not in this clone's history, as in a shallow clone: run git fetch --unshallow"; exit 1; }
	rm -rf $(EVENTS_DIR)/release20
	mkdir -p $(EVENTS_DIR)/release20
	git archive $(EVENTS_RELEASE) rtl | tar -x -C $(EVENTS_DIR)/release20
	git show $(EVENTS_RELEASE):design.json > $(EVENTS_DIR)/release20/design.json
	$(call events_file_list,$(EVENTS_DIR)/release20/design.json,$(EVENTS_DIR)/release20,$(EVENTS_DIR)/release20/files.f)

# Every event on both RTLs with one seed, then every output compared at
# every edge. Each run must also pass its own checks.
power-events: events-release20
	rm -rf $(EVENTS_DIR)/rtl
	$(call events_file_list,design.json,.,$(EVENTS_DIR)/rtl/files.f)
	$(call events_run,$(EVENTS_DIR)/release20 $(EVENTS_DIR)/rtl,$(EVENTS))
	$(events_compare) $(EVENTS_DIR)/release20 $(EVENTS_DIR)/rtl $(EVENTS)

# Planted copies of release 2.0, each edit of which must match: a read
# address one word ahead must differ from release 2.0 at the ports, a
# channel I that never leaves reset must fail the bench's count of valid
# outputs, and a channel I that ignores its enable must fail the rule
# for a channel that is off
EVENTS_FAULTS = $(EVENTS_DIR)/faults
EVENTS_FAULT_EVENT = laps_i

# $(1) name, $(2) file under rtl/, $(3) sed edit
define events_plant
	rm -rf $(EVENTS_FAULTS)/$(1)
	mkdir -p $(EVENTS_FAULTS)/$(1)
	cp -r $(EVENTS_DIR)/release20/rtl $(EVENTS_DIR)/release20/design.json $(EVENTS_FAULTS)/$(1)/
	$(foreach file,$(2),sed -i "$(3)" $(EVENTS_FAULTS)/$(1)/rtl/$(file)
	@cmp -s $(EVENTS_DIR)/release20/rtl/$(file) $(EVENTS_FAULTS)/$(1)/rtl/$(file) \
	    && { echo "the planted edit of $(1) matched nothing in $(file)"; exit 1; } || true
	)
	$(call events_file_list,$(EVENTS_FAULTS)/$(1)/design.json,$(EVENTS_FAULTS)/$(1),$(EVENTS_FAULTS)/$(1)/files.f)

endef

# $(1) name, $(2) text its run's log must hold
define events_must_fail_alone
	@grep -q "^PASS power events" $(EVENTS_FAULTS)/$(1)/$(EVENTS_FAULT_EVENT).log \
	    && { echo "the bench passed $(1)"; exit 1; } || true
	@grep -m 1 "$(2)" $(EVENTS_FAULTS)/$(1)/$(EVENTS_FAULT_EVENT).log \
	    || { echo "the bench failed $(1) without '$(2)', see $(EVENTS_FAULTS)/$(1)"; exit 1; }

endef

power-events-fails: events-release20
	rm -rf $(EVENTS_FAULTS)
	mkdir -p $(EVENTS_FAULTS)/reference
	cp $(EVENTS_DIR)/release20/files.f $(EVENTS_FAULTS)/reference/
	$(call events_plant,rd_addr,channel.sv,s/+ 8'(WORDS - 1)/+ 8'(WORDS)/)
	$(call events_plant,silent_i,dimity_asrc.sv,s/assign chan_i_on = run & chan_i_en;/assign chan_i_on = 1'b0;/)
	$(call events_plant,stuck_i,dimity_asrc.sv reg_file.sv,s/assign chan_i_on = run & chan_i_en;/assign chan_i_on = run;/)
	$(call events_run,$(addprefix $(EVENTS_FAULTS)/,reference rd_addr silent_i stuck_i),$(EVENTS_FAULT_EVENT))
	$(call must_fail,$(EVENTS_FAULTS)/rd_addr.log,$(events_compare) --traces-only --names "release 2.0" planted \
	    $(EVENTS_FAULTS)/reference $(EVENTS_FAULTS)/rd_addr $(EVENTS_FAULT_EVENT),first difference at)
	$(call events_must_fail_alone,silent_i,no valid I output)
	$(call events_must_fail_alone,stuck_i,while channel I is off)
	@echo "power-events-fails: the comparison and both rules of the bench found their planted faults"

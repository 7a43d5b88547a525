# ------------------------------------------------------------------
# release_equivalence.mk
# Register-by-register proofs between copies of the RTL
# ------------------------------------------------------------------

# Frozen synthesis of a copy of the RTL, with its words.v
# $(1) folder, $(2) RTL files
define synthesize_words
	rm -rf $(1)
	mkdir -p $(1)
	$(call logged,$(1)/synth.log,gatesyn tools/synth_words.tcl $(1) $(FUNC_SDC) $(2))
endef

# The RTL's words and the netlist of another synthesis with the points
# of a cut list cut alike, in one folder with that netlist's stages
# $(1) folder, $(2) synthesis of the RTL, $(3) synthesis of the netlist, $(4) cut list
define cut_points
	rm -rf $(1)
	mkdir -p $(1)
	python3 checks/cut_registers.py $(4) $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	    --new $(2)/words.v $(1)/words.v --old $(3)/$(DESIGN).v $(1)/$(DESIGN).v
	cp -r $(3)/stages $(1)/stages
endef

# One RTL in words against the netlist of another synthesis, whose
# stages guide the search. Registers pair by name, so the data, clock
# and clear of every register, every output and the memories' pins
# are compared. The inputs go one folder below the real one, as for
# prove_equivalence.
# $(1) proof folder, $(2) synthesis of the RTL, $(3) synthesis of the netlist
define write_paired_job
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2)/words.v $(1)/in/words.v
	cp $(3)/$(DESIGN).v $(1)/in/netlist.v
	cp -r $(3)/stages $(1)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/words.v']" \
	    "  - ['in/netlist.v']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]" \
	    "registers: paired" \
	    "golden_x: free" \
	    "coarse_cells: words" \
	    "clock: ['clk_bb', 'clk_link', 'clk_ring']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
endef

# Only exit code 0 counts as proved
# $(1) proof folder, $(2) synthesis of the RTL, $(3) synthesis of the netlist
define prove_paired
	$(call write_paired_job,$(1),$(2),$(3))
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -40 run.log; echo "equivalence not proved, see $(1)/run.log"; exit 1; }
	@grep -h "Verdict" $(1)/run.log
endef

# Only exit code 1 with the difference at the given register passes.
# A proof, no answer or a refused input fails.
# $(1) proof folder, $(2) synthesis of the RTL, $(3) synthesis of the netlist, $(4) register
define refute_paired
	$(call write_paired_job,$(1),$(2),$(3))
	@status=0; (cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h "Verdict" $(1)/run.log; \
	if [ $$status -ne 1 ]; then \
	    tail -40 $(1)/run.log; echo "no difference found (exit code $$status), see $(1)/run.log"; exit 1; fi; \
	grep -hF "Found difference for PO: $(4)" $(1)/run.log \
	    || { echo "the difference is not at $(4), see $(1)/run.log"; exit 1; }
endef

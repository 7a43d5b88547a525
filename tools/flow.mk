# ------------------------------------------------------------------
# flow.mk
# Synthesis, layout and equivalence recipes for the Makefile
# ------------------------------------------------------------------

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

space := $(subst ,, )
comma := ,

# Runs a step quietly, keeping its log and showing the tail on failure
# $(1) log file, $(2) command
define logged
	$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

# ==================================================================
# Synthesis
# ==================================================================

define synthesize
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call logged,$(SYNTH_DIR)/synth.log,gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES))
endef

# ==================================================================
# Layout
# ==================================================================

# $(1) stage script, $(2) stage folder
define lay_out
	mkdir -p $(2)
	$(call logged,$(2)/stage.log,STAGE_DIR=$(2) laypnr -threads $(THREADS) -exit -no_splash $(1))
endef

# $(1) design database
check_layout = CHECK_DB=$(1) laypnr -threads $(THREADS) -exit -no_splash tests/check_floorplan.tcl

# ==================================================================
# GDS and picture
# ==================================================================

PYTHON_EXE ?= python3

# KLayout merges the DEF with the kit's layouts
# $(1) DEF, $(2) GDS
define merge_gds
	$(call logged,$(2).log,$(PYTHON_EXE) flow/merge_gds.py $(1) $(2))
endef

# ==================================================================
# Simulation
# ==================================================================

# Four-state run of a file list
# $(1) file list, $(2) top, $(3) plusargs
simulate_four_state = poppy sim -f $(1) --top $(2) --seed 1 $(3)

# Four-state run of a routed netlist on four threads, which repeats
# exactly for the same inputs
# $(1) file list, $(2) top, $(3) plusargs
simulate_netlist = poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 $(3)

# Two-state bench in Verilator's manner, as sign-off runs it, on one seed.
# Without plusargs it builds $(3)/bench on four threads, and with them it
# runs that build once.
# $(1) file list, $(2) top, $(3) build folder, $(4) plusargs
simulate_bench = $(if $(4),$(3)/bench +verilator+seed+1 $(4),poppy verilate --binary --timing \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module $(2) -Mdir $(3) -o bench -j 4 -f $(1))

# ==================================================================
# Equivalence
# ==================================================================

# The checker wants its inputs one folder below the one it runs in,
# with no symbolic link on the way. Scan outputs are left out of both
# sides and scan_en is held at 0, so the scan flops act as plain ones.
define prove_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call logged,$(EQUIV_DIR)/reference.log,gatesyn ref --top $(DESIGN) --threads $(THREADS) --lib $(SLOW_LIB) \
	    $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v -I rtl $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES))
	cp $(PLACE_DIR)/$(DESIGN)_equiv.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_bb', 'clk_link', 'clk_ring']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -40 run.log; echo "equivalence not proved, see $(EQUIV_DIR)/run.log"; exit 1; }
endef

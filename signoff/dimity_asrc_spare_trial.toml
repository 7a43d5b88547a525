# ------------------------------------------------------------------
# dimity_asrc_spare_trial.toml
# Sign-off configuration of the metal-only spare trial
# ------------------------------------------------------------------

# The grade's configuration sets its own files and can't be included,
# so the trial takes the shared settings and names its own files
include = ["signoff/dimity_asrc.limits.toml", "signoff/power_sources.toml", "signoff/dimity_asrc_common.toml",
           "signoff/dimity_asrc_coef.toml"]
design  = "design.json"
patience = 3

# The base is a final layout of the flow, and the trial is the edit
# made on it. Other folders are given with -D base=FOLDER and
# -D trial=FOLDER.
[vars]
base  = "build/flow"
trial = "build/spare_trial"
grade = "137.5"

# The edit adds no cell and changes no function, so the base's
# synthesized netlist stays the reference
[files]
synth = "$base/synth/dimity_asrc.v"
def   = "$trial/final/dimity_asrc.def"
gds   = "$trial/final/dimity_asrc.gds"

# ==================================================================
# Frozen layout
# ==================================================================

[frozen]
start  = "$base/final/dimity_asrc.def"
keep   = ["base_layers", "pins", "outline", "ports", "pin_order", "clock_tree"]
reason = """A metal-only change must leave every cell, fill and decap cell where the base has it, so that only the metal and via masks are made again. The chip places the block by its outline, pin shapes and ports, and the DAC pins keep the order written for the core below. The spare flops were in their clock trees from the start, and the edit moves only the D of one spare flop and the pins of one inverter pair, so the clock tree is held too."""

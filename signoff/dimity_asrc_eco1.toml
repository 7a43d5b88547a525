# ------------------------------------------------------------------
# dimity_asrc_eco1.toml
# Sign-off configuration of release 1.2's lock-loss change
# ------------------------------------------------------------------

# The block's configuration sets its own files and can't be included,
# so its sections from the modes on come from the common file
include = ["signoff/dimity_asrc.limits.toml", "signoff/power_sources.toml", "signoff/dimity_asrc_common.toml"]
design  = "$eco/design.json"
patience = 3

# The base is release 1.1's final layout as the flow rebuilds it, and
# eco the change's build folder, with the patched copy in src/
[vars]
base = "build/flow"
eco  = "build/eco1"

# The patched RTL, resynthesised with the frozen script, is the
# reference of the change
[files]
synth = "$eco/synth/dimity_asrc.v"
def   = "$eco/final/dimity_asrc.def"
gds   = "$eco/final/dimity_asrc.gds"

# ==================================================================
# Frozen layout
# ==================================================================

[frozen]
start  = "$base/final/dimity_asrc.def"
keep   = ["base_layers", "pins", "outline", "ports", "pin_order", "clock_tree"]
reason = """Release 1.2 changes only metal and via masks: every cell, fill and decap cell stays where release 1.1 has it. The chip places the block by its outline, pin shapes and ports, and the DAC pins keep the order written for the core below. The two spare flops that take the new registers were in the clk_bb tree from release 1.1 on, and only their D pins move, so the clock tree is held too."""

# ==================================================================
# Goals of the change
# ==================================================================

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ==================================================================
# Faults of the new logic
# ==================================================================

# Sign-off's mutant draws put no mutant into the change, so each of
# these damages the patched copy's register file, and the bench must
# fail on it
[[fault]]
name  = "status_bit0_stale"
build = "sed -i 's/tracking, locked_reported};/tracking, locked};/' build/eco1/src/rtl/reg_file.sv"
fails = "bench"

[[fault]]
name  = "lock_lost_set_on_rise"
build = "sed -i 's/if (locked_reported_last & ~locked_reported) begin/if (locked_reported_last ^ locked_reported) begin/' build/eco1/src/rtl/reg_file.sv"
fails = "bench"

[[fault]]
name  = "lock_lost_clear_wins"
build = "sed -i 's/if (locked_reported_last & ~locked_reported) begin/if (locked_reported_last \\& ~locked_reported \\& ~(is_read \\& (host_addr == ADDR_STATUS))) begin/' build/eco1/src/rtl/reg_file.sv"
fails = "bench"

[[fault]]
name  = "lock_lost_reset_high"
build = "sed -i 's/lock_lost            <= 1.b0;/lock_lost            <= 1\\x27b1;/' build/eco1/src/rtl/reg_file.sv"
fails = "bench"

# ------------------------------------------------------------------
# dimity_asrc.toml
# Sign-off configuration of the block
# ------------------------------------------------------------------

include = ["signoff/dimity_asrc.limits.toml", "signoff/power_sources.toml", "signoff/dimity_asrc_common.toml"]
design  = "design.json"
patience = 3

# The flow's build folder; another layout is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dimity_asrc.v"
def   = "$flow/final/dimity_asrc.def"
gds   = "$flow/final/dimity_asrc.gds"

# ==================================================================
# Faults of the lock-loss logic
# ==================================================================

# Sign-off's mutant draws put no mutant into the lock-loss bits of
# STATUS, so each of these damages the register file, and the bench
# must fail on it
[[fault]]
name  = "status_bit0_stale"
build = "sed -i 's/tracking, locked_reported};/tracking, locked};/' rtl/reg_file.sv"
fails = "bench"

[[fault]]
name  = "lock_lost_set_on_rise"
build = "sed -i 's/if (locked_reported_last & ~locked_reported) begin/if (locked_reported_last ^ locked_reported) begin/' rtl/reg_file.sv"
fails = "bench"

[[fault]]
name  = "lock_lost_clear_wins"
build = "sed -i 's/if (locked_reported_last & ~locked_reported) begin/if (locked_reported_last \\& ~locked_reported \\& ~(is_read \\& (host_addr == ADDR_STATUS))) begin/' rtl/reg_file.sv"
fails = "bench"

[[fault]]
name  = "lock_lost_reset_high"
build = "sed -i 's/lock_lost            <= 1.b0;/lock_lost            <= 1\\x27b1;/' rtl/reg_file.sv"
fails = "bench"

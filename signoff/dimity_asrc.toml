# ------------------------------------------------------------------
# dimity_asrc.toml
# Sign-off configuration of the block
# ------------------------------------------------------------------

include = ["signoff/dimity_asrc.limits.toml", "signoff/power_sources.toml", "signoff/dimity_asrc_common.toml",
           "signoff/dimity_asrc_coef.toml"]
design  = "design.json"
patience = 3

# The flow's build folder; another layout is judged with -D flow=FOLDER
[vars]
flow  = "build/flow"
grade = "137.5"

[files]
synth = "$flow/synth/dimity_asrc.v"
def   = "$flow/final/dimity_asrc.def"
gds   = "$flow/final/dimity_asrc.gds"

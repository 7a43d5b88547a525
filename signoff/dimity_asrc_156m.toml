# ------------------------------------------------------------------
# dimity_asrc_156m.toml
# Sign-off configuration of the 156.25 MHz grade
# ------------------------------------------------------------------

include = ["signoff/dimity_asrc_156m.limits.toml", "signoff/power_sources.toml", "signoff/dimity_asrc_common.toml",
           "signoff/dimity_asrc_coef.toml"]
design  = "design_156m.json"
patience = 3

# The same layout as the block's; another is judged with -D flow=FOLDER
[vars]
flow  = "build/flow"
grade = "156.25"

[files]
synth = "$flow/synth/dimity_asrc.v"
def   = "$flow/final/dimity_asrc.def"
gds   = "$flow/final/dimity_asrc.gds"

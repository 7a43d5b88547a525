# ------------------------------------------------------------------
# dimity_asrc_t6.toml
# Sign-off configuration of the six-tap derivative
# ------------------------------------------------------------------

include = ["signoff/dimity_asrc_t6.limits.toml", "signoff/power_sources_t6.toml", "signoff/dimity_asrc_common.toml",
           "signoff/dimity_asrc_t6_coef.toml"]
design  = "design_t6.json"
patience = 3

# The derivative's own layout; another is judged with -D flow=FOLDER
[vars]
flow  = "build/flow_t6"
grade = "137.5"

[files]
synth = "$flow/synth/dimity_asrc_t6.v"
def   = "$flow/final/dimity_asrc_t6.def"
gds   = "$flow/final/dimity_asrc_t6.gds"

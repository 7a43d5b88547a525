# ------------------------------------------------------------------
# dimity_asrc.toml
# Sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/dimity_asrc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dimity_asrc.v"
def   = "build/flow/final/dimity_asrc.def"
gds   = "build/flow/final/dimity_asrc.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dimity_asrc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dimity_asrc_shift.sdc"]

# ==================================================================
# Ports
# ==================================================================

# Shift mode: 40% of the 20 ns scan period outside the block
[[timing.port]]
name      = ["link_*", "ring_in_*", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = ["dac_*", "ring_out_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Functional mode: the scan ports are idle, but each port needs a
# budget; they take the link inputs' share
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.9]

# Drivers and loads of every port, both modes
[[timing.port]]
name     = ["*"]
driver   = "sg13g2_buf_4"
load_ff  = 10

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's views: the flow platform's copy of this Liberty limits
# A_DOUT to 6.4e-14 pF, a unit slip for 0.064 pF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the floorplan"

# ==================================================================
# Power
# ==================================================================

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

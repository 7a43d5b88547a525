# ------------------------------------------------------------------
# dimity_asrc_common.toml
# Modes, ports, macros and crossings of every configuration
# ------------------------------------------------------------------

# ==================================================================
# Modes
# ==================================================================

# One functional source for both speed grades, whose periods the
# configuration's grade chooses
[[mode]]
name = "func"
sdc  = ["constraints/dimity_asrc_func.sdc"]
vars = { GRADE = "$grade" }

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

# The coefficient macros follow the part, in each configuration's
# own coefficient file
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

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.coarse_gray", "u_link_rx.marker_toggle", "u_ring.req_toggle", "u_ring.ack_toggle"]
reason = "coarse write pointer in Gray code, one bit changes per step; marker and ring request and acknowledge toggles"

[[crossing]]
scheme = "reset"
from   = ["rst_bb_n"]
to     = ["u_rst_bb.rst_meta", "u_rst_bb.rst_sync"]
modes  = ["func"]
reason = "outside reset pin into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
to     = ["u_rst_link.rst_meta", "u_rst_link.rst_sync"]
modes  = ["func"]
reason = "outside reset pin into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_rst_ring.rst_meta", "u_rst_ring.rst_sync"]
modes  = ["func"]
reason = "outside reset pin into its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_rst_bb.rst_sync", "u_rst_link.rst_sync", "u_rst_ring.rst_sync"]
modes  = ["func"]
reason = "each domain's reset state seen by the others through their own two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
to     = ["u_ring.host_write", "u_ring.host_addr", "u_ring.host_wdata"]
reason = "request held in clk_ring until acknowledged, taken on the synchronized request toggle's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.resp_status", "u_ring.resp_rdata"]
to     = ["u_ring.answer_status", "u_ring.answer_rdata"]
reason = "response held in clk_bb, taken on the synchronized acknowledge toggle's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_link_rx.marker_gray"]
to     = ["u_nco.index", "u_phase_det.distance"]
reason = "marker write position held for 16 clk_link cycles, taken on the synchronized marker toggle's edge"

[[crossing]]
scheme = "static"
from   = ["u_regs.decim"]
reason = "marker decimation is changed only while run is 0 and settles within four clk_link cycles"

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

# ==================================================================
# Faults that the bench's output checks must catch
# ==================================================================

# Sign-off's mutants 25 and 16 as written changes: a stale bank B word
# across a phase step, and the chan_q gate open while Q is off
[[fault]]
name  = "mutant_25_fetch_next"
patch = "tests/faults/mutant_25_fetch_next.patch"
fails = "bench"

[[fault]]
name  = "mutant_16_chan_q_gate"
patch = "tests/faults/mutant_16_chan_q_gate.patch"
fails = "bench"

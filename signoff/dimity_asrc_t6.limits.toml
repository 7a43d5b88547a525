# ------------------------------------------------------------------
# dimity_asrc_t6.limits.toml
# Sign-off limits of the six-tap derivative
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# the planned 27,200 cells, which sign-off reads as the plan and allows
# 1.5 times after synthesis
cells = 27200

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode
[[timing.clock]]
name           = ["clk_bb"]
modes          = ["func"]
period_ns      = 7.2727
uncertainty_ns = [0.05, 0.22]

# 137.5 MHz plus 300 ppm
[[timing.clock]]
name           = ["clk_link"]
modes          = ["func"]
period_ns      = 7.2705
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Clocks, scan shift: one 50 MHz clock on all three clock ports
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.22]

# Ports, functional mode
[[timing.port]]
name     = ["link_lane0_data*", "link_lane1_data*", "link_valid", "link_marker"]
modes    = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 20.0]

# Throughput: one I and one Q sample per clk_bb cycle
[[goal]]
figure = "bench_outputs_per_kcycle"
min    = 1000

# Outline at RTL freeze: 52% utilization of the frozen six-tap netlist,
# 3,066.24 x 627.48 um
[[goal]]
figure = "die_area_um2"
max    = 1924100

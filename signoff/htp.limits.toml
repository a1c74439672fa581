# ------------------------------------------------------------------------------
# htp.limits.toml : HTP sign-off limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Pixel ingress, both directions
[[timing.port]]
name      = ["rgb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Dot egress, both directions
[[timing.port]]
name      = ["dot_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports, and every port in shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ------------------------------------------------------------------------------
# Power grid and layers
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Throughput and latency, from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_line_cycles"
max    = 2080

[[goal]]
figure = "bench_ingress_stall_cycles"
max    = 0

[[goal]]
figure = "bench_latency_cycles"
max    = 15

# ------------------------------------------------------------------------------
# Outline, from 56% starting utilization at RTL freeze
# ------------------------------------------------------------------------------

# 1,823 x 1,216 um (3:2): 668,528 um2 of synthesized cells over the core left
# free by 901,706 um2 of macros
[[goal]]
figure = "die_area_um2"
max    = 2217000

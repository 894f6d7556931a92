# ------------------------------------------------------------------------------
# alsephina_mos.limits.toml    Limits of the block specification
# ------------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells
cells = 64000

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz in function and 25 MHz in scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ring clock, 25 MHz in both modes
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets in function, each interface in both directions
[[timing.port]]
name      = "cur_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "pri_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "cls_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "dsc_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 16.0]

# drivers and loads in every mode
[[timing.port]]
name    = "cur_*"
driver  = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name    = "cls_*"
driver  = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name    = "pri_*"
driver  = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name    = "dsc_*"
driver  = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name    = "ring_in_*"
driver  = "sg13g2_buf_2"

[[timing.port]]
name    = "ring_out_*"
load_ff = 20

[[timing.port]]
name   = "*_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "*_rst_n"
driver = "sg13g2_buf_2"

# sustained workload: FIGURE throughput_pct and FIGURE latency_cycles
[[goal]]
figure = "bench_throughput_pct"
min    = 100

[[goal]]
figure = "bench_latency_cycles"
max    = 18

# outline fixed at RTL freeze: 2388.0 x 1492.5 um, 1.6:1, 56% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 3564090

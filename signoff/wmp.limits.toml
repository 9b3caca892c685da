# ==============================================================================
# wmp.limits.toml  Sign-off limits of the specification
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 76000                               # twice the planned 38,000

[limits]
ir_drop_pct = 2.0                           # per rail

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 11.904                     # 84 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 50.0                       # 20 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0                       # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"                      # corner-turn buffer across the die
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"                      # adjacent moment formatter
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput and gate latency
# ------------------------------------------------------------------------------

# Cycles per sample pair, scaled to eight lanes, from the sustained workload.
[[goal]]
figure = "pair_interval_at_8_lanes"
value  = "bench_pair_interval_cycles * bench_lanes / 8"
max    = 2.0

[[goal]]
figure = "bench_latency_beyond_gate_cycles"
max    = 16

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 1,747.08 x 1,455.20 um: the lag-2 revision at 48% utilization, 1.2:1.
[[goal]]
figure = "die_area_um2"
max    = 2542400

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.19
max    = 1.21

# ------------------------------------------------------------------------------
# price_index_1g_lp.limits.toml
# Sign-off limits of the 1 GHz grade with gated SRAM clocks
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 36000                     # ceiling, twice the corrected size of about 18,000

[limits]
ir_drop_pct = 3                   # static drop on each rail

# ==============================================================================
# Clocks
# ==============================================================================

[[timing.clock]]
name           = "clk"            # 1000 MHz, the speed grade's core clock
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name           = "scan_clk"       # 100 MHz, scan shift only
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.037]

# ==============================================================================
# Ports
# ==============================================================================

[[timing.port]]
name      = "upd_*"               # update stream, west edge: 45% of the period
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "tob_*"               # top-of-book record, east edge: 50% of the period
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name       = "*"                  # every other port and mode
input_pct  = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ==============================================================================
# Layers
# ==============================================================================

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ==============================================================================
# SRAM power for the IR analysis: the 805.66 MHz estimates scaled by 1000/805.66
# ==============================================================================

[power.macro_mw]
fakeram7_128x64  = 3.73
fakeram7_256x32  = 3.73
fakeram_256x64   = 3.73
fakeram_256x128  = 6.21
fakeram7_256x256 = 7.45

# ==============================================================================
# Throughput and latency
# ==============================================================================

[[goal]]
figure = "bench_cycles_per_update"            # FIGURE cycles_per_update
max    = 4.0

[[goal]]
figure = "bench_max_latency_cycles"           # FIGURE latency_cycles
max    = 24

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ==============================================================================
# Outline, that of the 805.66 MHz grade
# ==============================================================================

[[goal]]
figure = "die_area_um2"                       # 270.162 x 180.090 um, 3:2
min    = 48653.0
max    = 48654.0

# ==============================================================================
# Power on the workload, at most 78% of release 1.3's 179.0 mW
# ==============================================================================

[[goal]]
figure = "power_mw"
max    = 140.0

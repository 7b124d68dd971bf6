# ------------------------------------------------------------------------------
# price_index_1g_lp.toml
# Sign-off of release 1.6, the 1 GHz grade with gated SRAM clocks
# ------------------------------------------------------------------------------

include  = ["signoff/price_index_1g_lp.limits.toml", "signoff/power_sources.toml"]
name     = "price_index_1g_lp"
design   = "lowpower/1g_lp/design.json"
patience = 2

# A placed trial is judged by -D layout=build/1g_lp/6_place
[vars]
layout = "build/1g_lp/13_final"

[files]
synth = "build/1g_lp/1_synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ==============================================================================
# Same place on the chip as release 1.1
# ==============================================================================

[frozen]
start  = "build/flow/13_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 drops into the place of release 1.1: ports, pin shapes and order, die and core are kept"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/1g/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros and their simulation models
# ==============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram7_256x32.sv"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the scan bit for half a cycle where a chain passes from one clock gate's flops to another's"

# ==============================================================================
# Hand-off views of release 1.6, committed and rebuilt
# ==============================================================================

[[rebuilt]]
committed = "handoff/1g_lp/price_index.lef"
built     = "build/1g_lp/handoff/price_index.lef"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_ss.lib"
built     = "build/1g_lp/handoff/price_index_ss.lib"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_ff.lib"
built     = "build/1g_lp/handoff/price_index_ff.lib"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_shift_ss.lib"
built     = "build/1g_lp/handoff/price_index_shift_ss.lib"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_shift_ff.lib"
built     = "build/1g_lp/handoff/price_index_shift_ff.lib"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_func.sdc"
built     = "build/1g_lp/handoff/price_index_func.sdc"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_shift.sdc"
built     = "build/1g_lp/handoff/price_index_shift.sdc"

[[rebuilt]]
committed = "handoff/1g_lp/price_index_pins.csv"
built     = "build/1g_lp/handoff/price_index_pins.csv"

# ==============================================================================
# Gated SRAM clock bench
# ==============================================================================

# Each macro clocked at exactly its enabled edges, and enabled only in its phases
[[extra_bench]]
top      = "gating_tb"
files    = ["tests/gating/gating_tb.sv", "tests/gating/gating_check.sv", "build/1g_lp/src/tb/price_index_tb.sv"]
plusargs = ["+test=workload +cases=build/1g_lp/src/tests/cases +record_read_phase=0",
            "+test=hazards +cases=build/1g_lp/src/tests/cases +record_read_phase=0",
            "+test=pools +cases=build/1g_lp/src/tests/cases +record_read_phase=0",
            "+test=reset +cases=build/1g_lp/src/tests/cases +record_read_phase=0",
            "+test=random_start +cases=build/1g_lp/src/tests/cases +record_read_phase=0 +verilator+rand+reset+2 +verilator+seed+11",
            "+test=scan_capture +cases=build/1g_lp/src/tests/cases +record_read_phase=0"]

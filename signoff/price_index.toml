# ------------------------------------------------------------------------------
# price_index.toml
# Sign-off configuration of the price-level index engine
# ------------------------------------------------------------------------------

include = ["signoff/price_index.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 2

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/13_final.def"
gds   = "build/flow/13_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# Hand-off views, committed and rebuilt
# ==============================================================================

[[rebuilt]]
committed = "handoff/price_index.lef"
built     = "build/flow/handoff/price_index.lef"

[[rebuilt]]
committed = "handoff/price_index_ss.lib"
built     = "build/flow/handoff/price_index_ss.lib"

[[rebuilt]]
committed = "handoff/price_index_ff.lib"
built     = "build/flow/handoff/price_index_ff.lib"

[[rebuilt]]
committed = "handoff/price_index_shift_ss.lib"
built     = "build/flow/handoff/price_index_shift_ss.lib"

[[rebuilt]]
committed = "handoff/price_index_shift_ff.lib"
built     = "build/flow/handoff/price_index_shift_ff.lib"

[[rebuilt]]
committed = "handoff/price_index_func.sdc"
built     = "build/flow/handoff/price_index_func.sdc"

[[rebuilt]]
committed = "handoff/price_index_shift.sdc"
built     = "build/flow/handoff/price_index_shift.sdc"

[[rebuilt]]
committed = "handoff/price_index_pins.csv"
built     = "build/flow/handoff/price_index_pins.csv"

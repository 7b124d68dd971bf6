# ------------------------------------------------------------------------------
# price_index_compact.toml
# Sign-off of release 1.4, the narrow derivative
# ------------------------------------------------------------------------------

include  = ["signoff/price_index_compact.limits.toml", "signoff/power_sources_compact.toml"]
name     = "price_index_compact"
design   = "derivative/compact/design.json"
patience = 2

# A placed trial is judged by -D layout=build/compact/6_place
[vars]
layout = "build/compact/13_final"

[files]
synth = "build/compact/1_synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ==============================================================================
# Ports and pin order of release 1.1
# ==============================================================================

[frozen]
start  = "build/flow/13_final.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps the ports of release 1.1 and their edges and order; the outline is the narrower slot's, so pin shapes and the die are new"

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
# Hand-off views of the derivative, committed and rebuilt
# ==============================================================================

[[rebuilt]]
committed = "handoff/compact/price_index.lef"
built     = "build/compact/handoff/price_index.lef"

[[rebuilt]]
committed = "handoff/compact/price_index_ss.lib"
built     = "build/compact/handoff/price_index_ss.lib"

[[rebuilt]]
committed = "handoff/compact/price_index_ff.lib"
built     = "build/compact/handoff/price_index_ff.lib"

[[rebuilt]]
committed = "handoff/compact/price_index_shift_ss.lib"
built     = "build/compact/handoff/price_index_shift_ss.lib"

[[rebuilt]]
committed = "handoff/compact/price_index_shift_ff.lib"
built     = "build/compact/handoff/price_index_shift_ff.lib"

[[rebuilt]]
committed = "handoff/compact/price_index_func.sdc"
built     = "build/compact/handoff/price_index_func.sdc"

[[rebuilt]]
committed = "handoff/compact/price_index_shift.sdc"
built     = "build/compact/handoff/price_index_shift.sdc"

[[rebuilt]]
committed = "handoff/compact/price_index_pins.csv"
built     = "build/compact/handoff/price_index_pins.csv"

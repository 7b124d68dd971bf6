# ------------------------------------------------------------------------------
# price_index_eco1.toml
# Sign-off of release 1.2, the removal-flag ECO
# ------------------------------------------------------------------------------

include  = ["signoff/price_index.limits.toml", "signoff/power_sources.toml"]
name     = "price_index_eco1"
design   = "eco/eco1/design.json"
patience = 2

[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/13_final.def"
gds   = "build/eco1/13_final.gds"

# ==============================================================================
# Metal-only change on the rebuilt release 1.1 layout
# ==============================================================================

[frozen]
start  = "build/flow/13_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 reuses every base layer of release 1.1 and changes metal and vias only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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
# Hand-off views of release 1.2, committed and rebuilt
# ==============================================================================

[[rebuilt]]
committed = "handoff/eco1/price_index.lef"
built     = "build/eco1/handoff/price_index.lef"

[[rebuilt]]
committed = "handoff/eco1/price_index_ss.lib"
built     = "build/eco1/handoff/price_index_ss.lib"

[[rebuilt]]
committed = "handoff/eco1/price_index_ff.lib"
built     = "build/eco1/handoff/price_index_ff.lib"

[[rebuilt]]
committed = "handoff/eco1/price_index_shift_ss.lib"
built     = "build/eco1/handoff/price_index_shift_ss.lib"

[[rebuilt]]
committed = "handoff/eco1/price_index_shift_ff.lib"
built     = "build/eco1/handoff/price_index_shift_ff.lib"

[[rebuilt]]
committed = "handoff/eco1/price_index_func.sdc"
built     = "build/eco1/handoff/price_index_func.sdc"

[[rebuilt]]
committed = "handoff/eco1/price_index_shift.sdc"
built     = "build/eco1/handoff/price_index_shift.sdc"

[[rebuilt]]
committed = "handoff/eco1/price_index_pins.csv"
built     = "build/eco1/handoff/price_index_pins.csv"

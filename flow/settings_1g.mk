# ------------------------------------------------------------------------------
# settings_1g.mk
# Flow settings of the 1 GHz speed grade, over flow/settings.mk
# ------------------------------------------------------------------------------
# Read after flow/settings.mk when make runs with GRADE_SETTINGS set to this
# file. Only the values that the grade changes stand here, so the builds of
# releases 1.1 and 1.2 read exactly what they read without it.

# ==============================================================================
# Design
# ==============================================================================

GRADE_DIR            = build/1g
export FLOW_DIR      = $(GRADE_DIR)
export RTL_FILES     = $(sort $(wildcard $(GRADE_DIR)/src/rtl/*.sv))
export FUNC_SDC      = constraints/1g/func.sdc
SIGNOFF_CONFIG      := signoff/price_index_1g.toml
SIGNOFF_DIR         := $(GRADE_DIR)/signoff

# ==============================================================================
# Kit
# ==============================================================================

# Logic and flip-flops are synthesized in LVT alone, and the clock tree is LVT
# as in release 1.1. LVT hold paths are short: with LVT alone and no delay
# cells, hold repair inserted 2,708 buffers at the clock tree stage and about
# 900 more at global route, and the channels beside the SRAM pin edges then
# overflowed at global route. The layout stages may therefore also take RVT
# and the kit's HB delay cells, whose pattern *xp* is written out by first
# letter to spare them. SLVT stays barred; it is the last lever where a path
# still misses.
VT_TAGS              = L R
LAYOUT_DONT_USE      = *x1p*_ASAP7_75t_* A*xp*_ASAP7_75t_* F*xp*_ASAP7_75t_* HAxp5_ASAP7_75t_* I*xp*_ASAP7_75t_* \
                       M*xp*_ASAP7_75t_* N*xp*_ASAP7_75t_* O*xp*_ASAP7_75t_* X*xp*_ASAP7_75t_* \
                       DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL
export DONT_USE      = $(LAYOUT_DONT_USE)
SYNTH_DONT_USE       = $(LAYOUT_DONT_USE) HB* *_ASAP7_75t_R
GRADE_SYNTH_SETTINGS = SYNTH_DONT_USE
$(FLOW_DIR)/1_synth.v: DONT_USE = $(SYNTH_DONT_USE)

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline is that of release 1.1, so the starting utilization is a result
# that the floorplan check reports, not a target
export FP_UTILIZATION =

# ==============================================================================
# Scan chains and spare cells
# ==============================================================================

export SPARE_VT          = L
export SCAN_LOCKUP_CELL  = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER  = BUFx4_ASAP7_75t_L
# At 1 GHz sign-off holds slews to 0.32 ns at SS. With BUFx4 the scan_en
# tree's second level reached 0.338 ns at the inputs of 29 first-level buffers.
export SCAN_EN_BUFFER    = BUFx8_ASAP7_75t_L
# Placement repair at 1 GHz splits D from SI on some flops, so stitching can
# leave the old SI net's driver idle
export STITCH_TIDY       = flow/idle_cells.tcl

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_COMMITTED    = handoff/1g
# The models are timed as sign-off times the block: a gate's inputs on one
# net switch one by one. With the router's default (together) the models
# asked 19.7 ps more hold at upd_valid and 10.7 ps more setup at scan_en in
# shift than the block's flat timing, and the model check failed there.
HANDOFF_MODEL_TIMING = $(ROUTER_ONE_BY_ONE)

# ==============================================================================
# Power grid
# ==============================================================================

# The drop estimate counts each SRAM as sign-off does: the specification's
# power at 1 GHz plus the macro's own Liberty power on the workload, about
# 2.9 mW more. With the requirements' figures alone it read about 60% of
# sign-off. The aim is 20 mV a rail, under the limit of 21 mV.
export PG_MACRO_POWER    = fakeram7_128x64:0.00658 fakeram7_256x32:0.00658 fakeram_256x64:0.00660 \
                           fakeram_256x128:0.00916 fakeram7_256x256:0.01048
export PG_DROP_LIMIT     = 0.0285
# With the grid of release 1.1 the estimate read VDD 22.2 mV and VSS 20.6 mV
# (sign-off 22.6 and 20.2), worst at the north ends of the record columns.
# Denser M6 (4.32 um) read 19.1 and 19.3 mV but took the horizontal tracks
# at MP1's pin edge, and the global route overflowed there. M5, which runs
# across the SRAMs' M4 supply pins, is the lever that leaves M6 and the
# supply pins on M7 as they are: straps of 0.216 um, twice as dense over the
# macros, read 18.7 and 18.4 mV.
export PG_M5_WIDTH       = 0.216
export PG_M5_MACRO_PITCH = 1.35

# ==============================================================================
# Routing layers
# ==============================================================================

# After repair at global route the channels beside the mid columns' pin edges
# keep two or three gcell edges one track over the 25% reserve, with free
# tracks left; neither the incremental route nor a full one removed them. Up
# to four such edges are accepted, and the detailed route must still end
# with no violation.
export GROUTE_OVERFLOW_ALLOWED = 4

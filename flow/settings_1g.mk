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
# as in release 1.1. LVT hold paths are short: with LVT alone, hold repair
# inserted 2,708 buffers at the clock tree stage. The layout stages may
# therefore also take RVT, which brought that to 1,957. The kit's HB delay
# cells stay barred, since the scan chain trace of the flow follows buffers
# and inverters only. SLVT stays barred; it is the last lever where a path
# still misses.
VT_TAGS              = L R
LAYOUT_DONT_USE      = *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* \
                       *_ASAP7_75t_SL
export DONT_USE      = $(LAYOUT_DONT_USE)
SYNTH_DONT_USE       = $(LAYOUT_DONT_USE) *_ASAP7_75t_R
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
export SCAN_EN_BUFFER    = BUFx4_ASAP7_75t_L
# Placement repair at 1 GHz splits D from SI on some flops, so stitching can
# leave the old SI net's driver idle
export STITCH_TIDY       = flow/idle_cells.tcl

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_COMMITTED    = handoff/1g

# ==============================================================================
# Timing repair
# ==============================================================================

# With a setup margin above 0 the router's setup repair sizes every cell
# before detailed routing, also where no end misses: at global route it
# upsized 754 cells and swapped 352 to LVT while the worst slack was +19 ps.
# That took hold margin, hold repair then added 871 to 910 buffers, and the
# global route overflowed at MP1's west pin edge. Below 0 the repair stops
# once no end misses.
export SETUP_MARGIN = -1

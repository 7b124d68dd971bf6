# ------------------------------------------------------------------------------
# settings_compact.mk
# Flow settings of the narrow derivative, over flow/settings.mk
# ------------------------------------------------------------------------------
# Read after flow/settings.mk when make runs with GRADE_SETTINGS set to this
# file. Only the values that the derivative changes stand here, so the builds
# of releases 1.1 to 1.3 read exactly what they read without it. The clock,
# the port budgets and the SDC are the block's.

# ==============================================================================
# Design
# ==============================================================================

GRADE_DIR            = build/compact
export FLOW_DIR      = $(GRADE_DIR)
export RTL_FILES     = $(sort $(wildcard $(GRADE_DIR)/src/rtl/*.sv))
SIGNOFF_CONFIG      := signoff/price_index_compact.toml
SIGNOFF_DIR         := $(GRADE_DIR)/signoff

# ==============================================================================
# Floorplan
# ==============================================================================

# The slot's outline: the block's height, and the widest die on the site grid
# in a 230 um slot. It is neither 3:2 nor 52%, so the floorplan check holds
# the die to these sizes exactly and reports the starting utilization.
export FP_DIE_WIDTH      = 229.986
export FP_ASPECT         =
export FP_UTILIZATION    =

# Channel widths in um, derived in the specification from each channel's
# logic and the macro pins that face it. The leaf bitmap macro leaves the
# channels for the notch west of RB and MB, pins west.
export FP_CHANNELS       = west:16.16 root:mid1:19.9 mid2:leaf1:23.0 leaf2:leaf3:16.16 east:16.16
export FP_CHANNEL_MACRO  =
export FP_COLUMN_MACRO   = root:u_lb_mem:west

# Placed cells, taps and macros over the core: the starting 61.2% and room
# for about a third more logic from repair before the clock tree
export FP_PLACED_CEILING = 0.64

# West and east pins keep the layers and y positions of release 1.1
export FP_PIN_REFERENCE  = handoff/price_index_pins.csv

# ==============================================================================
# Power grid
# ==============================================================================

# The drop estimate counts each SRAM as sign-off does: the specification's
# power plus the macro's own Liberty power on the workload, scaled from the
# 1 GHz grade's figures. The aim is 19 mV a rail, under the limit of 21 mV.
export PG_MACRO_POWER    = fakeram7_128x64:0.00530 fakeram7_256x32:0.00530 fakeram_256x64:0.00531 \
                           fakeram_256x128:0.00738 fakeram7_256x256:0.00844
export PG_DROP_LIMIT     = 0.0271
export POWER_SOURCES_SIGNOFF = signoff/power_sources_compact.toml
# With the grid of release 1.1 the estimate read VDD 20.6 mV on the placed
# trial. M5 runs across the SRAMs' M4 supply pins and leaves M6, which the
# buses over the macro columns need, as it is: the 1 GHz grade's straps of
# 0.216 um, twice as dense over the macros.
export PG_M5_WIDTH       = 0.216
export PG_M5_MACRO_PITCH = 1.35

# ==============================================================================
# ECO on the routed layout
# ==============================================================================

# The first full pass read 0.351 ns at the inputs of the scan_en tree's second
# level at SS, over sign-off's 0.32 ns. The ECO stage sizes the tree's upper
# level on the extracted layout: a larger buffer in the whole tree moved
# every later stage and left gcell edges over capacity at global route.
export ECO_SCAN_EN_BUFFER = BUFx8_ASAP7_75t_R

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_COMMITTED    = handoff/compact

# ------------------------------------------------------------------------------
# settings_lp.mk
# Flow settings of release 1.5, gated SRAM clocks, over flow/settings.mk
# ------------------------------------------------------------------------------
# Read after flow/settings.mk when make runs with GRADE_SETTINGS set to this
# file. Only the values that release 1.5 changes stand here, so the builds of
# releases 1.1 to 1.4 read exactly what they read without it. The floorplan,
# grid, feed points, spare clusters, clock, port budgets and SDC are the
# block's.

# ==============================================================================
# Design
# ==============================================================================

GRADE_DIR            = build/lp
export FLOW_DIR      = $(GRADE_DIR)
export RTL_FILES     = $(sort $(wildcard $(GRADE_DIR)/src/rtl/*.sv))
SIGNOFF_CONFIG      := signoff/price_index_lp.toml
SIGNOFF_DIR         := $(GRADE_DIR)/signoff

# ==============================================================================
# Global route
# ==============================================================================

# The first pass left one gcell edge one track over after the repair's
# incremental route, where the full route before it had none. The repaired
# netlist is then routed again in full.
export GROUTE_REROUTE    = 1

# ==============================================================================
# ECO on the routed layout
# ==============================================================================

# The first full pass read 0.363 ns at the inputs of the scan_en tree's second
# level at SS, over sign-off's 0.32 ns, as the narrow derivative did. The ECO
# stage sizes the tree's upper level on the extracted layout.
export ECO_SCAN_EN_BUFFER = BUFx8_ASAP7_75t_R

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_COMMITTED    = handoff/lp

# ------------------------------------------------------------------------------
# settings_1g_lp.mk
# Flow settings of release 1.6, the 1 GHz grade with gated SRAM clocks
# ------------------------------------------------------------------------------
# Read after flow/settings.mk and flow/settings_1g.mk when make runs with
# GRADE_SETTINGS set to both files in that order. Only the values that release
# 1.6 changes against the grade stand here, so the builds of releases 1.1 to
# 1.5 read exactly what they read without it. Vt plan, SDC, port budgets,
# floorplan, feed points, spare clusters and scan settings are the grade's.

# ==============================================================================
# Design
# ==============================================================================

GRADE_DIR            = build/1g_lp
SIGNOFF_CONFIG      := signoff/price_index_1g_lp.toml
SIGNOFF_DIR         := $(GRADE_DIR)/signoff
# The grade's synthesis list, for this folder's netlist
$(FLOW_DIR)/1_synth.v: DONT_USE = $(SYNTH_DONT_USE)

# ==============================================================================
# Power grid
# ==============================================================================

# Release 1.1's grid: the gates take most of the macros' clock power off the
# load, and the grid gives the routing its M5 tracks over the macro columns
# back (specification, section 6.11)
export PG_M5_WIDTH       = 0.12
export PG_M5_MACRO_PITCH = 2.7

# The drop estimate counts each SRAM as the grade does, with the gated macro
# power: the locked 1 GHz estimate of the SRAM plus release 1.5's Liberty power
# of the macro type on the workload (run R29, sign-off's instance report),
# scaled by 1000/805.66. fakeram_256x64 holds MB and the sixteen record banks:
# it gets their mean, which keeps the type's total.
export PG_MACRO_POWER    = fakeram7_128x64:0.00523 fakeram7_256x32:0.00585 fakeram_256x64:0.00407 \
                           fakeram_256x128:0.00729 fakeram7_256x256:0.00910

# ==============================================================================
# Global route
# ==============================================================================

# No gcell edge over the reserve is allowed: the grade's allowance is not
# carried over. The repaired netlist is routed again in full, as in 1.5.
export GROUTE_OVERFLOW_ALLOWED = 0
export GROUTE_REROUTE          = 1

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_COMMITTED    = handoff/1g_lp

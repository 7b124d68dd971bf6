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
# Placement and global route
# ==============================================================================

# No gcell edge over the reserve is allowed: the grade's allowance of four is
# not carried over. Attempts, each on the cause that the last global route's
# markers showed (first, incremental and full route; specification, section
# 6.11):
# 1. The repaired netlist routed again in full, as in 1.5: 1, 2 and 3 edges,
#    in channel mid2:leaf1 at (129 to 133, 95 to 96 um). Every net on them
#    is an anchor register's output into the anchor select's first cells,
#    which gather the 64 anchors of a bit from up to 30 um away.
# 2. Those first cells padded by one site a side: 2, 2 and 1 edges, the last
#    at MP1's pin edge, where MP2's and MP3's read data arrive from across
#    the MP column (every read-data load of the four banks stands in channel
#    root:mid1).
# 3. The cells that the MP banks drive padded as well: 1, 1 and 1 edge, in
#    the anchor area again, among the select's second cells.
# 4. Two levels of the anchors' and banks' fan-out padded: the first route
#    met its capacity, and the repair after it then left 2 and 1 edges. That
#    repair resized 4,421 cells although setup met its margin before it.
# 5. The same padding with that repair in few-cell steps (ROUTER_FEW_CELLS):
#    no edge over at the first route nor after the repair.
# Synthesis pairs MP0's with MP3's and MP1's with MP2's read data in every
# select cell, so no cell holds MP2's and MP3's select alone to be placed by
# their pins. Routability-driven placement (12 edges), two sites of padding
# (6), three levels (4) and the few-cell repair with one level (2) read worse.
export GROUTE_REROUTE          = 1
export PLACE_PAD_FANOUT_OF     = u_ingress.g_anchor* g_mp*
export PLACE_PAD_SITES         = 1
export PLACE_PAD_DEPTH         = 2
export GROUTE_SETUP_REPAIR     = $(ROUTER_FEW_CELLS)
export GROUTE_OVERFLOW_ALLOWED = 0

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_COMMITTED    = handoff/1g_lp

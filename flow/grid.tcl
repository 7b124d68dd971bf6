# ------------------------------------------------------------------------------
# grid.tcl
# Power grid: rails, macro straps and the M6 and M7 mesh
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage 3_taps

# ==============================================================================
# Supply nets
# ==============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 runs over the macros too, where it meets their M4 supply pins
add_pdn_stripe -grid core -layer M5 -width $::env(PG_M5_WIDTH) -pitch $::env(PG_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PG_M6_WIDTH) -pitch $::env(PG_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $::env(PG_M7_WIDTH) -pitch $::env(PG_M7_PITCH) -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the rule's own 78 nm pitch, since pdngen packs them closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ==============================================================================
# Macro grids
# ==============================================================================

# Over the SRAMs, M5 straps come denser than in the core, so that even the
# narrow leaf bitmap SRAM has several of each net on its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.0
add_pdn_stripe -grid macros -layer M5 -width $::env(PG_M5_WIDTH) -pitch $::env(PG_M5_MACRO_PITCH) -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_macros
check_supplies
save_stage 4_grid

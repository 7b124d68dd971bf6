# ------------------------------------------------------------------------------
# settings.mk
# Flow settings of price_index by stage
# ------------------------------------------------------------------------------
# Every value here is exported, so the Tcl stages read $::env(NAME) and the
# Python scripts os.environ. Lengths are in um, times in ps.

# ==============================================================================
# Design
# ==============================================================================

export DESIGN        = price_index
export RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
export FUNC_SDC      = constraints/func.sdc
export SHIFT_SDC     = constraints/shift.sdc
export FLOW_DIR      = build/flow
export KIT_DIR       = build/kit
export THREADS       = 8

# ==============================================================================
# Kit
# ==============================================================================

PLATFORM_DIR        = $(FLOW_HOME)/platforms/asap7
LIB_DIR             = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF      = $(KIT_DIR)/asap7_tech_m7.lef
export SET_RC        = $(KIT_DIR)/setRC.tcl
export MAKE_TRACKS   = $(KIT_DIR)/make_tracks.tcl
export RCX_RULES     = $(KIT_DIR)/rcx_patterns.rules
export KLAYOUT_TECH  = $(KIT_DIR)/asap7_m7.lyt
export SITE          = asap7sc7p5t

export MACROS        = fakeram7_128x64 fakeram7_256x256 fakeram_256x64 fakeram_256x128 fakeram7_256x32
export MACRO_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS    = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# The SRAMs have no layout: the GDS holds them as empty cells

# Logic in LVT and RVT; SLVT only for the clock tree
VT_TAGS              = L R
export CELL_LEFS     = $(foreach vt,$(VT_TAGS) SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS      = $(foreach vt,$(VT_TAGS) SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ss_libs              = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
export SS_LIBS       = $(call ss_libs,RVT) $(call ss_libs,LVT) $(call ss_libs,SLVT)
# Fast corner, for hold from the clock tree on
export FF_LIBS       = $(subst _SS_,_FF_,$(SS_LIBS))
# Typical corner, for the drop estimate
export TT_LIBS       = $(subst _SS_,_TT_,$(SS_LIBS))
export MAX_SLVT_SHARE = 0.25

# Cells kept out of logic and repair (the platform's smallest drives, flops
# without a scan twin, latches) and the scan flop of each plain flop.
export DONT_USE      = *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL
export SCAN_TWINS    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline, fixed at RTL freeze. It was derived once from the netlist at 52%
# utilization and 3:2; the floorplan check holds it to these targets.
export FP_DIE_WIDTH     = 270.162
export FP_DIE_HEIGHT    = 180.090
export FP_UTILIZATION   = 0.52
export FP_ASPECT        = 1.5
# Die edge to core, room for the pins
export FP_CORE_MARGIN   = 2.16
# Rows kept clear of each macro
export FP_MACRO_HALO    = 1.08

# Columns from west to east: name, macros from north to south, pin side.
# Channels take the rest of the core width in these proportions; channel C
# also holds the leaf bitmap macro.
export FP_COLUMNS       = root:u_rp_mem,u_rb_mem,u_mb_mem:east \
                          mid1:g_mp[0].u_mp_mem,g_mp[1].u_mp_mem:west \
                          mid2:g_mp[2].u_mp_mem,g_mp[3].u_mp_mem:east \
                          leaf1:g_rec[0].u_rec_mem,g_rec[1].u_rec_mem,g_rec[2].u_rec_mem,g_rec[3].u_rec_mem:west \
                          leaf2:g_rec[4].u_rec_mem,g_rec[5].u_rec_mem,g_rec[6].u_rec_mem,g_rec[7].u_rec_mem:east \
                          leaf3:g_rec[8].u_rec_mem,g_rec[9].u_rec_mem,g_rec[10].u_rec_mem,g_rec[11].u_rec_mem:west \
                          leaf4:g_rec[12].u_rec_mem,g_rec[13].u_rec_mem,g_rec[14].u_rec_mem,g_rec[15].u_rec_mem:east
export FP_CHANNELS      = west:22 root:mid1:30 mid2:leaf1:30 leaf2:leaf3:42 east:22
export FP_CHANNEL_MACRO = leaf2:leaf3:u_lb_mem:west

# ==============================================================================
# Pins
# ==============================================================================

export PIN_LAYER_SIDE   = M4
export PIN_LAYER_SOUTH  = M5
# Ports by edge, in order from the south-west corner
export PIN_WEST         = upd_valid upd_data[*]
export PIN_EAST         = tob_valid tob_data[*]
export PIN_SOUTH        = scan_in[*] scan_clk scan_mode scan_en rst_n clk scan_out[*]
# Pitch of the south group, centred on clk
export PIN_SOUTH_PITCH  = 2.16
# Share of the west and east edges that the pins spread over
export PIN_SIDE_SPAN    = 0.90

# ==============================================================================
# Taps
# ==============================================================================

export TAP_CELL         = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     = 25

# ==============================================================================
# Power grid
# ==============================================================================

# M1 and M2 rails follow the rows. M5 straps also cross the macros' M4 supply
# pins; M6 and M7 form the mesh that the M7 feed points drive. M6 and M7 take
# no strap wider than 0.544 um (the technology's width table), so the mesh is
# sized by its pitch: 0.544 um in 5.4 um is 10% of M6 for each net. The M7
# pitch divides the 40 um feed pitch, so that every feed point of a net lies
# on one of its straps: 0.544 um in 5.0 um is 11% of M7 for each net.
# Over the SRAMs, M5 comes twice as dense: the sign-off drop with the SRAMs'
# full power reached 3.2% where the narrow leaf bitmap SRAM had a single M5
# strap of each net.
export PG_M5_WIDTH       = 0.12
export PG_M5_PITCH       = 5.4
export PG_M5_MACRO_PITCH = 2.7
export PG_M6_WIDTH       = 0.544
export PG_M6_PITCH       = 5.4
export PG_M7_WIDTH       = 0.544
export PG_M7_PITCH       = 5.0
export PG_FEED_PITCH     = 40.0
export POWER_SOURCES     = $(FLOW_DIR)/power_sources.toml
export POWER_SOURCES_SIGNOFF = signoff/power_sources.toml
export PG_SUPPLY_VOLTS   = 0.70
export PG_DROP_LIMIT     = 0.03
# SRAM power at full rate, W, from the specification
export PG_MACRO_POWER    = fakeram7_128x64:0.003 fakeram7_256x32:0.003 fakeram_256x64:0.003 \
                           fakeram_256x128:0.005 fakeram7_256x256:0.006

# ==============================================================================
# Routing layers
# ==============================================================================

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLOCK_LAYER         = M4
export LAYER_ADJUSTMENT        = 0.25
# Global route from the clock tree on. M6 and M7 carry long straight wires
# over the macro columns, where pin access needs no reserve and the straps
# already take a fifth of the tracks.
export ROUTE_LAYER_ADJUSTMENTS = M2-M5:0.25 M6-M7:0.10
# Rounds against overflow; the router's own end after two rounds that gain
# little left single edges over their reserve while tracks were free
export GROUTE_ITERATIONS       = 100
# A full route after repair where the incremental one leaves overflow
export GROUTE_REROUTE          = 0
# Options of the setup repair after the first global route, from tools.mk
# (none for the releases that routed without them)
export GROUTE_SETUP_REPAIR     =

# ==============================================================================
# Placement
# ==============================================================================

# Channels A and B take nearly all the logic beside the SRAM pin edges, and
# more than 500 nets cross the mid columns on M6 there. A lower target spreads
# that logic along the channels, so the crossings spread too.
export PLACE_DENSITY    = 0.50
export PLACE_SEED       = 1
# Routability-driven global placement: off for the releases that routed
# without it
export PLACE_ROUTABILITY = 0
# Padding of the cells that the named registers and macros drive (name
# patterns, none when empty), in sites on each side
export PLACE_PAD_FANOUT_OF =
export PLACE_PAD_SITES     = 1
export PLACE_PAD_DEPTH     = 1

# ==============================================================================
# Spare cells
# ==============================================================================

# Cells of one cluster, of the Vt below; NAND2 inputs are tied high and every
# other spare input low. The flop is the design's scan flop.
export SPARE_CELLS          = INVx1:2 NAND2x1:2 NOR2x1:2 AO21x1:1 OA21x2:1 AOI22x1:1 XOR2x1:1 \
                              BUFx2:3 SDFHx1:1
export SPARE_VT             = R
export SPARE_FLOP           = SDFHx1
export SPARE_TIE_HIGH       = TIEHIx1
export SPARE_TIE_LOW        = TIELOx1
export SPARE_TIED_HIGH      = NAND2x1
# Clusters along each logic area, and two staggered lines where the area is
# wider than one line can reach across
export SPARE_PITCH          = 25.0
export SPARE_TWO_LINES_OVER = 30.0
# Free areas narrower than this, after the macro halo, hold no cluster
export SPARE_SMALLEST_AREA  = 4.0
export SPARE_REACH          = 30.0

# ==============================================================================
# Scan chains
# ==============================================================================

export SCAN_CHAINS        = 8
# Latch on the launching clock wherever a chain passes to another clock
export SCAN_LOCKUP_CELL   = DLLx1_ASAP7_75t_R
export SCAN_PORT_BUFFER   = BUFx4_ASAP7_75t_R
# Width of the bands of the serpentine order within one clock domain
export SCAN_BAND          = 5.0
export SCAN_EN_BUFFER     = BUFx4_ASAP7_75t_R
# The scan_en tree is held against repair, so it is kept small: at 24 loads a
# buffer its extra cells crowded the macro pin edges past the global route's
# reserve
export SCAN_EN_FANOUT     = 40
# Ports that need no buffer of their own: the clocks feed the clock mux alone
export PORT_BUFFER_EXCEPT = clk scan_clk

# ==============================================================================
# Clock tree
# ==============================================================================

export CLOCK_ROOT_CELL   = u_clock_mux.u_mux
# LVT buffers; the trunk, the nets that reach no register, routes on M6 and M7
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_LAYERS  = M6-M7
export CTS_TEST_CLOCK    = scan_clk
# Each SRAM clock pin gets a buffer of its own, which the tree builder
# balances with the registers
export CTS_MACRO_BUFFER  = BUFx8_ASAP7_75t_L
# Aims of the tree builder at SS, and the limits that the final stage holds
# the tree to
export CTS_MAX_SKEW      = 40
export CTS_MAX_SLEW      = 60
export CLOCK_MAX_LATENCY = 350
export CLOCK_MAX_SKEW    = 80

# ==============================================================================
# Timing repair
# ==============================================================================

export SETUP_MARGIN = 10
export HOLD_MARGIN  = 15

# ==============================================================================
# Fill
# ==============================================================================

# Each Vt has its own fill, so that the implant runs on between like cells
export FILL_CELLS = $(foreach vt,$(VT_TAGS) SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ==============================================================================
# ECO on the routed layout
# ==============================================================================

# Ends under these slacks on the extracted layout are repaired
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 10
# Buffer for the scan_en tree where its slew misses; none in the block
export ECO_SCAN_EN_BUFFER =

# ==============================================================================
# Hand-off views
# ==============================================================================

export HANDOFF_DIR = $(FLOW_DIR)/handoff
# Timing models come from the functional constraints without set_driving_cell
export HANDOFF_SDC = $(HANDOFF_DIR)/$(DESIGN)_model.sdc

# ------------------------------------------------------------------------------
# tools.mk
# Commands of synthesis, place and route and equivalence
# ------------------------------------------------------------------------------
# The flow names only the variables below; which program stands behind each
# is decided here.

include tools/poppy.mk

# ==============================================================================
# Synthesis
# ==============================================================================

# $(call SYNTHESIZE,NETLIST,WORK_DIR,SDC,TOP,RTL_FILES)
SYNTHESIZE = SYNTH_THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
             SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" \
             SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
             gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# ==============================================================================
# Place and route
# ==============================================================================

# $(call ROUTER,SCRIPT,LOG)
ROUTER = laypnr -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1)

# Sessions that must time a gate's inputs on one net one by one, as sign-off
# does, source this file (the 1 GHz grade's timing models)
ROUTER_ONE_BY_ONE = tools/timing_one_by_one.tcl

# Setup repair after the first global route in steps that change a few cells
# at a time: without it the router sizes all cells together for slack and
# area, also on paths that meet their margin (4,421 cells on release 1.6's
# trial, whose setup met the margin before the repair)
ROUTER_FEW_CELLS = -few_cells

# Pictures and Python scripts run in OpenROAD, which the router's databases
# reach only as DEF.
# $(call LAYOUT_PYTHON,SCRIPT,LOG)
LAYOUT_PYTHON = openroad -threads $(THREADS) -no_splash -no_init -exit -log $(2) -python $(1)
# $(call LAYOUT_TCL,SCRIPT,LOG)
LAYOUT_TCL    = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(USER) openroad -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1)

# ==============================================================================
# Equivalence
# ==============================================================================

EQUIV_DIR = $(FLOW_DIR)/equiv
# Outputs that scan adds, compared in neither design
EQUIV_REMOVED_PORTS = scan_out

.PHONY: equiv equiv-final
equiv: place
	@echo "equivalence"
	@bash tools/equiv.sh $(EQUIV_DIR) $(FLOW_DIR)/6_place.v $(FLOW_DIR)/1_synth/stages $(DESIGN) \
	  "$(SS_LIBS) $(MACRO_LIBS)" "$(EQUIV_REMOVED_PORTS)" $(RTL_FILES)

# The routed netlist, with its chains, lockup latches and clock tree
equiv-final: $(FINAL_NETLIST)
	@echo "equivalence of the final netlist"
	@bash tools/equiv.sh $(FLOW_DIR)/equiv_final $(FINAL_NETLIST) $(FLOW_DIR)/1_synth/stages $(DESIGN) \
	  "$(SS_LIBS) $(MACRO_LIBS)" "$(EQUIV_REMOVED_PORTS)" $(RTL_FILES)

# ==============================================================================
# Versions
# ==============================================================================

# One line for each role, with the version that the tool reports without its
# own name. A tool that fails or changes the form of its answer leaves its
# line out, and the base-layer digest then refuses to run.
TOOL_VERSIONS = gatesyn --version | sed -n 's/^gatesyn /synthesis /p' \
                && laypnr --version | sed -n 's/^laypnr /router /p' \
                && poppy --version | sed -n 's/^poppy /simulator /p' \
                && eqcheck --version | sed -n 's/^eqcheck /equivalence /p' \
                && openroad -version | sed -n '1s/^/openroad /p' \
                && python3 -c 'import klayout; print("klayout", klayout.__version__)'

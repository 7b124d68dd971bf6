# ------------------------------------------------------------------------------
# checks.mk
# Project's own checks on the final layout
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, whose settings it reads.
# Every check runs again on each call, so that no pass outlives its layout.

.PHONY: own-checks check-clock-tree check-layers check-utilization check-scan-shift \
        check-reset check-reset-rtl check-reset-netlist check-spares check-spares-bad

# ==============================================================================
# Layout under check
# ==============================================================================

CHECK_DIR           = build/checks
CHECK_THREADS       = 4
CHECK_STAGE        ?= 13_final
CHECK_DEF          ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_SPEF         ?= $(FLOW_DIR)/$(CHECK_STAGE).spef
CHECK_GDS          ?= $(FLOW_DIR)/$(CHECK_STAGE).gds
CHECK_NETLIST      ?= $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_CHAIN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.tsv
CHECK_SYNTH        ?= $(FLOW_DIR)/1_synth.v
CHECK_RTL          ?= $(RTL_FILES)
# Models of LVT kit cells that the RTL instantiates (release 1.5's SRAM gates)
CHECK_RTL_MODELS   ?=

# ==============================================================================
# Targets of the specification
# ==============================================================================

CHECK_MAX_INSERTION_PS  = 350
CHECK_MAX_SKEW_PS       = 80
CHECK_UTILIZATION       = 0.52
CHECK_UTILIZATION_SLACK = 0.01
CHECK_MAX_SLVT_SHARE    = 0.25
CHECK_REMOVED_LAYERS    = V7 M8 V8 M9 V9
CHECK_KEPT_LAYERS       = M1 M2 M3 M4 M5 M6 M7
CHECK_SCAN_CHAINS       = 8

# ==============================================================================
# Modes and corners of the clock tree
# ==============================================================================

CHECK_MODES           = func shift
CHECK_CORNERS         = SS TT FF

CHECK_CLOCK_func      = clk
CHECK_CLOCK_shift     = scan_clk
CHECK_SDC_func        = constraints/func.sdc
CHECK_SDC_shift       = constraints/shift.sdc

# Ports whose case analysis is lifted for the measurement (clock_tree.tcl)
CHECK_LIFT_CASE_func  =
CHECK_LIFT_CASE_shift = scan_en

CHECK_LIBS_SS         = $(SS_LIBS)
CHECK_LIBS_TT         = $(subst _SS_,_TT_,$(SS_LIBS))
CHECK_LIBS_FF         = $(subst _SS_,_FF_,$(SS_LIBS))

# ==============================================================================
# Tools and kit files
# ==============================================================================

CHECK_OPENROAD     = openroad -threads $(CHECK_THREADS) -no_splash -no_init -exit
CHECK_KLAYOUT_PY   = $(or $(PYTHON_EXE),python3)
CHECK_LEFS         = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CHECK_LAYER_MAP    = $(PLATFORM_DIR)/KLayout/asap7.lyt
CHECK_CELL_MODELS  = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))

# The RTL instantiates kit cells for its clock gates and clock mux
CHECK_RTL_CELLS    = $(CHECK_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                     $(CHECK_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v

# ==============================================================================
# All checks
# ==============================================================================

CHECK_TARGETS = check-clock-tree check-layers check-utilization check-spares check-scan-shift check-reset \
                check-timing-models check-base-digest

# Each check runs even when one before it failed; the figures are gathered after
own-checks:
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	cat $(CHECK_DIR)/clock_tree/*.txt $(CHECK_DIR)/layers.txt $(CHECK_DIR)/utilization.txt $(CHECK_DIR)/spares.txt \
	    $(CHECK_DIR)/scan_shift/report.txt $(CHECK_DIR)/reset/*.figures $(MODEL_CHECK_DIR)/*.txt 2>/dev/null \
	  | grep '^FIGURE' > $(CHECK_DIR)/figures.txt || true; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

# ==============================================================================
# Clock tree
# ==============================================================================

# $(call check_clock_tree_run,MODE,CORNER)
check_clock_tree_run = ( CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_CLOCK=$(CHECK_CLOCK_$(1)) \
  CHECK_SDC=$(CHECK_SDC_$(1)) CHECK_LIFT_CASE="$(CHECK_LIFT_CASE_$(1))" \
  CHECK_LIBS="$(CHECK_LIBS_$(2)) $(MACRO_LIBS)" CHECK_LEFS="$(CHECK_LEFS)" \
  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SET_RC=$(SET_RC) CHECK_MACROS="$(MACROS)" \
  MAX_INSERTION_PS=$(CHECK_MAX_INSERTION_PS) MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS) \
  CHECK_REPORT=$(CHECK_DIR)/clock_tree/$(1)_$(2).txt \
  $(CHECK_OPENROAD) -log $(CHECK_DIR)/clock_tree/$(1)_$(2).log scripts/clock_tree.tcl > /dev/null \
  && status=0 || status=$$?; \
  grep -h '^clock tree' $(CHECK_DIR)/clock_tree/$(1)_$(2).log || tail -3 $(CHECK_DIR)/clock_tree/$(1)_$(2).log; \
  exit $$status )

# CHECK_SPEF=placement takes placement estimates, for a stage before routing
check-clock-tree: $(CHECK_DEF) $(filter-out placement,$(CHECK_SPEF))
	@rm -rf $(CHECK_DIR)/clock_tree
	@mkdir -p $(CHECK_DIR)/clock_tree
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_clock_tree_run,$(mode),$(corner)) || failed=1;)) \
	test $$failed -eq 0

# ==============================================================================
# Layers of the GDS
# ==============================================================================

check-layers: $(CHECK_GDS)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/layers.txt
	@$(CHECK_KLAYOUT_PY) scripts/check_layers.py --gds $(CHECK_GDS) --lyt $(CHECK_LAYER_MAP) --top $(DESIGN) \
	  --absent $(CHECK_REMOVED_LAYERS) --present $(CHECK_KEPT_LAYERS) --report $(CHECK_DIR)/layers.txt

# ==============================================================================
# Utilization and SLVT share
# ==============================================================================

check-utilization: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/utilization.txt
	@python3 scripts/check_utilization.py --def $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(if $(CHECK_UTILIZATION),--utilization $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_SLACK)) \
	  --max-slvt $(CHECK_MAX_SLVT_SHARE) --report $(CHECK_DIR)/utilization.txt

# ==============================================================================
# Spare cells
# ==============================================================================

# $(call check_spares_run,DEF,REPORT)
check_spares_run = python3 scripts/check_spares.py --def $(1) --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --chains $(CHECK_CHAIN_REPORT) --mix $(SPARE_CELLS) $(SPARE_TIE_HIGH):1 $(SPARE_TIE_LOW):1 \
  --flop $(SPARE_FLOP) --ties $(SPARE_TIE_HIGH) $(SPARE_TIE_LOW) --clock-root $(CLOCK_ROOT_CELL) \
  --reach $(SPARE_REACH) --report $(2)

check-spares: $(CHECK_DEF) $(CHECK_CHAIN_REPORT)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/spares.txt
	@$(call check_spares_run,$(CHECK_DEF),$(CHECK_DIR)/spares.txt)

# The same layout with one cluster renamed out of the spares must fail on reach
check-spares-bad: $(CHECK_DEF) $(CHECK_CHAIN_REPORT)
	@mkdir -p $(CHECK_DIR)/spares_bad
	@sed 's/spare_c07_/moved_c07_/g' $(CHECK_DEF) > $(CHECK_DIR)/spares_bad/layout.def
	@$(call check_spares_run,$(CHECK_DIR)/spares_bad/layout.def,$(CHECK_DIR)/spares_bad/report.txt) \
	  && status=0 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^fail  reach' $(CHECK_DIR)/spares_bad/report.txt; then \
	  echo "spare check failed on reach without cluster spare_c07, as it must"; \
	else \
	  echo "spare check did not fail on reach without cluster spare_c07 (exit $$status)"; exit 1; \
	fi

# ==============================================================================
# Scan shift through every chain
# ==============================================================================

# The script fills in its own file list and top
CHECK_SCAN_SIM = $(call GATE_SIM,{files},{top})

check-scan-shift: $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT)
	@rm -rf $(CHECK_DIR)/scan_shift
	@python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --top $(DESIGN) --chains $(CHECK_SCAN_CHAINS) \
	  --cell-models $(CHECK_CELL_MODELS) --macro-models $(CHECK_MACRO_MODELS) --work $(CHECK_DIR)/scan_shift \
	  --simulator '$(CHECK_SCAN_SIM)' $(if $(CHECK_CHAIN_REPORT),--chain-report $(CHECK_CHAIN_REPORT))

# ==============================================================================
# Four-state reset check
# ==============================================================================

CHECK_RESET_DIR = $(CHECK_DIR)/reset

# $(call check_reset_run,NAME) runs the file list CHECK_RESET_DIR/NAME.f
check_reset_run = $(if $(FOUR_STATE_SIM), \
  $(call FOUR_STATE_SIM,$(CHECK_RESET_DIR)/$(1).f,reset_check_tb,$(CHECK_RESET_DIR)/$(1),$(CHECK_RESET_DIR)/$(1).log), \
  echo "no four-state simulator command is defined" | tee $(CHECK_RESET_DIR)/$(1).log; false) \
  && status=0 || status=$$?; \
  grep -h '^cycle ' $(CHECK_RESET_DIR)/$(1).log | head -12 || true; \
  sed -n 's/^FIGURE reset_/FIGURE reset_$(1)_/p' $(CHECK_RESET_DIR)/$(1).log | tee $(CHECK_RESET_DIR)/$(1).figures; \
  if [ $$status -eq 0 ] && grep -qx 'RESET CHECK PASS' $(CHECK_RESET_DIR)/$(1).log; then \
    echo "reset check $(1): PASS"; \
  else \
    echo "reset check $(1): FAIL, see $(CHECK_RESET_DIR)/$(1).log"; exit 1; \
  fi

.NOTPARALLEL: check-reset
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(CHECK_RTL)
	@mkdir -p $(CHECK_RESET_DIR)
	@rm -f $(CHECK_RESET_DIR)/rtl.log $(CHECK_RESET_DIR)/rtl.figures
	@printf '%s\n' scripts/reset_check_tb.sv $(CHECK_MACRO_MODELS) $(CHECK_RTL_MODELS) $(CHECK_RTL) \
	  $(addprefix -v ,$(CHECK_RTL_CELLS)) > $(CHECK_RESET_DIR)/rtl.f
	@$(call check_reset_run,rtl)

check-reset-netlist: $(CHECK_SYNTH)
	@mkdir -p $(CHECK_RESET_DIR)
	@rm -f $(CHECK_RESET_DIR)/netlist.log $(CHECK_RESET_DIR)/netlist.figures
	@python3 scripts/cell_models.py --netlist $(CHECK_SYNTH) --models $(CHECK_CELL_MODELS) \
	  --macros $(MACROS) --out $(CHECK_RESET_DIR)/cells.v > /dev/null
	@printf '%s\n' +define+NETLIST scripts/reset_check_tb.sv $(CHECK_MACRO_MODELS) $(CHECK_SYNTH) \
	  $(CHECK_RESET_DIR)/cells.v > $(CHECK_RESET_DIR)/netlist.f
	@$(call check_reset_run,netlist)

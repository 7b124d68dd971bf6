# ------------------------------------------------------------------------------
# model_check.mk
# Hand-off timing models against the block's timing
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, whose settings it reads.
# The check runs again on each call, so that no pass outlives its layout.

.PHONY: check-timing-models

# ==============================================================================
# Views under check
# ==============================================================================

MODEL_CHECK_DIR       ?= $(CHECK_DIR)/timing_models
MODEL_CHECK_THREADS    = 4
MODEL_CHECK_MODES      = func shift
MODEL_CHECK_CORNERS    = SS FF
MODEL_CHECK_NETLIST   ?= $(FLOW_DIR)/13_final.v
MODEL_CHECK_SPEF      ?= $(FLOW_DIR)/13_final.spef
MODEL_CHECK_LIBS_SS    = $(SS_LIBS) $(MACRO_LIBS)
MODEL_CHECK_LIBS_FF    = $(FF_LIBS) $(MACRO_LIBS)

MODEL_CHECK_MODEL_func_SS  ?= $(HANDOFF_DIR)/$(DESIGN)_ss.lib
MODEL_CHECK_MODEL_func_FF  ?= $(HANDOFF_DIR)/$(DESIGN)_ff.lib
MODEL_CHECK_MODEL_shift_SS ?= $(HANDOFF_DIR)/$(DESIGN)_shift_ss.lib
MODEL_CHECK_MODEL_shift_FF ?= $(HANDOFF_DIR)/$(DESIGN)_shift_ff.lib
MODEL_CHECK_MODELS = $(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_MODEL_$(mode)_$(corner))))

# ==============================================================================
# Port budgets of the specification, mode func
# ==============================================================================

MODEL_CHECK_SDC_func               = $(FUNC_SDC)
MODEL_CHECK_CLOCK_func             = clk
MODEL_CHECK_PERIOD_func            = 1241.2
MODEL_CHECK_INPUTS_func            = upd_*
MODEL_CHECK_INPUT_DELAY_func       = 560.0
MODEL_CHECK_OUTPUTS_func           = tob_*
MODEL_CHECK_OUTPUT_DELAY_func      = 620.0
MODEL_CHECK_CASE_func              = scan_mode=0 scan_en=0
MODEL_CHECK_LIFT_CASE_func         =

# ==============================================================================
# Port budgets of the specification, mode shift
# ==============================================================================

# Every port is timed to scan_clk, inputs at 45% and outputs at 50% of its
# 10 ns period
MODEL_CHECK_SDC_shift              = $(SHIFT_SDC)
MODEL_CHECK_CLOCK_shift            = scan_clk
MODEL_CHECK_PERIOD_shift           = 10000.0
MODEL_CHECK_INPUTS_shift           = scan_in* scan_en upd_* rst_n
MODEL_CHECK_INPUT_DELAY_shift      = 4500.0
MODEL_CHECK_OUTPUTS_shift          = scan_out* tob_*
MODEL_CHECK_OUTPUT_DELAY_shift     = 5000.0
MODEL_CHECK_CASE_shift             = scan_mode=1
# The shift models keep arcs on scan_en (flow/handoff.mk), so the block is
# timed with its case analysis lifted as well. The open timer would otherwise
# also clock no flop behind a clock gate, whose enable scan_en holds at 1.
MODEL_CHECK_LIFT_CASE_shift        = scan_en

# ==============================================================================
# Ports of both modes
# ==============================================================================

MODEL_CHECK_SETUP_UNCERTAINTY  = 37.0
MODEL_CHECK_HOLD_UNCERTAINTY   = 8.0
MODEL_CHECK_DRIVER             = BUFx2_ASAP7_75t_R
MODEL_CHECK_LOAD               = 4.0
# The model's delay arcs are nominal and take the OCV derate of the design
# around it, as any cell does. Its setup and hold arcs already hold the
# block's own derates.
MODEL_CHECK_OCV                = 0.05

# ==============================================================================
# Check
# ==============================================================================

MODEL_CHECK_STA = sta -no_splash -threads $(MODEL_CHECK_THREADS) -exit

# $(call model_check_run,VIEW,MODE,CORNER)
model_check_run = MODEL_CHECK_VIEW=$(1) MODEL_CHECK_MODE=$(2) MODEL_CHECK_CORNER=$(3) MODEL_CHECK_DESIGN=$(DESIGN) \
  MODEL_CHECK_WORK=$(MODEL_CHECK_DIR) MODEL_CHECK_LIBS="$(MODEL_CHECK_LIBS_$(3))" \
  MODEL_CHECK_MODEL=$(MODEL_CHECK_MODEL_$(2)_$(3)) MODEL_CHECK_NETLIST=$(MODEL_CHECK_NETLIST) \
  MODEL_CHECK_SPEF=$(MODEL_CHECK_SPEF) MODEL_CHECK_SDC=$(MODEL_CHECK_SDC_$(2)) \
  MODEL_CHECK_CLOCK=$(MODEL_CHECK_CLOCK_$(2)) MODEL_CHECK_PERIOD=$(MODEL_CHECK_PERIOD_$(2)) \
  MODEL_CHECK_SETUP_UNCERTAINTY=$(MODEL_CHECK_SETUP_UNCERTAINTY) MODEL_CHECK_HOLD_UNCERTAINTY=$(MODEL_CHECK_HOLD_UNCERTAINTY) \
  MODEL_CHECK_INPUTS="$(MODEL_CHECK_INPUTS_$(2))" MODEL_CHECK_INPUT_DELAY=$(MODEL_CHECK_INPUT_DELAY_$(2)) \
  MODEL_CHECK_OUTPUTS="$(MODEL_CHECK_OUTPUTS_$(2))" MODEL_CHECK_OUTPUT_DELAY=$(MODEL_CHECK_OUTPUT_DELAY_$(2)) \
  MODEL_CHECK_DRIVER=$(MODEL_CHECK_DRIVER) MODEL_CHECK_LOAD=$(MODEL_CHECK_LOAD) MODEL_CHECK_OCV=$(MODEL_CHECK_OCV) \
  MODEL_CHECK_CASE="$(MODEL_CHECK_CASE_$(2))" MODEL_CHECK_LIFT_CASE="$(MODEL_CHECK_LIFT_CASE_$(2))" \
  MODEL_CHECK_REPORT=$(MODEL_CHECK_DIR)/$(2)_$(3).txt \
  $(MODEL_CHECK_STA) scripts/model_check.tcl > $(MODEL_CHECK_DIR)/$(1)_$(2)_$(3).log 2>&1

# $(call model_check_corner,MODE,CORNER): the block first, then its model,
# which reads the block's figures. A corner passes only on its own PASS line,
# so a session that crashes or stops early fails it.
model_check_corner = ( $(call model_check_run,block,$(1),$(2)) && $(call model_check_run,model,$(1),$(2)) ) || true; \
  sed -n '/^figure /,$$p' $(MODEL_CHECK_DIR)/model_$(1)_$(2).log 2>/dev/null || true; \
  grep -q '^timing models $(1) $(2): PASS' $(MODEL_CHECK_DIR)/model_$(1)_$(2).log 2>/dev/null \
  || { failed="$$failed $(1)/$(2)"; grep -h '^Error' $(MODEL_CHECK_DIR)/block_$(1)_$(2).log $(MODEL_CHECK_DIR)/model_$(1)_$(2).log 2>/dev/null || true; }

check-timing-models: $(MODEL_CHECK_NETLIST) $(MODEL_CHECK_SPEF) $(MODEL_CHECK_MODELS)
	@rm -rf $(MODEL_CHECK_DIR)
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=""; \
	$(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(call model_check_corner,$(mode),$(corner));)) \
	if [ -n "$$failed" ]; then echo "timing models FAIL:$$failed"; exit 1; fi; \
	echo "timing models PASS"

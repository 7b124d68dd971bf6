# ------------------------------------------------------------------------------
# gating.mk
# Gated SRAM clock bench of release 1.5
# ------------------------------------------------------------------------------
# Included by the top Makefile after lowpower/lp.mk.

include tools/gating_sim.mk

.PHONY: gating-lp gating-1g-lp gating-bad

GATING_DIR    := build/gating
GATING_TOP    := gating_tb
GATING_FILES  := tests/gating/gating_tb.sv tests/gating/gating_check.sv
GATING_RUNNER := python3 tests/gating/gating_runs.py

# Runs of the sign-off entry taken, all of them when empty
GATING_RUNS   ?=

# The descender reads one record bank in phase 0 when the copy carries the
# one-bank read, and all sixteen in phase 3 otherwise. The runs fail when the
# sign-off entry gives another phase.
GATING_RECORD_PHASE := $(if $(filter %/02_one_bank_read.patch,$(LP_PATCHES)),0,3)

# ==============================================================================
# Bench of one copy
# ==============================================================================

# $(call gating_files,NAME,SRC): the checkers, the copy's locked testbench,
# macro models and RTL, the LVT gate's model and the kit cells
define gating_files
	@mkdir -p $(GATING_DIR)/$(1)
	@{ printf '%s\n' $(GATING_FILES) $(2)/tb/price_index_tb.sv; ls $(2)/tb/models/*.sv; \
	   echo tests/models/lvt_cells.sv; ls $(2)/rtl/*.sv; printf -- '-v %s\n' $(BENCH_CELLS); } \
	  > $(GATING_DIR)/$(1)/files.f
endef

# The sign-off entry and design file whose runs are taken: release 1.5's, or
# the release whose target sets them
GATING_CONFIG = $(LP_CONFIG)
GATING_DESIGN = lowpower/lp/design.json

# $(call gating_runs,NAME,OPTIONS[,two-state])
gating_runs = $(GATING_RUNNER) \
              --simulator "$(call GATING_SIM,$(GATING_DIR)/$(1)/files.f,$(GATING_TOP),$(GATING_DIR)/$(1)/cache,$(3))" \
              --config $(GATING_CONFIG) --top $(GATING_TOP) --design $(GATING_DESIGN) \
              --record-phase $(GATING_RECORD_PHASE) --out $(GATING_DIR)/$(1)/runs \
              $(if $(GATING_RUNS),--runs $(GATING_RUNS)) $(2)

# ==============================================================================
# Release 1.5
# ==============================================================================

gating-lp: $(LP_STAMP)
	$(call gating_files,lp,$(LP_SRC))
	@$(call gating_runs,lp)

# ==============================================================================
# Release 1.6
# ==============================================================================

gating-1g-lp: GATING_CONFIG = $(LP1G_CONFIG)
gating-1g-lp: GATING_DESIGN = $(LP1G_DESIGN)
gating-1g-lp: $(LP1G_STAMP)
	$(call gating_files,1g_lp,$(LP1G_SRC))
	@$(call gating_runs,1g_lp)

# ==============================================================================
# Bad inputs
# ==============================================================================

# Two copies of release 1.5 that change only the macros' clock power, as the
# surviving mutants do: RB's gate with its test pin inverted, which passes
# every edge in functional mode, and LB's macro enable stuck at 1. The locked
# bench alone passes on both, and the gating runs must fail naming that
# memory alone. Both run with the design two-state, as sign-off runs it,
# because in four states an idle access at an unknown address makes the
# whole macro model unknown, and LB enabled in every cycle then fails the
# locked bench too.
GATING_BAD_COPIES := rb_test_pin_inverted lb_enable_stuck

GATING_BAD_MEMORY_rb_test_pin_inverted := RB
GATING_BAD_MEMORY_lb_enable_stuck      := LB

.PRECIOUS: $(GATING_DIR)/bad/%/src/patched.txt

$(GATING_DIR)/bad/%/src/patched.txt: $(LP_STAMP) tests/gating/%.patch
	@rm -rf $(GATING_DIR)/bad/$*/src
	@mkdir -p $(GATING_DIR)/bad/$*/src
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(GATING_DIR)/bad/$*/src/
	@patch -d $(GATING_DIR)/bad/$*/src -p1 --no-backup-if-mismatch --quiet < tests/gating/$*.patch \
	  || { echo "gating-bad: tests/gating/$*.patch does not apply to $(LP_SRC)"; exit 1; }
	@printf '%s\n' tests/gating/$*.patch > $@

# $(call gating_bad,NAME,MEMORY)
define gating_bad
	$(call gating_files,bad/$(1),$(GATING_DIR)/bad/$(1)/src)
	@grep -v '^tests/gating/' $(GATING_DIR)/bad/$(1)/files.f > $(GATING_DIR)/bad/$(1)/locked.f
	@echo "gating-bad: $(1), locked bench alone"
	@status=0; \
	$(call GATING_SIM,$(GATING_DIR)/bad/$(1)/locked.f,$(BENCH_TOP),$(GATING_DIR)/bad/$(1)/cache_locked,two-state) \
	  +test=workload +cases=$(LP_SRC)/tests/cases +period_ns=$(BENCH_PERIOD) \
	  > $(GATING_DIR)/bad/$(1)/locked.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(GATING_DIR)/bad/$(1)/locked.log \
	   && ! grep -q "BENCH FAIL" $(GATING_DIR)/bad/$(1)/locked.log; then \
	  echo "workload: BENCH PASS"; \
	else \
	  echo "gating-bad: $(1) fails the locked bench, so it does not test the gating checks"; exit 1; \
	fi
	@echo "gating-bad: $(1), gating bench"
	@rm -f $(GATING_DIR)/bad/$(1)/named.txt
	@status=0; \
	$(call gating_runs,bad/$(1),--named $(GATING_DIR)/bad/$(1)/named.txt,two-state) || status=$$?; \
	named="$$(tr '\n' ' ' < $(GATING_DIR)/bad/$(1)/named.txt 2>/dev/null | sed 's/ $$//')"; \
	if [ $$status -eq 1 ] && [ "$$named" = "$(2)" ]; then \
	  echo "gating-bad: $(1) failed and named $$named, as it must"; \
	else \
	  echo "gating-bad: $(1) did not fail naming $(2) alone (exit $$status, named: $${named:-none})"; exit 1; \
	fi
endef

gating-bad: $(addprefix gating-bad-,$(GATING_BAD_COPIES))

gating-bad-%: $(GATING_DIR)/bad/%/src/patched.txt
	$(call gating_bad,$*,$(GATING_BAD_MEMORY_$*))

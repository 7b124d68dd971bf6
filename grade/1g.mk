# ------------------------------------------------------------------------------
# 1g.mk
# Release 1.3: the 1 GHz speed grade of release 1.2
# ------------------------------------------------------------------------------
# Included by the top Makefile after eco/eco1.mk.

.PHONY: 1g-src

GRADE_1G_DIR      := build/1g
GRADE_1G_SRC      := $(GRADE_1G_DIR)/src
GRADE_1G_PATCHES  := $(sort $(wildcard grade/1g/*.patch))
GRADE_1G_STAMP    := $(GRADE_1G_SRC)/patched.txt
GRADE_1G_SETTINGS := flow/settings_1g.mk

# ==============================================================================
# Sources of the grade
# ==============================================================================

# The patched copy of release 1.2, with its cases, and then the grade's own
# patches in name order. The testbench, model and cases stay those of 1.2.
1g-src: $(GRADE_1G_STAMP)

$(GRADE_1G_STAMP): $(ECO1_STAMP) $(GRADE_1G_PATCHES)
	$(call copy_of_1_2,$(GRADE_1G_SRC),$(GRADE_1G_PATCHES),1g)
	@printf '%s\n' $(ECO1_PATCHES) $(GRADE_1G_PATCHES) > $@
	@echo "1g: sources of the grade in $(GRADE_1G_SRC)"

# ==============================================================================
# Flow and checks of the grade
# ==============================================================================

# Any flow or check target of the block, run with the grade's settings over the
# block's: make 1g-place, make 1g-check-floorplan, make 1g-signoff-early
1g-%: $(GRADE_1G_STAMP)
	@$(MAKE) --no-print-directory GRADE_SETTINGS=$(GRADE_1G_SETTINGS) $*

GRADE_1G_MAKE   = $(MAKE) --no-print-directory GRADE_SETTINGS=$(GRADE_1G_SETTINGS)
GRADE_1G_CONFIG := signoff/price_index_1g.toml

# ==============================================================================
# Function of the grade's copy
# ==============================================================================

.PHONY: 1g-function 1g-own-checks 1g-signoff 1g-signoff-record

# The locked testbench with the patch of 1.2 and the cases of its model, at
# the grade's period of 1.0 ns
1g-function: $(GRADE_1G_STAMP)
	signoff run $(GRADE_1G_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_1G_DIR)/signoff/function

# ==============================================================================
# Own checks on the grade's layout
# ==============================================================================

# The block's own scripts with the grade's clock, port budgets and folders. The
# outline is that of release 1.1, so utilization is reported, not targeted;
# the placement is new, so the base digest of 1.1 does not apply.
GRADE_1G_CHECK_TARGETS = check-clock-tree check-layers check-utilization check-spares check-scan-shift check-reset \
                         check-timing-models
GRADE_1G_CHECK_VARS = CHECK_DIR=$(GRADE_1G_DIR)/checks CHECK_SDC_func=constraints/1g/func.sdc CHECK_UTILIZATION= \
                      MODEL_CHECK_PERIOD_func=1000.0 MODEL_CHECK_INPUT_DELAY_func=450.0 MODEL_CHECK_OUTPUT_DELAY_func=500.0 \
                      CHECK_TARGETS="$(GRADE_1G_CHECK_TARGETS)"

1g-own-checks: $(GRADE_1G_STAMP)
	@$(GRADE_1G_MAKE) layout handoff
	@$(GRADE_1G_MAKE) own-checks $(GRADE_1G_CHECK_VARS)

# ==============================================================================
# Layer digest of release 1.3
# ==============================================================================

# Written from the GDS of the grade's sign-off in run R19, and compared with
# every rebuild of that layout, as the layers of 1.1 and 1.2 are
GRADE_1G_GDS          = $(GRADE_1G_DIR)/13_final.gds
GRADE_1G_LAYER_DIGEST = handoff/1g/$(DESIGN)_layers.digest

$(eval $(call layer_digest_targets,1g,GRADE_1G_MAKE,$(GRADE_1G_GDS),$(GRADE_1G_LAYER_DIGEST),$(GRADE_1G_STAMP)))

# ==============================================================================
# Sign-off of the grade
# ==============================================================================

# The sign-off run goes on after a miss of the own checks, so that both
# verdicts are on record; the target then fails on the own checks
1g-signoff: $(GRADE_1G_STAMP)
	@$(GRADE_1G_MAKE) layout handoff equiv-final power-sources-check
	@$(MAKE) --no-print-directory 1g-check-layer-digest
	@status=0; $(MAKE) --no-print-directory 1g-own-checks || status=$$?; \
	signoff run $(GRADE_1G_CONFIG) --out $(GRADE_1G_DIR)/signoff/price_index_1g || exit $$?; \
	if [ $$status -ne 0 ]; then echo "1g: own checks FAIL"; exit $$status; fi

1g-signoff-record: $(GRADE_1G_STAMP)
	@$(GRADE_1G_MAKE) layout handoff
	signoff run $(GRADE_1G_CONFIG) --record --out $(GRADE_1G_DIR)/signoff/price_index_1g

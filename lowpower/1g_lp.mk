# ------------------------------------------------------------------------------
# 1g_lp.mk
# Release 1.6: the 1 GHz grade with gated SRAM clocks
# ------------------------------------------------------------------------------
# Included by the top Makefile after lowpower/lp.mk. Targets are named 1g-lp-*;
# make takes the rule with the shortest stem, so they never reach the grade's
# 1g-* rule.

.PHONY: 1g-lp-src

LP1G_DIR      := build/1g_lp
LP1G_SRC      := $(LP1G_DIR)/src
LP1G_PATCHES  := $(sort $(wildcard lowpower/1g_lp/*.patch))
LP1G_STAMP    := $(LP1G_SRC)/patched.txt
LP1G_SETTINGS := flow/settings_1g.mk flow/settings_1g_lp.mk
LP1G_CONFIG   := signoff/price_index_1g_lp.toml
LP1G_DESIGN   := lowpower/1g_lp/design.json
LP1G_MAKE      = $(MAKE) --no-print-directory GRADE_SETTINGS="$(LP1G_SETTINGS)"

# ==============================================================================
# Sources of release 1.6
# ==============================================================================

# Release 1.5's copy (the patched copy of release 1.2 with 1.5's patches), and
# then the release's own patches in name order
1g-lp-src: $(LP1G_STAMP)

# The list of patches is rewritten only when it changes, so that a patch taken
# away also renews the copy
LP1G_PATCH_LIST := $(LP1G_DIR)/patches.txt

$(LP1G_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LP_PATCHES) $(LP1G_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(LP1G_STAMP): $(ECO1_STAMP) $(LP_PATCHES) $(LP1G_PATCHES) $(LP1G_PATCH_LIST)
	$(call copy_of_1_2,$(LP1G_SRC),$(LP_PATCHES) $(LP1G_PATCHES),1g-lp)
	@printf '%s\n' $(ECO1_PATCHES) $(LP_PATCHES) $(LP1G_PATCHES) > $@
	@echo "1g-lp: sources of release 1.6 in $(LP1G_SRC)"

# ==============================================================================
# Flow and checks of release 1.6
# ==============================================================================

# Any flow or check target of the block, run with the grade's settings and the
# release's over the block's: make 1g-lp-place, make 1g-lp-check-floorplan
1g-lp-%: $(LP1G_STAMP)
	@$(LP1G_MAKE) $*

# ==============================================================================
# Function of the release's copy
# ==============================================================================

.PHONY: 1g-lp-function 1g-lp-own-checks 1g-lp-signoff 1g-lp-signoff-record

# The locked testbench with the patch of 1.2 and the cases of its model, at
# the grade's period of 1.0 ns
1g-lp-function: $(LP1G_STAMP)
	signoff run $(LP1G_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP1G_DIR)/signoff/function

# ==============================================================================
# Own checks on the release's layout
# ==============================================================================

# The grade's own scripts with the release's folders, and the LVT gate's model
# in the reset check as in release 1.5
LP1G_CHECK_VARS = $(subst $(GRADE_1G_DIR)/,$(LP1G_DIR)/,$(GRADE_1G_CHECK_VARS)) \
                  CHECK_RTL_MODELS=tests/models/lvt_cells.sv

1g-lp-own-checks: $(LP1G_STAMP)
	@$(LP1G_MAKE) layout handoff
	@$(LP1G_MAKE) own-checks $(LP1G_CHECK_VARS)

# ==============================================================================
# Sign-off of release 1.6
# ==============================================================================

# The sign-off run goes on after a miss of the own checks, so that both
# verdicts are on record; the target then fails on the own checks
1g-lp-signoff: $(LP1G_STAMP)
	@$(LP1G_MAKE) layout handoff equiv-final power-sources-check
	@status=0; $(MAKE) --no-print-directory 1g-lp-own-checks || status=$$?; \
	signoff run $(LP1G_CONFIG) --out $(LP1G_DIR)/signoff/price_index_1g_lp || exit $$?; \
	if [ $$status -ne 0 ]; then echo "1g-lp: own checks FAIL"; exit $$status; fi

1g-lp-signoff-record: $(LP1G_STAMP)
	@$(LP1G_MAKE) layout handoff
	signoff run $(LP1G_CONFIG) --record --out $(LP1G_DIR)/signoff/price_index_1g_lp

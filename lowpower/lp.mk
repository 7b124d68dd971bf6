# ------------------------------------------------------------------------------
# lp.mk
# Release 1.5: gated SRAM clocks on release 1.2
# ------------------------------------------------------------------------------
# Included by the top Makefile after derivative/compact.mk.

.PHONY: lp-src

LP_DIR      := build/lp
LP_SRC      := $(LP_DIR)/src
LP_PATCHES  := $(sort $(wildcard lowpower/lp/*.patch))
LP_STAMP    := $(LP_SRC)/patched.txt
LP_SETTINGS := flow/settings_lp.mk
LP_CONFIG   := signoff/price_index_lp.toml
LP_MAKE      = $(MAKE) --no-print-directory GRADE_SETTINGS=$(LP_SETTINGS)

# ==============================================================================
# Sources of release 1.5
# ==============================================================================

# The patched copy of release 1.2, with its cases, and then the release's own
# patches in name order
lp-src: $(LP_STAMP)

# The list of patches is rewritten only when it changes, so that a patch taken
# away also renews the copy
LP_PATCH_LIST := $(LP_DIR)/patches.txt

$(LP_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LP_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(LP_STAMP): $(ECO1_STAMP) $(LP_PATCHES) $(LP_PATCH_LIST)
	$(call copy_of_1_2,$(LP_SRC),$(LP_PATCHES),lp)
	@printf '%s\n' $(ECO1_PATCHES) $(LP_PATCHES) > $@
	@echo "lp: sources of release 1.5 in $(LP_SRC)"

# ==============================================================================
# Flow and checks of release 1.5
# ==============================================================================

# Any flow or check target of the block, run with the release's settings over
# the block's: make lp-place, make lp-check-floorplan
lp-%: $(LP_STAMP)
	@$(LP_MAKE) $*

# ==============================================================================
# Function of the release's copy
# ==============================================================================

.PHONY: lp-function lp-own-checks lp-signoff lp-signoff-record

# The locked testbench with the patch of 1.2 and the cases of its model
lp-function: $(LP_STAMP)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP_DIR)/signoff/function

# The formal proofs of the surviving mutants on the release's copy, which
# release 1.6's copy equals file for file. Outside CI, like make formal-mutants.
.PHONY: formal-mutants-lp
formal-mutants-lp: $(LP_STAMP)
	$(MAKE) --no-print-directory formal-mutants FORMAL_DIR=build/formal_lp FORMAL_RTL=$(LP_SRC)/rtl

# ==============================================================================
# Own checks on the release's layout
# ==============================================================================

# The block's own scripts with the release's folders. The outline is that of
# release 1.1, so utilization is reported, not targeted; the placement is new,
# so the base digest of 1.1 does not apply.
LP_CHECK_TARGETS = check-clock-tree check-layers check-utilization check-spares check-scan-shift check-reset \
                   check-timing-models
LP_CHECK_VARS = CHECK_DIR=$(LP_DIR)/checks CHECK_UTILIZATION= CHECK_RTL_MODELS=tests/models/lvt_cells.sv \
                CHECK_TARGETS="$(LP_CHECK_TARGETS)"

lp-own-checks: $(LP_STAMP)
	@$(LP_MAKE) layout handoff
	@$(LP_MAKE) own-checks $(LP_CHECK_VARS)

# ==============================================================================
# Layer digest of release 1.5
# ==============================================================================

# Written from the GDS of release 1.5's sign-off in run R29, and compared with
# every rebuild of that layout, as the layers of 1.1 to 1.4 are
LP_GDS          = $(LP_DIR)/13_final.gds
LP_LAYER_DIGEST = handoff/lp/$(DESIGN)_layers.digest

$(eval $(call layer_digest_targets,lp,LP_MAKE,$(LP_GDS),$(LP_LAYER_DIGEST),$(LP_STAMP)))

# ==============================================================================
# Sign-off of release 1.5
# ==============================================================================

# The sign-off run goes on after a miss of the own checks, so that both
# verdicts are on record; the target then fails on the own checks
lp-signoff: $(LP_STAMP)
	@$(LP_MAKE) layout handoff equiv-final power-sources-check
	@$(MAKE) --no-print-directory lp-check-layer-digest
	@status=0; $(MAKE) --no-print-directory lp-own-checks || status=$$?; \
	signoff run $(LP_CONFIG) --out $(LP_DIR)/signoff/price_index_lp || exit $$?; \
	if [ $$status -ne 0 ]; then echo "lp: own checks FAIL"; exit $$status; fi

lp-signoff-record: $(LP_STAMP)
	@$(LP_MAKE) layout handoff
	signoff run $(LP_CONFIG) --record --out $(LP_DIR)/signoff/price_index_lp

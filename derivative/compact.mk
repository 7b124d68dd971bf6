# ------------------------------------------------------------------------------
# compact.mk
# Release 1.4: the narrow derivative of release 1.2
# ------------------------------------------------------------------------------
# Included by the top Makefile after grade/1g.mk.

.PHONY: compact-src

COMPACT_DIR      := build/compact
COMPACT_SRC      := $(COMPACT_DIR)/src
COMPACT_PATCHES  := $(sort $(wildcard derivative/compact/*.patch))
COMPACT_STAMP    := $(COMPACT_SRC)/patched.txt
COMPACT_SETTINGS := flow/settings_compact.mk
COMPACT_CONFIG   := signoff/price_index_compact.toml
COMPACT_MAKE      = $(MAKE) --no-print-directory GRADE_SETTINGS=$(COMPACT_SETTINGS)

# ==============================================================================
# Sources of the derivative
# ==============================================================================

# The patched copy of release 1.2, with its cases, and then the derivative's
# own patches in name order
compact-src: $(COMPACT_STAMP)

# The list of patches is rewritten only when it changes, so that a patch taken
# away also renews the copy
COMPACT_PATCH_LIST := $(COMPACT_DIR)/patches.txt

$(COMPACT_PATCH_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(COMPACT_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(COMPACT_STAMP): $(ECO1_STAMP) $(COMPACT_PATCHES) $(COMPACT_PATCH_LIST)
	$(call copy_of_1_2,$(COMPACT_SRC),$(COMPACT_PATCHES),compact)
	@printf '%s\n' $(ECO1_PATCHES) $(COMPACT_PATCHES) > $@
	@echo "compact: sources of the derivative in $(COMPACT_SRC)"

# ==============================================================================
# Flow and checks of the derivative
# ==============================================================================

# Any flow or check target of the block, run with the derivative's settings
# over the block's: make compact-place, make compact-check-floorplan
compact-%: $(COMPACT_STAMP)
	@$(COMPACT_MAKE) $*

# ==============================================================================
# Function of the derivative's copy
# ==============================================================================

.PHONY: compact-function compact-own-checks compact-signoff compact-signoff-record

# The locked testbench with the patch of 1.2 and the cases of its model
compact-function: $(COMPACT_STAMP)
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out $(COMPACT_DIR)/signoff/function

# ==============================================================================
# Own checks on the derivative's layout
# ==============================================================================

# The block's own scripts with the derivative's folders. Its outline is the
# slot's, so utilization is reported, not targeted.
COMPACT_CHECK_TARGETS = check-clock-tree check-layers check-utilization check-spares check-scan-shift check-reset \
                        check-timing-models
COMPACT_CHECK_VARS = CHECK_DIR=$(COMPACT_DIR)/checks CHECK_UTILIZATION= CHECK_TARGETS="$(COMPACT_CHECK_TARGETS)"

compact-own-checks: $(COMPACT_STAMP)
	@$(COMPACT_MAKE) layout handoff
	@$(COMPACT_MAKE) own-checks $(COMPACT_CHECK_VARS)

# ==============================================================================
# Layer digest of release 1.4
# ==============================================================================

# Written from the GDS of the derivative's sign-off in run R24, and compared
# with every rebuild of that layout, as the layers of 1.1 to 1.3 are
COMPACT_GDS          = $(COMPACT_DIR)/13_final.gds
COMPACT_LAYER_DIGEST = handoff/compact/$(DESIGN)_layers.digest

$(eval $(call layer_digest_targets,compact,COMPACT_MAKE,$(COMPACT_GDS),$(COMPACT_LAYER_DIGEST),$(COMPACT_STAMP)))

# ==============================================================================
# Sign-off of the derivative
# ==============================================================================

# The sign-off run goes on after a miss of the own checks, so that both
# verdicts are on record; the target then fails on the own checks
compact-signoff: $(COMPACT_STAMP)
	@$(COMPACT_MAKE) layout handoff equiv-final power-sources-check
	@$(MAKE) --no-print-directory compact-check-layer-digest
	@status=0; $(MAKE) --no-print-directory compact-own-checks || status=$$?; \
	signoff run $(COMPACT_CONFIG) --out $(COMPACT_DIR)/signoff/price_index_compact || exit $$?; \
	if [ $$status -ne 0 ]; then echo "compact: own checks FAIL"; exit $$status; fi

compact-signoff-record: $(COMPACT_STAMP)
	@$(COMPACT_MAKE) layout handoff
	signoff run $(COMPACT_CONFIG) --record --out $(COMPACT_DIR)/signoff/price_index_compact

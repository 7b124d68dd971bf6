# ------------------------------------------------------------------------------
# digest.mk
# Digest of the placed base layers and its check
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, and reads the settings
# of flow/flow.mk and the TOOL_VERSIONS command of tools/tools.mk.

.PHONY: base-digest check-base-digest base-digest-update check-base-digest-moved

DIGEST_DEF       ?= $(FLOW_DIR)/13_final.def
DIGEST_BUILT      = $(REPORT_DIR)/base.digest
DIGEST_TOOLS      = $(REPORT_DIR)/tool_versions.txt
DIGEST_COMMITTED  = handoff/$(DESIGN)_base.digest
DIGEST_LEFS       = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# ==============================================================================
# Digest of the final layout
# ==============================================================================

# Written anew on every call, because a tool can change without any file of
# the build changing
base-digest: $(DIGEST_DEF)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(DIGEST_BUILT) $(DIGEST_TOOLS)
	@$(if $(TOOL_VERSIONS),( $(TOOL_VERSIONS) ),echo "no TOOL_VERSIONS command in tools/tools.mk" >&2; false) \
	  > $(DIGEST_TOOLS)
	@python3 scripts/base_digest.py write --def $(DIGEST_DEF) --lef $(DIGEST_LEFS) --gds $(CELL_GDS) \
	  --tools $(DIGEST_TOOLS) --out $(DIGEST_BUILT)

check-base-digest: base-digest
	@python3 scripts/base_digest.py compare --committed $(DIGEST_COMMITTED) --built $(DIGEST_BUILT)

# The committed digest is renewed by hand, with the release that it records
base-digest-update: base-digest
	cp $(DIGEST_BUILT) $(DIGEST_COMMITTED)

# ==============================================================================
# Seen to fail
# ==============================================================================

# The first standard cell of the final DEF, or DIGEST_MOVED_CELL, is moved
# east by one site in a copy. The comparison with the digest of the unchanged
# DEF must fail and name the row of that cell.
DIGEST_MOVED_DIR   = $(FLOW_DIR)/digest_moved
DIGEST_MOVED_CELL ?=

check-base-digest-moved: base-digest
	@mkdir -p $(DIGEST_MOVED_DIR)
	@awk -v cell='$(DIGEST_MOVED_CELL)' -v note=$(DIGEST_MOVED_DIR)/moved.txt ' \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^ROW / && !step { step = $$12 } \
	  /^COMPONENTS / { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && (cell == "" ? $$3 !~ /^(FILLER|TAPCELL)/ : $$2 == cell) { \
	    for (i = 4; i <= NF; i++) if ($$i == "PLACED") { \
	      printf "moved %s (%s) from x %.3f to %.3f um at y %.3f um\n", $$2, $$3, $$(i + 2) / units, \
	        ($$(i + 2) + step) / units, $$(i + 3) / units > note; \
	      $$(i + 2) += step; $$0 = "    " $$0; done = 1; break } } \
	  { print } \
	  END { if (!done) exit 1 }' $(DIGEST_DEF) > $(DIGEST_MOVED_DIR)/13_final.def
	@cat $(DIGEST_MOVED_DIR)/moved.txt
	@python3 scripts/base_digest.py write --def $(DIGEST_MOVED_DIR)/13_final.def --lef $(DIGEST_LEFS) \
	  --gds $(CELL_GDS) --tools $(DIGEST_TOOLS) --out $(DIGEST_MOVED_DIR)/base.digest
	@status=0; python3 scripts/base_digest.py compare --committed $(DIGEST_BUILT) \
	  --built $(DIGEST_MOVED_DIR)/base.digest > $(DIGEST_MOVED_DIR)/compare.txt || status=$$?; \
	cat $(DIGEST_MOVED_DIR)/compare.txt; \
	y=$$(sed -n 's/.* at y \([0-9.]*\) um$$/\1/p' $(DIGEST_MOVED_DIR)/moved.txt); \
	if [ $$status -eq 1 ] && grep -q "^base digest: row .* at y $$y um" $(DIGEST_MOVED_DIR)/compare.txt; then \
	  echo "base digest of the moved cell: FAIL as expected, its row at y $$y um named"; \
	else \
	  echo "base digest of the moved cell: the comparison did not fail on the cell's row"; exit 1; \
	fi

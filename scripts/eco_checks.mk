# ------------------------------------------------------------------------------
# eco_checks.mk
# Own checks of the metal-only ECO against the release
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose settings it reads.

.PHONY: check-layer-digest check-masks check-net-wiring check-spares-eco layer-digest-update \
        check-layer-digest-bad check-masks-bad check-net-wiring-bad check-spares-eco-bad

# ==============================================================================
# Layouts under check
# ==============================================================================

ECO_CHECK_DIR          ?= build/eco_checks
ECO_CHECK_BAD_DIR       = $(ECO_CHECK_DIR)/bad

RELEASE_GDS            ?= $(FLOW_DIR)/13_final.gds
RELEASE_DEF            ?= $(FLOW_DIR)/13_final.def
LAYER_DIGEST_COMMITTED  = handoff/$(DESIGN)_layers.digest

ECO1_DEF               ?= build/eco1/13_final.def
ECO1_GDS               ?= build/eco1/13_final.gds
ECO1_SPARES_USED       ?= build/eco1/reports/spares_used.txt
ECO1_NETS_TOUCHED      ?= build/eco1/reports/nets_touched.txt

LAYER_DIGEST = $(CHECK_KLAYOUT_PY) scripts/gds_layers.py

# ==============================================================================
# Layer digest of the released GDS
# ==============================================================================

check-layer-digest: $(RELEASE_GDS) $(LAYER_DIGEST_COMMITTED)
	@$(LAYER_DIGEST) compare --committed $(LAYER_DIGEST_COMMITTED) --gds $(RELEASE_GDS) --lyt $(CHECK_LAYER_MAP)

# The committed digest is renewed by hand, with the release that it records
layer-digest-update: $(RELEASE_GDS)
	@$(LAYER_DIGEST) write --gds $(RELEASE_GDS) --lyt $(CHECK_LAYER_MAP) --out $(LAYER_DIGEST_COMMITTED)

# ==============================================================================
# Masks of the ECO
# ==============================================================================

check-masks: $(ECO1_GDS) $(LAYER_DIGEST_COMMITTED)
	@mkdir -p $(ECO_CHECK_DIR)
	@rm -f $(ECO_CHECK_DIR)/masks.txt
	@$(LAYER_DIGEST) compare --committed $(LAYER_DIGEST_COMMITTED) --gds $(ECO1_GDS) --lyt $(CHECK_LAYER_MAP) \
	  --masks $(ECO_CHECK_DIR)/masks.txt --absent $(CHECK_REMOVED_LAYERS)

# ==============================================================================
# Wiring of the untouched nets
# ==============================================================================

check-net-wiring: $(RELEASE_DEF) $(ECO1_DEF) $(ECO1_NETS_TOUCHED)
	@mkdir -p $(ECO_CHECK_DIR)
	@rm -f $(ECO_CHECK_DIR)/net_wiring.txt
	@python3 scripts/net_wiring.py compare --release $(RELEASE_DEF) --eco $(ECO1_DEF) \
	  --touched $(ECO1_NETS_TOUCHED) --report $(ECO_CHECK_DIR)/net_wiring.txt

# ==============================================================================
# Spare cells of the ECO layout
# ==============================================================================

check-spares-eco: $(ECO1_DEF) $(CHECK_CHAIN_REPORT) $(ECO1_SPARES_USED)
	@mkdir -p $(ECO_CHECK_DIR)
	@rm -f $(ECO_CHECK_DIR)/spares.txt
	@$(call check_spares_run,$(ECO1_DEF),$(ECO_CHECK_DIR)/spares.txt) --used $(ECO1_SPARES_USED)

# ==============================================================================
# Seen to fail
# ==============================================================================

# $(call eco_check_bad_gds,ACTION,NAME[,LAYER,SHIFT]) writes a copy of the released GDS with one edit
eco_check_bad_gds = $(LAYER_DIGEST) edit --gds $(RELEASE_GDS) --lyt $(CHECK_LAYER_MAP) --action $(1) \
  --out $(ECO_CHECK_BAD_DIR)/$(2).gds $(if $(3),--layer $(3)) $(if $(4),--shift $(4))

# $(call eco_check_expect,LOG,PATTERN,MESSAGE) passes when the check ended in 1
# and its log holds the pattern
eco_check_expect = if [ $$status -eq 1 ] && grep -Eq "$(2)" $(1); then \
    echo "$(3): FAIL as expected"; \
  else \
    echo "$(3): the check did not fail as it must (exit $$status)"; exit 1; \
  fi

# $(call layer_digest_bad,GDS,DIGEST,DIR): a cell moved by one site must change
# the layers below M1, and a moved M3 wire M3 alone
define layer_digest_bad
	@rm -rf $(3)
	@mkdir -p $(3)
	@$(LAYER_DIGEST) edit --gds $(1) --lyt $(CHECK_LAYER_MAP) --action move-instance --out $(3)/moved_cell.gds
	@status=0; $(LAYER_DIGEST) compare --committed $(2) --gds $(3)/moved_cell.gds \
	  --lyt $(CHECK_LAYER_MAP) > $(3)/moved_cell.log || status=$$?; \
	rm -f $(3)/moved_cell.gds; \
	cat $(3)/moved_cell.log; \
	$(call eco_check_expect,$(3)/moved_cell.log,^layer digest: layer 7/0 GATE:,layer digest of a moved cell)
	@$(LAYER_DIGEST) edit --gds $(1) --lyt $(CHECK_LAYER_MAP) --action move-shape --out $(3)/m3_wire.gds --layer M3 --shift 0.072
	@status=0; $(LAYER_DIGEST) compare --committed $(2) --gds $(3)/m3_wire.gds \
	  --lyt $(CHECK_LAYER_MAP) > $(3)/m3_wire.log || status=$$?; \
	rm -f $(3)/m3_wire.gds; \
	cat $(3)/m3_wire.log; \
	if [ $$(grep -c '^layer digest: layer' $(3)/m3_wire.log) -ne 1 ]; then status=3; fi; \
	$(call eco_check_expect,$(3)/m3_wire.log,^layer digest: layer [0-9]+/0 M3:,layer digest of a moved M3 wire)
endef

# $(call layer_digest_targets,PREFIX,MAKE,GDS,DIGEST,STAMP) gives a released
# layout's PREFIX-check-layer-digest, PREFIX-check-layer-digest-bad and
# PREFIX-layer-digest-update, which first rebuild its GDS through MAKE
define layer_digest_targets
.PHONY: $(1)-check-layer-digest $(1)-check-layer-digest-bad $(1)-layer-digest-update

$(1)-check-layer-digest: $(5) $(4)
	@$$($(2)) gds
	@$$(LAYER_DIGEST) compare --committed $(4) --gds $(3) --lyt $$(CHECK_LAYER_MAP)

$(1)-check-layer-digest-bad: $(5) $(4)
	@$$($(2)) gds
	$$(call layer_digest_bad,$(3),$(4),$$(ECO_CHECK_BAD_DIR)/$(1)_layers)

$(1)-layer-digest-update: $(5)
	@$$($(2)) gds
	@$$(LAYER_DIGEST) write --gds $(3) --lyt $$(CHECK_LAYER_MAP) --out $(4) --target $(1)-layer-digest-update
endef

check-layer-digest-bad: $(RELEASE_GDS) $(LAYER_DIGEST_COMMITTED)
	$(call layer_digest_bad,$(RELEASE_GDS),$(LAYER_DIGEST_COMMITTED),$(ECO_CHECK_BAD_DIR)/layers)

# A moved cell must fail below M1, a cell drawn anew must fail by name and a
# box on M8 must fail as a removed layer
check-masks-bad: $(RELEASE_GDS) $(LAYER_DIGEST_COMMITTED)
	@rm -rf $(ECO_CHECK_BAD_DIR)/masks
	@mkdir -p $(ECO_CHECK_BAD_DIR)/masks
	@$(call eco_check_bad_gds,move-instance,masks/moved_cell)
	@status=0; $(LAYER_DIGEST) compare --committed $(LAYER_DIGEST_COMMITTED) --gds $(ECO_CHECK_BAD_DIR)/masks/moved_cell.gds \
	  --lyt $(CHECK_LAYER_MAP) --masks $(ECO_CHECK_BAD_DIR)/masks/moved_cell.txt --absent $(CHECK_REMOVED_LAYERS) \
	  > $(ECO_CHECK_BAD_DIR)/masks/moved_cell.log || status=$$?; \
	rm -f $(ECO_CHECK_BAD_DIR)/masks/moved_cell.gds; \
	cat $(ECO_CHECK_BAD_DIR)/masks/moved_cell.log; \
	$(call eco_check_expect,$(ECO_CHECK_BAD_DIR)/masks/moved_cell.log,^mask comparison: layer .* below M1$$,masks of a moved cell)
	@$(call eco_check_bad_gds,change-cell,masks/changed_cell)
	@status=0; $(LAYER_DIGEST) compare --committed $(LAYER_DIGEST_COMMITTED) --gds $(ECO_CHECK_BAD_DIR)/masks/changed_cell.gds \
	  --lyt $(CHECK_LAYER_MAP) --masks $(ECO_CHECK_BAD_DIR)/masks/changed_cell.txt --absent $(CHECK_REMOVED_LAYERS) \
	  > $(ECO_CHECK_BAD_DIR)/masks/changed_cell.log || status=$$?; \
	rm -f $(ECO_CHECK_BAD_DIR)/masks/changed_cell.gds; \
	cat $(ECO_CHECK_BAD_DIR)/masks/changed_cell.log; \
	$(call eco_check_expect,$(ECO_CHECK_BAD_DIR)/masks/changed_cell.log,^mask comparison: cell .*: geometry differs,masks of a changed cell)
	@$(call eco_check_bad_gds,add-shape,masks/m8_shape,M8,1)
	@status=0; $(LAYER_DIGEST) compare --committed $(LAYER_DIGEST_COMMITTED) --gds $(ECO_CHECK_BAD_DIR)/masks/m8_shape.gds \
	  --lyt $(CHECK_LAYER_MAP) --masks $(ECO_CHECK_BAD_DIR)/masks/m8_shape.txt --absent $(CHECK_REMOVED_LAYERS) \
	  > $(ECO_CHECK_BAD_DIR)/masks/m8_shape.log || status=$$?; \
	rm -f $(ECO_CHECK_BAD_DIR)/masks/m8_shape.gds; \
	cat $(ECO_CHECK_BAD_DIR)/masks/m8_shape.log; \
	$(call eco_check_expect,$(ECO_CHECK_BAD_DIR)/masks/m8_shape.log,^mask comparison: layer [0-9/]+ M8: .* removed layer,masks with a box on M8)

# One path of the first routed net is moved by one track in a copy of the
# released DEF, which is compared with the release under an empty list
check-net-wiring-bad: $(RELEASE_DEF)
	@rm -rf $(ECO_CHECK_BAD_DIR)/wiring
	@mkdir -p $(ECO_CHECK_BAD_DIR)/wiring
	@echo "# no touched nets" > $(ECO_CHECK_BAD_DIR)/wiring/nets_touched.txt
	@python3 scripts/net_wiring.py shift --release $(RELEASE_DEF) --touched $(ECO_CHECK_BAD_DIR)/wiring/nets_touched.txt \
	  --out $(ECO_CHECK_BAD_DIR)/wiring/shifted.def | tee $(ECO_CHECK_BAD_DIR)/wiring/shifted.txt
	@status=0; python3 scripts/net_wiring.py compare --release $(RELEASE_DEF) --eco $(ECO_CHECK_BAD_DIR)/wiring/shifted.def \
	  --touched $(ECO_CHECK_BAD_DIR)/wiring/nets_touched.txt --report $(ECO_CHECK_BAD_DIR)/wiring/report.txt \
	  > $(ECO_CHECK_BAD_DIR)/wiring/compare.log || status=$$?; \
	rm -f $(ECO_CHECK_BAD_DIR)/wiring/shifted.def; \
	cat $(ECO_CHECK_BAD_DIR)/wiring/compare.log; \
	net=$$(sed -n 's/^net wiring: net \([^,]*\), one .* path moved .*/\1/p' $(ECO_CHECK_BAD_DIR)/wiring/shifted.txt); \
	$(call eco_check_expect,$(ECO_CHECK_BAD_DIR)/wiring/compare.log,^net wiring: net $$net: wiring differs,net wiring with one path moved)

# The ECO's list without its first spare must fail that spare's own tests,
# and a list with a cell that is no spare must fail on that name
check-spares-eco-bad: $(ECO1_DEF) $(CHECK_CHAIN_REPORT) $(ECO1_SPARES_USED)
	@rm -rf $(ECO_CHECK_BAD_DIR)/spares
	@mkdir -p $(ECO_CHECK_BAD_DIR)/spares
	@spare=$$(grep -v '^#' $(ECO1_SPARES_USED) | awk 'NF { print $$1; exit }'); \
	test -n "$$spare" || { echo "no spare in $(ECO1_SPARES_USED)"; exit 1; }; \
	awk -v spare="$$spare" '!done && $$1 == spare { done = 1; next } { print }' $(ECO1_SPARES_USED) \
	  > $(ECO_CHECK_BAD_DIR)/spares/short.txt; \
	status=0; $(call check_spares_run,$(ECO1_DEF),$(ECO_CHECK_BAD_DIR)/spares/short_report.txt) \
	  --used $(ECO_CHECK_BAD_DIR)/spares/short.txt > $(ECO_CHECK_BAD_DIR)/spares/short.log 2>&1 || status=$$?; \
	grep '^fail' $(ECO_CHECK_BAD_DIR)/spares/short.log || true; \
	$(call eco_check_expect,$(ECO_CHECK_BAD_DIR)/spares/short.log,^fail  $$spare(/|:| ),spare check with $$spare left off the list)
	@{ cat $(ECO1_SPARES_USED); echo "$(CLOCK_ROOT_CELL)"; } > $(ECO_CHECK_BAD_DIR)/spares/long.txt
	@status=0; $(call check_spares_run,$(ECO1_DEF),$(ECO_CHECK_BAD_DIR)/spares/long_report.txt) \
	  --used $(ECO_CHECK_BAD_DIR)/spares/long.txt > $(ECO_CHECK_BAD_DIR)/spares/long.log 2>&1 || status=$$?; \
	grep '^fail' $(ECO_CHECK_BAD_DIR)/spares/long.log || true; \
	$(call eco_check_expect,$(ECO_CHECK_BAD_DIR)/spares/long.log,^fail  $(CLOCK_ROOT_CELL) .* is no spare cell,spare check with $(CLOCK_ROOT_CELL) on the list)

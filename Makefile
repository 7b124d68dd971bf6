# ------------------------------------------------------------------------------
# Makefile
# Build, test, flow and sign-off of price_index
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Sources whose content is unchanged since the last build get that build's
# dates back, so a new checkout redoes only the stages whose inputs changed.
$(info $(shell python3 flow/content_dates.py build/content_dates.json))

SIGNOFF_CONFIG := signoff/price_index.toml
SIGNOFF_DIR    := build/signoff

include tools/tools.mk
include tools/simulator.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/digest.mk
include scripts/drc_windows.mk
include scripts/model_check.mk
include tests/tests.mk
include model/model.mk
include scripts/eco_checks.mk
include eco/eco1.mk
include grade/1g.mk
include derivative/compact.mk
include lowpower/lp.mk
include lowpower/1g_lp.mk
include tests/read_data/read_data.mk
include tests/gating/gating.mk

.PHONY: help ci signoff-function signoff-early signoff signoff-record lock

help:
	@echo "make ci         checks of every landing (README, section Test)"
	@echo "make bench      testbench runs on the RTL"
	@echo "make flow       synthesis to placement, picture and floorplan check"
	@echo "make handoff    GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode, pin order"
	@echo "make handoff-update  the committed views in handoff/ from the built ones"
	@echo "make own-checks the project's own sign-off scripts on the final layout"
	@echo "make base-digest-update  the committed base-layer digest from the built layout (a release only)"
	@echo "make signoff    the whole flow to GDS, the own scripts and the full sign-off of every release"
	@echo "make eco1-signoff  the release 1.2 ECO on the built 1.1 layout, its own scripts and its sign-off"
	@echo "make 1g-signoff    the 1 GHz grade (release 1.3) to GDS, its own scripts and its sign-off"
	@echo "make 1g-TARGET     any flow or check target above with the grade's settings (1g-place, 1g-handoff)"
	@echo "make compact-signoff  the narrow derivative (release 1.4) to GDS, its own scripts and its sign-off"
	@echo "make compact-TARGET   any flow or check target above with the derivative's settings"
	@echo "make lp-signoff    gated SRAM clocks (release 1.5) to GDS, its own scripts and its sign-off"
	@echo "make lp-TARGET     any flow or check target above with release 1.5's settings"
	@echo "make 1g-lp-signoff the 1 GHz grade with gated SRAM clocks (release 1.6) to GDS, its own scripts and its sign-off"
	@echo "make 1g-lp-TARGET  any flow or check target above with release 1.6's settings"
	@echo "make drc-windows DRC_WINDOWS_SEEDS='1 2 ...'  seeded sign-off DRC runs and the windows they read"
	@echo "make model      Murphi models (outside CI)"

# ==============================================================================
# Sign-off runs
# ==============================================================================

lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# Every stage to GDS, the hand-off views, the final proof and the project's own
# scripts, then the whole sign-off run of release 1.1, and the same for the
# release 1.2 ECO on that layout, for the 1 GHz grade, for the narrow
# derivative, for the release with gated SRAM clocks and for the 1 GHz grade
# with gated SRAM clocks. Each run's verdict is its last line.
signoff: layout handoff equiv-final power-sources-check
	$(MAKE) own-checks
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/price_index
	$(MAKE) --no-print-directory eco1-signoff
	$(MAKE) --no-print-directory 1g-signoff
	$(MAKE) --no-print-directory compact-signoff
	$(MAKE) --no-print-directory lp-signoff
	$(MAKE) --no-print-directory 1g-lp-signoff

# The same, recording the main figures into runs/signoff.csv
signoff-record: layout handoff equiv-final
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/price_index

signoff-early: $(FLOW_DIR)/6_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_place.def --out $(SIGNOFF_DIR)/early

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_STEPS = cases-check signoff-function eco1-function place check-floorplan power-sources-check equiv signoff-early \
           1g-function 1g-place 1g-check-floorplan 1g-power-sources-check 1g-equiv 1g-signoff-early \
           compact-place compact-check-floorplan compact-check-floorplan-wrong-die compact-power-sources-check \
           compact-equiv compact-signoff-early \
           lp-function read-data-eco1 read-data-lp read-data-bad gating-lp gating-bad lp-place lp-check-floorplan lp-power-sources-check \
           lp-equiv lp-signoff-early \
           1g-lp-function read-data-1g-lp gating-1g-lp 1g-lp-place 1g-lp-check-floorplan 1g-lp-power-sources-check \
           1g-lp-equiv 1g-lp-signoff-early

.PHONY: ci-steps
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

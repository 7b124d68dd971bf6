# ------------------------------------------------------------------------------
# eco1.mk
# Release 1.2: removal flag as a metal-only ECO
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk and scripts/checks.mk.

.PHONY: eco1-src eco1-function eco1-synth

ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(sort $(wildcard eco/eco1/*.patch))
ECO1_STAMP    := $(ECO1_SRC)/patched.txt
ECO1_RTL       = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_CONFIG   := signoff/price_index_eco1.toml

# ==============================================================================
# Patched copy of the released sources
# ==============================================================================

# The released RTL, testbench, model and case generator stay as they are. The
# copy takes the patches in name order, and its cases come from its own model.
ECO1_BASE_FILES = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) model/price_index_model.py tests/gen_cases.py

eco1-src: $(ECO1_STAMP)

$(ECO1_STAMP): $(ECO1_PATCHES) $(ECO1_BASE_FILES)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/model $(ECO1_SRC)/tests
	@cp -r rtl tb $(ECO1_SRC)/
	@cp model/price_index_model.py $(ECO1_SRC)/model/
	@cp tests/gen_cases.py $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO1_SRC)/model/price_index_model.py
	@python3 $(ECO1_SRC)/tests/gen_cases.py --quiet --out $(ECO1_SRC)/tests/cases
	@printf '%s\n' $(ECO1_PATCHES) > $@
	@echo "eco1: patched sources in $(ECO1_SRC)"

# ==============================================================================
# Function of the patched copy
# ==============================================================================

eco1-function: $(ECO1_STAMP)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/eco1_function

# ==============================================================================
# Patched RTL synthesised with the released settings, for equivalence
# ==============================================================================

eco1-synth: $(ECO1_DIR)/1_synth.v

$(ECO1_DIR)/1_synth.v: $(ECO1_STAMP) $(FUNC_SDC) tools/synth.tcl $(KIT_FILES) $(STAMP_DIR)/synth.txt
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/1_synth
	@echo "eco1: synthesis of the patched RTL"
	@$(call SYNTHESIZE,$@,$(ECO1_DIR)/1_synth,$(FUNC_SDC),$(DESIGN),$(ECO1_RTL)) > $(ECO1_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ECO1_DIR)/logs/1_synth.log; exit 1; }

# ==============================================================================
# Metal-only change on the rebuilt release 1.1 layout
# ==============================================================================

.PHONY: eco1-layout

export ECO1_DIR
export ECO1_BASE_DEF = $(FLOW_DIR)/13_final.def
export DIGEST_COMMITTED DIGEST_BUILT

# The base digest is written anew from the rebuilt layout, and the script
# compares it with the released one before any edit
$(ECO1_DIR)/eco1_patched.def: $(ECO1_BASE_DEF) flow/eco1.py flow/session.py scripts/base_digest.py \
                              $(DIGEST_COMMITTED) $(ECO1_STAMP)
	@$(MAKE) --no-print-directory base-digest
	@mkdir -p $(ECO1_DIR)/logs
	@echo "eco1: spares and rewiring"
	@$(call LAYOUT_PYTHON,flow/eco1.py,$(ECO1_DIR)/logs/eco1_patch.log) > $(ECO1_DIR)/reports/eco1_patch.txt \
	  || { tail -20 $(ECO1_DIR)/reports/eco1_patch.txt $(ECO1_DIR)/logs/eco1_patch.log; exit 1; }

$(ECO1_DIR)/reports/spares_used.txt $(ECO1_DIR)/reports/nets_touched.txt: $(ECO1_DIR)/eco1_patched.def ;

$(ECO1_DIR)/eco1_scratch.def: $(ECO1_DIR)/eco1_patched.def flow/eco1_hold.py
	@echo "eco1: untouched nets held"
	@$(call LAYOUT_PYTHON,flow/eco1_hold.py,$(ECO1_DIR)/logs/eco1_hold.log) > $(ECO1_DIR)/reports/eco1_hold.txt \
	  || { tail -20 $(ECO1_DIR)/reports/eco1_hold.txt $(ECO1_DIR)/logs/eco1_hold.log; exit 1; }

# The router's stages read and write the ECO's own folder
ECO1_ROUTER = FLOW_DIR=$(ECO1_DIR) $(call ROUTER,$(1),$(2))

$(ECO1_DIR)/eco1_scratch_routed.def: $(ECO1_DIR)/eco1_scratch.def flow/eco1_route.tcl $(COMMON_TCL)
	@echo "eco1: route of the touched nets"
	@$(call ECO1_ROUTER,flow/eco1_route.tcl,$(ECO1_DIR)/logs/eco1_route.log) > /dev/null \
	  || { tail -20 $(ECO1_DIR)/logs/eco1_route.log; exit 1; }

$(ECO1_DIR)/eco1_routed.def: $(ECO1_DIR)/eco1_scratch_routed.def $(ECO1_DIR)/eco1_patched.def flow/eco1_splice.py
	@echo "eco1: new wiring spliced in"
	@python3 flow/eco1_splice.py > $(ECO1_DIR)/reports/eco1_splice.txt 2>&1 \
	  || { tail -20 $(ECO1_DIR)/reports/eco1_splice.txt; exit 1; }

# ==============================================================================
# Release 1.2 layout
# ==============================================================================

ECO1_FINAL_INPUT ?= eco1_routed
export ECO1_FINAL_INPUT
export ECO1_CHAIN_LIST = $(REPORT_DIR)/scan_chains.tsv

$(ECO1_DIR)/eco1_final.def: $(ECO1_DIR)/$(ECO1_FINAL_INPUT).def flow/eco1_final.tcl $(COMMON_TCL) $(FUNC_SDC)
	@echo "eco1: final layout and checks"
	@ECO1_SPARES_USED="$$(grep -v '^#' $(ECO1_DIR)/reports/spares_used.txt)" \
	  $(call ECO1_ROUTER,flow/eco1_final.tcl,$(ECO1_DIR)/logs/eco1_final.log) > /dev/null \
	  || { tail -20 $(ECO1_DIR)/logs/eco1_final.log; exit 1; }

$(ECO1_DIR)/eco1_final.v $(ECO1_DIR)/eco1_final.spef $(ECO1_DIR)/eco1_final.sdc: $(ECO1_DIR)/eco1_final.def ;

$(ECO1_DIR)/eco1_final.gds: $(ECO1_DIR)/eco1_final.def flow/gds.py $(KLAYOUT_TECH)
	@echo "eco1: eco1_final.gds"
	@python3 flow/gds.py --def $< --lyt $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --macros $(MACROS) --out $@ > $(ECO1_DIR)/logs/eco1_final_gds.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/eco1_final_gds.log; exit 1; }

eco1-layout: $(ECO1_DIR)/eco1_final.gds

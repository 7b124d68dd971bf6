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

# $(call copy_of_1_2,DIR,PATCHES,NAME): a copy of the patched sources with their
# cases, and then a later release's own patches in name order
define copy_of_1_2
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(1)/
	@for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$(3): $$patch does not apply"; exit 1; }; \
	done
endef

# ==============================================================================
# Function of the patched copy
# ==============================================================================

eco1-function: $(ECO1_STAMP)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/eco1_function

# The formal proofs of the surviving mutants, on the patched copy. Its draws
# left the released RTL's survivors, among them c_insert inverted, whose
# reader is now d_insert. Outside CI, like make formal-mutants.
.PHONY: formal-mutants-eco1
formal-mutants-eco1: $(ECO1_STAMP)
	$(MAKE) --no-print-directory formal-mutants FORMAL_DIR=build/formal_eco1 FORMAL_RTL=$(ECO1_SRC)/rtl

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
export ECO1_BASE_DIGEST = $(REPORT_DIR)/base.digest
export DIGEST_COMMITTED

# The rebuilt GDS must match the released layer digest, and the base digest
# is written anew from the rebuilt layout for the script to compare with the
# released one before any edit
$(ECO1_DIR)/eco1_patched.def: $(ECO1_BASE_DEF) $(RELEASE_GDS) flow/eco1.py flow/session.py scripts/base_digest.py \
                              $(DIGEST_COMMITTED) $(LAYER_DIGEST_COMMITTED) $(ECO1_STAMP)
	@$(MAKE) --no-print-directory check-layer-digest RELEASE_GDS=$(FLOW_DIR)/13_final.gds
	@$(MAKE) --no-print-directory base-digest DIGEST_DEF=$(ECO1_BASE_DEF) DIGEST_BUILT=$(ECO1_BASE_DIGEST)
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@echo "eco1: spares and rewiring"
	@$(call LAYOUT_PYTHON,flow/eco1.py,$(ECO1_DIR)/logs/eco1_patch.log) > $(ECO1_DIR)/reports/eco1_patch.txt \
	  || { tail -20 $(ECO1_DIR)/reports/eco1_patch.txt $(ECO1_DIR)/logs/eco1_patch.log; exit 1; }

$(ECO1_DIR)/reports/spares_used.txt $(ECO1_DIR)/reports/nets_touched.txt $(ECO1_DIR)/reports/registers.txt: \
  $(ECO1_DIR)/eco1_patched.def ;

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

# The touched nets' entries of the scratch route are read into the released
# database, so that every untouched net keeps the wiring that release 1.1's
# flow encoded, and with it the same parasitics
export ECO1_BASE_ODB = $(FLOW_DIR)/13_final.odb

$(ECO1_DIR)/eco1_touched.def: $(ECO1_DIR)/eco1_scratch_routed.def $(ECO1_DIR)/eco1_patched.def flow/eco1_splice.py
	@echo "eco1: new wiring of the touched nets"
	@python3 flow/eco1_splice.py > $(ECO1_DIR)/reports/eco1_splice.txt 2>&1 \
	  || { tail -20 $(ECO1_DIR)/reports/eco1_splice.txt; exit 1; }

$(ECO1_DIR)/12_eco.odb: $(ECO1_DIR)/eco1_touched.def $(ECO1_BASE_ODB) flow/eco1_splice.tcl $(COMMON_TCL)
	@echo "eco1: splice into the released database"
	@$(call ECO1_ROUTER,flow/eco1_splice.tcl,$(ECO1_DIR)/logs/eco1_splice.log) > /dev/null \
	  || { tail -20 $(ECO1_DIR)/logs/eco1_splice.log; exit 1; }

# ==============================================================================
# Release 1.2 layout
# ==============================================================================

# The release 1.1 final stage serves unchanged: it reads the spliced database
# and the chain list from the ECO's folder, writes the layout, netlist and
# parasitics there, and runs the same checks
$(ECO1_DIR)/reports/scan_chains.tsv: $(REPORT_DIR)/scan_chains.tsv
	@mkdir -p $(@D) && cp $< $@

$(ECO1_DIR)/13_final.def: $(ECO1_DIR)/12_eco.odb $(ECO1_DIR)/reports/scan_chains.tsv flow/final.tcl $(COMMON_TCL) $(FUNC_SDC)
	@echo "eco1: final layout and checks"
	@$(call ECO1_ROUTER,flow/final.tcl,$(ECO1_DIR)/logs/13_final.log) > /dev/null \
	  || { tail -20 $(ECO1_DIR)/logs/13_final.log; exit 1; }

$(ECO1_DIR)/13_final.odb $(ECO1_DIR)/13_final.v $(ECO1_DIR)/13_final.spef $(ECO1_DIR)/13_final.sdc: $(ECO1_DIR)/13_final.def ;

$(ECO1_DIR)/13_final.gds: $(ECO1_DIR)/13_final.def flow/gds.py $(KLAYOUT_TECH)
	@echo "eco1: 13_final.gds"
	@python3 flow/gds.py --def $< --lyt $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --macros $(MACROS) --out $@ > $(ECO1_DIR)/logs/13_final_gds.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/13_final_gds.log; exit 1; }

eco1-layout: $(ECO1_DIR)/13_final.gds

# ==============================================================================
# Hand-off views of release 1.2
# ==============================================================================

# The release 1.1 scripts write them from the ECO's folder; the views of 1.1
# in handoff/ stay as released
.PHONY: eco1-handoff eco1-handoff-update

ECO1_HANDOFF_DIR       = $(ECO1_DIR)/handoff
ECO1_HANDOFF_COMMITTED = handoff/eco1
ECO1_HANDOFF_VIEWS     = $(addprefix $(ECO1_HANDOFF_DIR)/$(DESIGN),.lef $(HANDOFF_MODELS) $(HANDOFF_MODES:%=_%.sdc) _pins.csv)
ECO1_HANDOFF_FILES     = $(ECO1_HANDOFF_VIEWS) $(addprefix $(ECO1_HANDOFF_DIR)/$(DESIGN),.v .spef .gds)
ECO1_LAYOUT            = $(ECO1_DIR)/13_final.odb $(ECO1_DIR)/13_final.spef
ECO1_VIEW_SESSION      = FLOW_DIR=$(ECO1_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

eco1-handoff: $(ECO1_HANDOFF_FILES)

eco1-handoff-update: $(ECO1_HANDOFF_VIEWS)
	@mkdir -p $(ECO1_HANDOFF_COMMITTED)
	cp $(ECO1_HANDOFF_VIEWS) $(ECO1_HANDOFF_COMMITTED)/

$(ECO1_HANDOFF_DIR)/$(DESIGN)_ss.lib $(ECO1_HANDOFF_DIR)/$(DESIGN).lef &: $(ECO1_LAYOUT) $(HANDOFF_SDC) flow/handoff.tcl
	@mkdir -p $(ECO1_HANDOFF_DIR)
	@echo "eco1: hand-off views at SS"
	@$(ECO1_VIEW_SESSION) $(call handoff_model,func,SS,$(HANDOFF_SDC),$(ECO1_DIR)/logs/handoff_ss.log)

$(ECO1_HANDOFF_DIR)/$(DESIGN)_ff.lib: $(ECO1_LAYOUT) $(HANDOFF_SDC) flow/handoff.tcl
	@mkdir -p $(ECO1_HANDOFF_DIR)
	@echo "eco1: hand-off views at FF"
	@$(ECO1_VIEW_SESSION) $(call handoff_model,func,FF,$(HANDOFF_SDC),$(ECO1_DIR)/logs/handoff_ff.log)

$(ECO1_HANDOFF_DIR)/$(DESIGN)_shift_ss.lib: $(ECO1_LAYOUT) $(HANDOFF_SHIFT_SDC) flow/handoff.tcl
	@mkdir -p $(ECO1_HANDOFF_DIR)
	@echo "eco1: hand-off model of mode shift at SS"
	@$(ECO1_VIEW_SESSION) $(call handoff_model,shift,SS,$(HANDOFF_SHIFT_SDC),$(ECO1_DIR)/logs/handoff_shift_ss.log)

$(ECO1_HANDOFF_DIR)/$(DESIGN)_shift_ff.lib: $(ECO1_LAYOUT) $(HANDOFF_SHIFT_SDC) flow/handoff.tcl
	@mkdir -p $(ECO1_HANDOFF_DIR)
	@echo "eco1: hand-off model of mode shift at FF"
	@$(ECO1_VIEW_SESSION) $(call handoff_model,shift,FF,$(HANDOFF_SHIFT_SDC),$(ECO1_DIR)/logs/handoff_shift_ff.log)

$(HANDOFF_MODES:%=$(ECO1_HANDOFF_DIR)/$(DESIGN)_%.sdc): $(ECO1_HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc \
                                                       $(ECO1_LAYOUT) flow/handoff.tcl
	@mkdir -p $(@D)
	@echo "eco1: hand-off constraints of mode $*"
	@$(ECO1_VIEW_SESSION) HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< \
	  $(call ROUTER,flow/handoff.tcl,$(ECO1_DIR)/logs/handoff_$*.log) > /dev/null \
	  || { tail -20 $(ECO1_DIR)/logs/handoff_$*.log; exit 1; }

# Pins and their order are those of release 1.1
$(ECO1_HANDOFF_DIR)/$(DESIGN)_pins.csv: $(FLOW_DIR)/$(DESIGN)_pins.csv
	@mkdir -p $(@D) && cp $< $@

$(ECO1_HANDOFF_DIR)/$(DESIGN).%: $(ECO1_DIR)/13_final.%
	@mkdir -p $(@D) && cp $< $@

# ==============================================================================
# Own checks on the release 1.2 layout
# ==============================================================================

# The block's own scripts, each on the ECO's files. The spare check takes the
# list of used spares, and the base digest must still match: the ECO moves no
# cell.
ECO1_CHECK_DIR = build/checks_eco1
ECO1_CHECK_TARGETS = check-clock-tree check-layers check-utilization check-spares-eco check-scan-shift check-reset \
                     check-timing-models check-base-digest check-masks check-net-wiring
ECO1_CHECK_VARS = CHECK_DIR=$(ECO1_CHECK_DIR) CHECK_DEF=$(ECO1_DIR)/13_final.def CHECK_SPEF=$(ECO1_DIR)/13_final.spef \
                  CHECK_GDS=$(ECO1_DIR)/13_final.gds CHECK_NETLIST=$(ECO1_DIR)/13_final.v \
                  CHECK_SYNTH=$(ECO1_DIR)/13_final.v CHECK_RTL="$(ECO1_RTL)" \
                  DIGEST_DEF=$(ECO1_DIR)/13_final.def DIGEST_BUILT=$(ECO1_DIR)/reports/base.digest \
                  MODEL_CHECK_NETLIST=$(ECO1_DIR)/13_final.v MODEL_CHECK_SPEF=$(ECO1_DIR)/13_final.spef \
                  $(foreach view,func_SS func_FF shift_SS shift_FF,MODEL_CHECK_MODEL_$(view)=$(ECO1_HANDOFF_DIR)/$(DESIGN)$(ECO1_MODEL_$(view)).lib) \
                  ECO_CHECK_DIR=$(ECO1_CHECK_DIR) CHECK_TARGETS="$(ECO1_CHECK_TARGETS)"
ECO1_MODEL_func_SS  = _ss
ECO1_MODEL_func_FF  = _ff
ECO1_MODEL_shift_SS = _shift_ss
ECO1_MODEL_shift_FF = _shift_ff

.PHONY: eco1-own-checks
eco1-own-checks: $(ECO1_STAMP) $(ECO1_DIR)/13_final.gds $(ECO1_HANDOFF_FILES)
	@$(MAKE) --no-print-directory own-checks $(ECO1_CHECK_VARS)

# Pictures of the release 1.2 layout, by the release 1.1 script
$(ECO1_DIR)/reports/13_final.png: $(ECO1_DIR)/13_final.def $(POWER_SOURCES) flow/picture.tcl
	@echo "eco1: final picture"
	@FLOW_DIR=$(ECO1_DIR) PICTURE_STAGE=13_final $(call LAYOUT_TCL,flow/picture.tcl,$(ECO1_DIR)/logs/final_picture.log) > /dev/null \
	  || { tail -20 $(ECO1_DIR)/logs/final_picture.log; exit 1; }

eco1-layout: $(ECO1_DIR)/reports/13_final.png

# ==============================================================================
# Layer digest of release 1.2
# ==============================================================================

# Written from the GDS of the release 1.2 sign-off, and compared with every
# rebuild of that layout, as the release 1.1 layers are
.PHONY: eco1-check-layer-digest eco1-check-layer-digest-bad eco1-layer-digest-update

ECO1_LAYER_DIGEST = handoff/eco1/$(DESIGN)_layers.digest

eco1-check-layer-digest: $(ECO1_DIR)/13_final.gds $(ECO1_LAYER_DIGEST)
	@$(LAYER_DIGEST) compare --committed $(ECO1_LAYER_DIGEST) --gds $(ECO1_DIR)/13_final.gds --lyt $(CHECK_LAYER_MAP)

eco1-check-layer-digest-bad: $(ECO1_DIR)/13_final.gds $(ECO1_LAYER_DIGEST)
	$(call layer_digest_bad,$(ECO1_DIR)/13_final.gds,$(ECO1_LAYER_DIGEST),$(ECO_CHECK_BAD_DIR)/eco1_layers)

eco1-layer-digest-update: $(ECO1_DIR)/13_final.gds
	@$(LAYER_DIGEST) write --gds $(ECO1_DIR)/13_final.gds --lyt $(CHECK_LAYER_MAP) --out $(ECO1_LAYER_DIGEST) --target eco1-layer-digest-update

# ==============================================================================
# Sign-off of release 1.2
# ==============================================================================

.PHONY: eco1-equiv-final eco1-signoff eco1-signoff-record

# The ECO's routed netlist against the patched RTL, by the release 1.1 proof
eco1-equiv-final: $(ECO1_DIR)/13_final.v $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/reports/registers.txt
	@echo "eco1: equivalence of the final netlist"
	@EQUIV_REGISTERS=$(ECO1_DIR)/reports/registers.txt EQUIV_SYNTH_NETLIST=$(ECO1_DIR)/1_synth.v \
	  bash tools/equiv.sh $(ECO1_DIR)/equiv_final $(ECO1_DIR)/13_final.v $(ECO1_DIR)/1_synth/stages $(DESIGN) \
	  "$(SS_LIBS) $(MACRO_LIBS)" "$(EQUIV_REMOVED_PORTS)" $(ECO1_RTL)

eco1-signoff: eco1-layout eco1-handoff eco1-synth eco1-equiv-final eco1-check-layer-digest
	$(MAKE) --no-print-directory eco1-own-checks
	signoff run $(ECO1_CONFIG) --out $(SIGNOFF_DIR)/price_index_eco1

eco1-signoff-record: eco1-layout eco1-handoff eco1-synth
	signoff run $(ECO1_CONFIG) --record --out $(SIGNOFF_DIR)/price_index_eco1

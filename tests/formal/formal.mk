# ------------------------------------------------------------------------------
# formal.mk
# Proofs that the surviving mutants change no output
# ------------------------------------------------------------------------------
# From the repository root: make formal-mutants. Every file goes under
# build/formal/. Each proof can take several minutes, and make -j runs them
# side by side at one core each.

.PHONY: formal-mutants

FORMAL_DIR      ?= build/formal
FORMAL_RTL      ?= rtl
FORMAL_SOURCES  := $(wildcard $(FORMAL_RTL)/*.sv) tests/formal/cells.sv tests/formal/miter_top.sv \
                   tests/formal/miter.tcl tests/formal/miter.sby tests/formal/mutate.py

# Survivors of the sign-off draws that no port sequence can reveal
FORMAL_MUTANTS  := d_instrument_q3 d_status_q2 d_delay_phase2 c_insert_q \
                   root_found_phase2 mid_fresh_reset

# Seen at the ports, so its proof must fail
FORMAL_OBSERVED := d_instrument_out3

FORMAL_NAMES    := $(FORMAL_MUTANTS) $(FORMAL_OBSERVED)
.SECONDARY: $(foreach name,$(FORMAL_NAMES),$(FORMAL_DIR)/$(name)/miter.il $(FORMAL_DIR)/$(name)/proof/status)

formal-mutants: $(addprefix formal-mutant-,$(FORMAL_MUTANTS)) \
                $(addprefix formal-observed-,$(FORMAL_OBSERVED))
	@echo "formal-mutants: $(words $(FORMAL_MUTANTS)) proved, $(words $(FORMAL_OBSERVED)) refuted as expected"

# ==============================================================================
# One mutant
# ==============================================================================

# $(FORMAL_DIR)/NAME/proof/status holds the verdict of SBY
$(FORMAL_DIR)/%/miter.il: $(FORMAL_SOURCES)
	rm -rf $(FORMAL_DIR)/$*
	mkdir -p $(FORMAL_DIR)/$*
	python3 tests/formal/mutate.py $* --rtl $(FORMAL_RTL) --out $(FORMAL_DIR)/$*/rtl
	ORIGINAL_RTL=$(FORMAL_RTL) MUTANT_RTL=$(FORMAL_DIR)/$*/rtl MITER=$@.part \
	  yosys -q -l $(FORMAL_DIR)/$*/miter.log -c tests/formal/miter.tcl > /dev/null
	mv $@.part $@

$(FORMAL_DIR)/%/proof/status: $(FORMAL_DIR)/%/miter.il
	cp tests/formal/miter.sby $(FORMAL_DIR)/$*/miter.sby
	cd $(FORMAL_DIR)/$* && sby -f -d proof miter.sby > proof.log 2>&1 || true
	test -s $@ || { echo "$*: no verdict, see $(FORMAL_DIR)/$*/proof.log"; exit 1; }

formal-mutant-%: $(FORMAL_DIR)/%/proof/status
	@if [ "$$(cut -d' ' -f1 $<)" = "PASS" ]; then \
	  echo "$*: PASS, no output or macro pin changes"; \
	else \
	  echo "$*: $$(head -n 1 $<), see $(FORMAL_DIR)/$*/proof.log"; exit 1; \
	fi

formal-observed-%: $(FORMAL_DIR)/%/proof/status
	@if [ "$$(cut -d' ' -f1 $<)" = "FAIL" ]; then \
	  echo "$*: FAIL as expected, counterexample in $(FORMAL_DIR)/$*/proof"; \
	else \
	  echo "$*: $$(head -n 1 $<) where a counterexample was expected"; exit 1; \
	fi

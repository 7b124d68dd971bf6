# ------------------------------------------------------------------------------
# read_data.mk
# SRAM read data taken only after a read
# ------------------------------------------------------------------------------
# Included by the top Makefile after lowpower/lp.mk.

include tools/read_data_sim.mk

.PHONY: read-data-eco1 read-data-lp read-data-1g-lp read-data-bad

READ_DATA_DIR    := build/read_data
READ_DATA_FILES  := tests/read_data/fakeram_array.sv tests/read_data/read_data_check.sv tests/models/lvt_cells.sv
READ_DATA_RUNNER := python3 tests/read_data/read_data_runs.py
READ_DATA_MUTANT := tests/read_data/late_root.patch

# Runs of the design file taken, all of them when empty
READ_DATA_RUNS   ?=

# ==============================================================================
# Bench of one copy
# ==============================================================================

# $(call read_data_files,NAME,SRC): the copy's locked testbench, RTL and macro
# models, with the poisoning array in place of the models' own and the
# checker bound into every SRAM wrapper
define read_data_files
	@mkdir -p $(READ_DATA_DIR)/$(1)
	@{ echo $(2)/tb/price_index_tb.sv; ls $(2)/tb/models/*.sv | grep -v '/fakeram_array\.sv$$'; \
	   printf '%s\n' $(READ_DATA_FILES); ls $(2)/rtl/*.sv; printf -- '-v %s\n' $(BENCH_CELLS); } \
	  > $(READ_DATA_DIR)/$(1)/files.f
endef

# $(call read_data_runs,NAME,DESIGN,CASES,OPTIONS)
read_data_runs = $(READ_DATA_RUNNER) \
                 --simulator "$(call READ_DATA_SIM,$(READ_DATA_DIR)/$(1)/files.f,$(READ_DATA_DIR)/$(1)/cache)" \
                 --design $(2) --cases $(3) --out $(READ_DATA_DIR)/$(1)/runs \
                 $(if $(READ_DATA_RUNS),--runs $(READ_DATA_RUNS)) $(4)

# ==============================================================================
# Release 1.2 and release 1.5
# ==============================================================================

read-data-eco1: $(ECO1_STAMP)
	$(call read_data_files,eco1,$(ECO1_SRC))
	@$(call read_data_runs,eco1,eco/eco1/design.json,$(ECO1_SRC)/tests/cases)

read-data-lp: $(LP_STAMP)
	$(call read_data_files,lp,$(LP_SRC))
	@$(call read_data_runs,lp,lowpower/lp/design.json,$(LP_SRC)/tests/cases)

read-data-1g-lp: $(LP1G_STAMP)
	$(call read_data_files,1g_lp,$(LP1G_SRC))
	@$(call read_data_runs,1g_lp,$(LP1G_DESIGN),$(LP1G_SRC)/tests/cases)

# ==============================================================================
# Bad input: the root bitmap taken again one cycle late
# ==============================================================================

# The copy of release 1.5 with the hazard unit's cycle-2 root fix built from
# RB's read data of cycle 2 in place of the word registered in cycle 1. RB is
# idle in phase 1, so the gated macro still holds that word and the locked
# checks pass. The poisoned runs must fail and name RB alone.
READ_DATA_BAD_SRC    := $(READ_DATA_DIR)/bad/src
READ_DATA_BAD_STAMP  := $(READ_DATA_BAD_SRC)/patched.txt
READ_DATA_BAD_NAMED  := $(READ_DATA_DIR)/bad/named.txt
READ_DATA_BAD_MEMORY := RB

$(READ_DATA_BAD_STAMP): $(LP_STAMP) $(READ_DATA_MUTANT)
	@rm -rf $(READ_DATA_BAD_SRC)
	@mkdir -p $(READ_DATA_BAD_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(READ_DATA_BAD_SRC)/
	@patch -d $(READ_DATA_BAD_SRC) -p1 --no-backup-if-mismatch --quiet < $(READ_DATA_MUTANT) \
	  || { echo "read-data-bad: $(READ_DATA_MUTANT) does not apply to $(LP_SRC)"; exit 1; }
	@printf '%s\n' $(READ_DATA_MUTANT) > $@

read-data-bad: $(READ_DATA_BAD_STAMP)
	$(call read_data_files,bad,$(READ_DATA_BAD_SRC))
	@echo "read-data-bad: locked checks alone"
	@$(call read_data_runs,bad,lowpower/lp/design.json,$(LP_SRC)/tests/cases,--poison none) \
	  || { echo "read-data-bad: the late take fails the locked checks, so it does not test the poison"; exit 1; }
	@echo "read-data-bad: read data poisoned"
	@rm -f $(READ_DATA_BAD_NAMED)
	@status=0; \
	$(call read_data_runs,bad,lowpower/lp/design.json,$(LP_SRC)/tests/cases,--named $(READ_DATA_BAD_NAMED)) \
	  || status=$$?; \
	named="$$(tr '\n' ' ' < $(READ_DATA_BAD_NAMED) 2>/dev/null | sed 's/ $$//')"; \
	if [ $$status -eq 1 ] && [ "$$named" = "$(READ_DATA_BAD_MEMORY)" ]; then \
	  echo "read-data-bad: check failed on the late root take and named $$named, as it must"; \
	else \
	  echo "read-data-bad: check did not fail naming $(READ_DATA_BAD_MEMORY) alone (exit $$status, named: $${named:-none})"; \
	  exit 1; \
	fi

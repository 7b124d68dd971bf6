# ------------------------------------------------------------------------------
# simulator.mk
# Simulator commands of the testbench builds and runs
# ------------------------------------------------------------------------------

BENCH_DIR      ?= build/tb
BENCH_THREADS  ?= 4
BENCH_TOP      := price_index_tb
BENCH_SOURCES  := tb/price_index_tb.sv
BENCH_DESIGN   ?= $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard rtl/*.sv))
BENCH_PERIOD   ?= 1.2412

# The design instantiates clock gates and the clock mux's cells from the
# kit; the gate's model also needs the latch primitive of the buffer file.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS    := $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v

# Runtime options of single runs
BENCH_ARGS_random_start := +verilator+rand+reset+2 +verilator+seed+11

# ==============================================================================
# Two-state build and runs
# ==============================================================================

BENCH_BINARY := $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@test -n "$(wildcard rtl/*.sv)" || { echo "no RTL in rtl/"; exit 1; }
	@test -d "$(CELL_MODEL_DIR)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) $(BENCH_DESIGN) $(addprefix -v ,$(BENCH_CELLS))

.PHONY: bench-build
bench-build: $(BENCH_BINARY)

# $(BENCH_DIR)/NAME.log passes only when its last line is BENCH PASS
bench-run-%: $(BENCH_BINARY)
	status=0; $(BENCH_BINARY) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "^(FIGURE|ERROR)" $(BENCH_DIR)/$*.log | head -n 24 || true; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "$*: BENCH PASS"; \
	else \
	  echo "$*: BENCH FAIL, see $(BENCH_DIR)/$*.log"; exit 1; \
	fi

# ==============================================================================
# Four-state runs
# ==============================================================================

# Every register and memory of the design starts unknown, so any X that
# reaches tob_valid or tob_data after reset fails the compare.
FOUR_STATE_RUNS ?= reset random_start outcomes
FOUR_STATE_DIR  := $(BENCH_DIR)/four_state

$(FOUR_STATE_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_DESIGN)
	@test -n "$(wildcard rtl/*.sv)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(BENCH_SOURCES) $(BENCH_DESIGN) $(addprefix -v ,$(BENCH_CELLS)) > $@

.PHONY: bench-four-state bench-random-start
bench-four-state: $(addprefix bench-four-state-,$(FOUR_STATE_RUNS))
bench-random-start: $(addprefix bench-random-start-,$(FOUR_STATE_RUNS))

# $(call FOUR_STATE_RUN,NAME,LOG,OPTIONS)
FOUR_STATE_RUN = status=0; \
	poppy sim -f $(FOUR_STATE_DIR)/files.f --top $(BENCH_TOP) --threads $(BENCH_THREADS) \
	  --cache $(FOUR_STATE_DIR)/cache -nospecify $(3) +test=$(1) +period_ns=$(BENCH_PERIOD) \
	  > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2); then \
	  echo "$(1) $(4): BENCH PASS"; \
	else \
	  echo "$(1) $(4): BENCH FAIL, see $(2)"; exit 1; \
	fi

bench-four-state-%: $(FOUR_STATE_DIR)/files.f
	$(call FOUR_STATE_RUN,$*,$(FOUR_STATE_DIR)/$*.log,--seed 1,from unknown state)

bench-random-start-%: $(FOUR_STATE_DIR)/files.f
	$(call FOUR_STATE_RUN,$*,$(FOUR_STATE_DIR)/$*.random.log,--seed 7 --two-state=random:7 --two-state-module price_index,from random state)

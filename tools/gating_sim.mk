# ------------------------------------------------------------------------------
# gating_sim.mk
# Simulator command of the gated clock bench runs
# ------------------------------------------------------------------------------

# Run of a file list without timing checks, four-state from an unknown start,
# or with the design two-state from a random start when the fourth argument
# is two-state. The cache keeps the build between the runs of one copy.
# $error lines read "ERROR: file:line: text", and any of them ends the run
# with exit 1.
# $(call GATING_SIM,FILE_LIST,TOP,CACHE_DIR[,two-state])
GATING_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
             --cache $(3) -nospecify $(if $(filter two-state,$(4)),--two-state=random:7 --two-state-module price_index)

# ------------------------------------------------------------------------------
# read_data_sim.mk
# Simulator command of the read-data bench runs
# ------------------------------------------------------------------------------

# Four-state run of a file list from an unknown start, without timing checks.
# The cache keeps the build between the runs of one copy, and errors reported
# by the checker end the run with exit 1.
# $(call READ_DATA_SIM,FILE_LIST,CACHE_DIR)
READ_DATA_SIM = poppy sim -f $(1) --top $(BENCH_TOP) --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
                --cache $(2) -nospecify

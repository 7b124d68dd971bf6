# ------------------------------------------------------------------------------
# poppy.mk
# Simulator commands of the project's own checks
# ------------------------------------------------------------------------------

# Four-state run of a file list from an unknown start, without timing checks
# $(call FOUR_STATE_SIM,FILE_LIST,TOP,WORK_DIR,LOG)
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
                 --cache $(3)/cache -nospecify > $(4) 2>&1

# Gate-level run of a netlist with the kit's cell models, from an unknown
# start and without timing checks
# $(call GATE_SIM,FILE_LIST,TOP)
GATE_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) -nospecify

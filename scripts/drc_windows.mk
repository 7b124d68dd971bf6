# ------------------------------------------------------------------------------
# drc_windows.mk
# Seeded sign-off DRC runs and the windows that they read
# ------------------------------------------------------------------------------
# Included by the top Makefile after scripts/checks.mk, whose settings it reads.
# The sign-off DRC reads a sample of the die's windows a run, and --seed draws
# another sample. Each seed is one sign-off run of drc alone in a folder of its
# own; its windows, verdict and markers are kept in a list and its clips are
# removed (about 1 GB a run). The report joins the default draw and the seeds,
# as run R13 did. Outside CI and make signoff: each run takes about 12 minutes
# on 3 cores, so run them side by side with make -j.

.PHONY: drc-windows

DRC_WINDOWS_DIR    = build/drc_windows
DRC_WINDOWS_SEEDS ?= $(shell seq 1 10)
DRC_WINDOWS_CORES ?= 3
DRC_WINDOWS        = $(CHECK_KLAYOUT_PY) scripts/drc_windows.py --die $(FP_DIE_WIDTH) $(FP_DIE_HEIGHT)
DRC_WINDOWS_LISTS  = $(addprefix $(DRC_WINDOWS_DIR)/lists/drc_,$(addsuffix .txt,default $(DRC_WINDOWS_SEEDS)))

drc-windows: $(DRC_WINDOWS_DIR)/union.txt

$(DRC_WINDOWS_DIR)/union.txt: $(DRC_WINDOWS_LISTS) scripts/drc_windows.py
	$(DRC_WINDOWS) union --report $@ $(DRC_WINDOWS_LISTS)

# The run's last line is its verdict; the list takes the drc check's own
$(DRC_WINDOWS_DIR)/lists/drc_%.txt: $(CHECK_GDS) $(CHECK_DEF) scripts/drc_windows.py
	@mkdir -p $(@D)
	signoff run $(SIGNOFF_CONFIG) --only drc $(if $(filter default,$*),,--seed $*) -j $(DRC_WINDOWS_CORES) \
	  --out $(SIGNOFF_DIR)/drc_$* > $(DRC_WINDOWS_DIR)/drc_$*.log 2>&1 || { tail -5 $(DRC_WINDOWS_DIR)/drc_$*.log; exit 1; }
	@tail -1 $(DRC_WINDOWS_DIR)/drc_$*.log
	$(DRC_WINDOWS) list --lists $(@D) $(SIGNOFF_DIR)/drc_$*
	rm -f $(SIGNOFF_DIR)/drc_$*/drc/window*.gds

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

# Another layout is run with its own configuration, run folder prefix and
# list folder. The GDS and DEF must be those that the configuration reads.
DRC_WINDOWS_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_WINDOWS_OUT    ?= drc_
DRC_WINDOWS_DIR    ?= build/drc_windows
DRC_WINDOWS_GDS    ?= $(CHECK_GDS)
DRC_WINDOWS_DEF    ?= $(CHECK_DEF)
DRC_WINDOWS_SEEDS  ?= $(shell seq 1 10)
DRC_WINDOWS_CORES  ?= 3
DRC_WINDOWS         = $(CHECK_KLAYOUT_PY) scripts/drc_windows.py --die $(FP_DIE_WIDTH) $(FP_DIE_HEIGHT)
DRC_WINDOWS_LISTS   = $(addprefix $(DRC_WINDOWS_DIR)/lists/$(DRC_WINDOWS_OUT),$(addsuffix .txt,default $(DRC_WINDOWS_SEEDS)))

# Nets whose windows every run together must read, as after an ECO; the
# report then fails while one of their windows is unread
DRC_WINDOWS_NETS   ?=
DRC_WINDOWS_TARGETS = $(if $(DRC_WINDOWS_NETS),$(DRC_WINDOWS_DIR)/targets.txt)

drc-windows: $(DRC_WINDOWS_DIR)/union.txt

$(DRC_WINDOWS_DIR)/union.txt: $(DRC_WINDOWS_LISTS) $(DRC_WINDOWS_TARGETS) scripts/drc_windows.py
	$(DRC_WINDOWS) union --report $@ $(if $(DRC_WINDOWS_TARGETS),--targets $(DRC_WINDOWS_TARGETS)) \
	  $(DRC_WINDOWS_LISTS) || { rm -f $@; exit 1; }

$(DRC_WINDOWS_DIR)/targets.txt: $(DRC_WINDOWS_DEF) $(DRC_WINDOWS_NETS) $(TECH_LEF) scripts/drc_windows.py
	@mkdir -p $(@D)
	$(DRC_WINDOWS) nets --def $(DRC_WINDOWS_DEF) --lef $(TECH_LEF) --nets $(DRC_WINDOWS_NETS) --report $@

# The run's last line is its verdict; the list takes the drc check's own
$(DRC_WINDOWS_DIR)/lists/$(DRC_WINDOWS_OUT)%.txt: $(DRC_WINDOWS_GDS) $(DRC_WINDOWS_DEF) scripts/drc_windows.py
	@mkdir -p $(@D)
	signoff run $(DRC_WINDOWS_CONFIG) --only drc $(if $(filter default,$*),,--seed $*) -j $(DRC_WINDOWS_CORES) \
	  --out $(SIGNOFF_DIR)/$(DRC_WINDOWS_OUT)$* > $(DRC_WINDOWS_DIR)/$(DRC_WINDOWS_OUT)$*.log 2>&1 \
	  || { tail -5 $(DRC_WINDOWS_DIR)/$(DRC_WINDOWS_OUT)$*.log; exit 1; }
	@tail -1 $(DRC_WINDOWS_DIR)/$(DRC_WINDOWS_OUT)$*.log
	$(DRC_WINDOWS) list --lists $(@D) $(SIGNOFF_DIR)/$(DRC_WINDOWS_OUT)$*
	rm -f $(SIGNOFF_DIR)/$(DRC_WINDOWS_OUT)$*/drc/window*.gds

# -----------------------------------------------------------------------------
# model.mk
# Murphi model runs, outside CI
# -----------------------------------------------------------------------------

MODEL_BUILD ?= build/model
MODEL_RUNS  ?=

.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	python3 model/murphi/run_models.py --build $(MODEL_BUILD) --threads 4 $(if $(MODEL_RUNS),--only $(MODEL_RUNS))

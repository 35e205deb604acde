# Base check and mask comparison of a metal-only change

ECO := build/eco
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_DIGESTS ?= eco/base_digests.json
FILL_DATATYPE := 22

# layout to judge
ECO_CLUSTER_GDS ?= $(CLUSTER)/fill/$(CLUSTER_TOP).gds
ECO_SLICE_GDS ?= $(SLICE)/fill/$(SLICE_TOP).gds
ECO_CLUSTER_DEF ?= $(CLUSTER)/final/$(CLUSTER_TOP).def
ECO_BASE_LAYOUT = --gds cluster=$(ECO_CLUSTER_GDS) --gds slice=$(ECO_SLICE_GDS) --def cluster=$(ECO_CLUSTER_DEF)

# base check
# A metal-only change must start from a layout that equals the released one,
# layer by layer and cell by cell. eco-base-check judges the layout that is
# there against the digests, without building it.
.PHONY: eco-base-check eco-base-check-under-fill eco-base-digests eco-base-fault eco-masks
eco-base-check:
	$(ECO_PYTHON) scripts/layout_digest.py check --digests $(ECO_DIGESTS) $(ECO_BASE_LAYOUT)

# layout under the fill
# Fill is added to the GDS of both levels alone, so their drawn layers and
# the placement must still equal the digests of the unfilled release with
# every fill datatype left out.
ECO_FILLED_CLUSTER_GDS ?= $(CLUSTER)/fill/$(CLUSTER_TOP).gds
ECO_FILLED_SLICE_GDS ?= $(SLICE)/fill/$(SLICE_TOP).gds
ECO_FILL_LAYOUT = --gds cluster=$(ECO_FILLED_CLUSTER_GDS) --gds slice=$(ECO_FILLED_SLICE_GDS) --def cluster=$(ECO_CLUSTER_DEF)

eco-base-check-under-fill:
	$(ECO_PYTHON) scripts/layout_digest.py check --digests $(ECO_DIGESTS) --skip-datatype $(FILL_DATATYPE) $(ECO_FILL_LAYOUT)

# digests of a release
# Run once on the release run's layout (ECO_CLUSTER_GDS and ECO_SLICE_GDS
# set to the GDS that is handed over), naming that run in ECO_DIGEST_RUN.
# Activ and GatPoly fill are recorded as base layers and metal fill as back
# end, as layout_digest.py sorts every datatype by its layer.
ECO_DIGEST_RUN ?=
ECO_DIGESTS_OUT ?= $(ECO_DIGESTS)

eco-base-digests:
	@if [ -z "$(ECO_DIGEST_RUN)" ]; then echo "FAIL eco-base-digests: set ECO_DIGEST_RUN to the run that made the layout"; exit 1; fi
	$(ECO_PYTHON) scripts/layout_digest.py write $(ECO_BASE_LAYOUT) --run "$(ECO_DIGEST_RUN)" \
	  --commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo -modified) --out $(ECO_DIGESTS_OUT)

# planted fault
# Moves the lowest shape of ECO_FAULT_LAYER in the cluster's top cell by one
# site. The target passes only when the base check finds that layer alone
# changed. Give ECO_FAULT_SKIP=--skip-datatype 22 to plant a drawn shape
# under the fill.
ECO_FAULT_LAYER ?= 1/$(FILL_DATATYPE)
ECO_FAULT_SKIP ?=

eco-base-fault:
	$(ECO_PYTHON) scripts/layout_digest.py plant --gds $(ECO_CLUSTER_GDS) --cell $(CLUSTER_TOP) --layer $(ECO_FAULT_LAYER) \
	  --out $(ECO)/fault/$(CLUSTER_TOP).gds
	$(ECO_PYTHON) scripts/layout_digest.py check --digests $(ECO_DIGESTS) $(ECO_FAULT_SKIP) --expect cluster:$(ECO_FAULT_LAYER) \
	  --gds cluster=$(ECO)/fault/$(CLUSTER_TOP).gds --gds slice=$(ECO_SLICE_GDS) --def cluster=$(ECO_CLUSTER_DEF)

# masks
# The GDS layers whose shapes differ between a layout that equals the
# released one (ECO_BASE_GDS) and a changed one (ECO_CHANGED_GDS). Metal fill
# may differ only on a layer whose drawn shapes the change touches.
ECO_BASE_GDS ?= $(CLUSTER)/fill/$(CLUSTER_TOP).gds
ECO_CHANGED_GDS ?=

eco-masks:
	@if [ -z "$(ECO_CHANGED_GDS)" ]; then echo "FAIL eco-masks: set ECO_CHANGED_GDS to the changed cluster GDS"; exit 1; fi
	@mkdir -p $(ECO)/record
	set -o pipefail; $(ECO_PYTHON) scripts/layout_digest.py masks --digests $(ECO_DIGESTS) \
	  --base cluster=$(ECO_BASE_GDS) --gds cluster=$(ECO_CHANGED_GDS) --csv $(ECO)/record/masks.csv \
	  | tee $(ECO)/record/masks.log

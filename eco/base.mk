# Base check and mask comparison of a metal-only change

ECO := build/eco
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

# base check
# A metal-only change must start from a layout that equals the released one,
# layer by layer and cell by cell. eco-base-check judges the layout that is
# there against eco/base_digests.json, without building it.
ECO_BASE_LAYOUT := --gds cluster=$(CLUSTER)/final/$(CLUSTER_TOP).gds --gds slice=$(SLICE)/final/$(SLICE_TOP).gds \
	--def cluster=$(CLUSTER)/final/$(CLUSTER_TOP).def

.PHONY: eco-base-check eco-masks
eco-base-check:
	$(ECO_PYTHON) scripts/layout_digest.py check --digests eco/base_digests.json $(ECO_BASE_LAYOUT)

# masks
# The GDS layers whose shapes differ between a layout that equals the
# released one (ECO_BASE_GDS) and a changed one (ECO_CHANGED_GDS).
ECO_BASE_GDS ?= $(CLUSTER)/final/$(CLUSTER_TOP).gds
ECO_CHANGED_GDS ?=

eco-masks:
	@if [ -z "$(ECO_CHANGED_GDS)" ]; then echo "FAIL eco-masks: set ECO_CHANGED_GDS to the changed cluster GDS"; exit 1; fi
	@mkdir -p $(ECO)/record
	set -o pipefail; $(ECO_PYTHON) scripts/layout_digest.py masks --digests eco/base_digests.json \
	  --base cluster=$(ECO_BASE_GDS) --gds cluster=$(ECO_CHANGED_GDS) --csv $(ECO)/record/masks.csv \
	  | tee $(ECO)/record/masks.log

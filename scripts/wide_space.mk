# Space beside wide TopMetal2 lines on the merged cluster GDS
# The kit's deck, which the sign-off DRC runs, checks TM2.bR in a two-layer
# form that reports no pair of lines that are both wide, such as a VDD and a
# VSS strap. This check applies the rule to every pair.

WIDE_SPACE := build/wide_space
WIDE_SPACE_PYTHON ?= $(or $(PYTHON_EXE),python3)
WIDE_SPACE_GDS ?= $(CLUSTER)/fill/$(CLUSTER_TOP).gds

.PHONY: wide-space wide-space-fault
wide-space:
	$(WIDE_SPACE_PYTHON) scripts/wide_space.py check --gds $(WIDE_SPACE_GDS) --top $(CLUSTER_TOP) --rule TM2.bR \
	  --layer TopMetal2 --layer-properties $(FILL_LAYERS) --out $(WIDE_SPACE)/check

# planted fault
# A TopMetal2 line 6 um wide is drawn 4 um above a supply strap over 60 um.
# The target passes only when the check reports TM2.bR beside it.
wide-space-fault:
	mkdir -p $(WIDE_SPACE)/fault
	$(WIDE_SPACE_PYTHON) scripts/wide_space.py fault --gds $(WIDE_SPACE_GDS) --top $(CLUSTER_TOP) --layer TopMetal2 \
	  --layer-properties $(FILL_LAYERS) --out $(WIDE_SPACE)/fault/$(CLUSTER_TOP).gds
	$(WIDE_SPACE_PYTHON) scripts/wide_space.py check --gds $(WIDE_SPACE)/fault/$(CLUSTER_TOP).gds --top $(CLUSTER_TOP) \
	  --rule TM2.bR --layer TopMetal2 --layer-properties $(FILL_LAYERS) --expect $(WIDE_SPACE)/fault/$(CLUSTER_TOP).json \
	  --out $(WIDE_SPACE)/fault/check

# Fill seams between the slice and cluster levels

SEAMS := build/seams
SEAMS_THREADS ?= 6
SEAMS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# merged cluster GDS with the fill of both levels
SEAMS_GDS ?= $(CLUSTER)/fill/$(CLUSTER_TOP).gds

# Strips reach 20 um to each side of every slice outline and 20 um in from
# the cluster's edges. The chip places the next cluster mirrored at the east
# edge, so that strip is also checked against its own mirror image.
SEAMS_ARGS = --top $(CLUSTER_TOP) --slice $(SLICE_TOP) --width 20 --abut east --jobs $(SEAMS_THREADS)

.PHONY: fill-seams fill-seams-fault
fill-seams:
	$(SEAMS_PYTHON) scripts/fill_seams.py check --gds $(SEAMS_GDS) $(SEAMS_ARGS) --out $(SEAMS)/check

# planted fault
# One Metal2 fill shape of the slice is moved onto its outline beside the
# cluster's fill. The target passes only when the check reports a Metal2 fill
# rule at that place.
fill-seams-fault:
	$(SEAMS_PYTHON) scripts/fill_seams.py fault --gds $(SEAMS_GDS) --top $(CLUSTER_TOP) --slice $(SLICE_TOP) \
	  --layer Metal2 --out $(SEAMS)/fault/$(CLUSTER_TOP).gds
	$(SEAMS_PYTHON) scripts/fill_seams.py check --gds $(SEAMS)/fault/$(CLUSTER_TOP).gds $(SEAMS_ARGS) \
	  --expect $(SEAMS)/fault/$(CLUSTER_TOP).json --out $(SEAMS)/fault/check

# Cluster placement on a slice stand-in, included after cluster.mk

STANDIN := build/standin
STANDIN_CLUSTER := $(STANDIN)/cluster
STANDIN_VIEWS := $(STANDIN)/slice_views
STANDIN_VIEW_FILES := $(foreach name,lid_slice.lef lid_slice_slow.lib lid_slice_typ.lib lid_slice_fast.lib,$(STANDIN_VIEWS)/$(name))
STANDIN_INPUTS := $(CLUSTER_FLOW)/slice_standin.py $(CLUSTER_FLOW)/slice_box.py $(SLICE_FLOW)/floorplan.py \
	$(SLICE_FLOW)/pdn.tcl rtl/slice/lid_slice.sv constraints/slice.sdc $(LAYOUT_SDC)

# The stand-in's flow is the cluster's own, made again with the cluster's
# build folder moved and the slice views taken from the stand-in, so that it
# never touches the real layout or waits for the routed slice.
STANDIN_MAKE = $(MAKE) --no-print-directory CLUSTER=$(STANDIN_CLUSTER) CLUSTER_BUILD=$(abspath $(STANDIN_CLUSTER)) \
	CLUSTER_SLICE_SOURCES='$(STANDIN_VIEW_FILES)'

.PHONY: standin-views standin-place standin-floorplan-check standin-early standin-fault check-cluster-floorplan

standin-views: $(STANDIN)/stamps/views.done

# slice abstract and timing views from the slice's plan and port budgets
$(STANDIN)/stamps/views.in: FORCE
	$(call content_stamp,$(STANDIN_INPUTS),)

$(STANDIN)/stamps/views.done: $(STANDIN)/stamps/views.in
	rm -rf $(STANDIN_VIEWS)
	python3 $(CLUSTER_FLOW)/slice_standin.py --rtl rtl/slice/lid_slice.sv --sdc constraints/slice.sdc --period-sdc $(LAYOUT_SDC) \
	  --pdn $(SLICE_FLOW)/pdn.tcl --out $(STANDIN_VIEWS)
	touch $@

# cluster synthesis, floorplan and placement
standin-place: $(STANDIN)/stamps/views.done
	$(STANDIN_MAKE) cluster-place

# floorplan check
# check-cluster-floorplan judges the placement that is there, without
# building it first. Set CLUSTER_FLOORPLAN_DEF to judge another DEF.
CLUSTER_FLOORPLAN_DEF ?= $(CLUSTER)/place/$(CLUSTER_TOP).def

check-cluster-floorplan:
	python3 scripts/check_cluster_floorplan.py --def $(CLUSTER_FLOORPLAN_DEF) --config $(CLUSTER_CONFIG) \
	  $(foreach lef,$(STDCELL_LEF) $(CLUSTER_MACRO_LEFS),--lef $(lef))

standin-floorplan-check:
	$(STANDIN_MAKE) check-cluster-floorplan

# early sign-off on the placed stand-in
standin-early:
	signoff run signoff/cluster.toml -D slice_views=$(STANDIN_CLUSTER)/slice_views \
	  --early $(STANDIN_CLUSTER)/place/$(CLUSTER_TOP).def --out $(STANDIN)/signoff_early

# planted fault
# A north slice turned R0 must fail the floorplan check.
STANDIN_FAULT := $(STANDIN)/fault

standin-fault:
	rm -rf $(STANDIN_FAULT) && mkdir -p $(STANDIN_FAULT)
	sed 's/^\(    - u_slice2 lid_slice + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
	  $(STANDIN_CLUSTER)/place/$(CLUSTER_TOP).def > $(STANDIN_FAULT)/$(CLUSTER_TOP).def
	@if cmp -s $(STANDIN_CLUSTER)/place/$(CLUSTER_TOP).def $(STANDIN_FAULT)/$(CLUSTER_TOP).def; then \
	  echo "FAIL the fault was not planted: no u_slice2 in FS"; exit 1; fi
	@set -o pipefail; if $(STANDIN_MAKE) check-cluster-floorplan CLUSTER_FLOORPLAN_DEF=$(STANDIN_FAULT)/$(CLUSTER_TOP).def \
	  2>&1 | tee $(STANDIN_FAULT)/check.log; then echo "FAIL the check passed a north slice in R0"; exit 1; fi
	@grep -q '^FAIL slice u_slice2' $(STANDIN_FAULT)/check.log || { echo "FAIL the check did not name u_slice2"; exit 1; }
	@echo "the check caught the planted fault"

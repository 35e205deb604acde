# Cluster build, included by the top Makefile after tools/flow.mk

CLUSTER := build/cluster
CLUSTER_TOP := lid_cluster
CLUSTER_FLOW := flow/cluster
CLUSTER_CONFIG := $(CLUSTER_FLOW)/config.mk
CLUSTER_SDC := constraints/cluster.sdc constraints/cluster_func.sdc constraints/cluster_shift.sdc
CLUSTER_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
CLUSTER_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CLUSTER_NETLIST := $(CLUSTER)/synth/$(CLUSTER_TOP).v
CLUSTER_WORK := $(CLUSTER)/flow
CLUSTER_RESULTS := $(call layout_results,$(CLUSTER_WORK),$(CLUSTER_TOP))

# Synthesis reads the cluster's own RTL. The slices and the receiver are
# cells of their Liberty views, so the slice RTL and the receiver's stub stay out.
CLUSTER_RTL_ALL := $(shell python3 -c 'import glob, json, sys; print(*[name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))])' design.json)
CLUSTER_RTL := $(filter-out rtl/slice/% rtl/cluster/lid_rx_phy.sv,$(CLUSTER_RTL_ALL))

# slice views
# The slice's abstract of its placed database stands in its views folder
# once the slice flow has written it. Until then a stand-in is made from the
# slice's plan, with the outline and pins it will have.
SLICE_VIEWS ?= build/slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/lid_slice.lef),)
CLUSTER_SLICE_LEF := $(SLICE_VIEWS)/lid_slice.lef
CLUSTER_SLICE_SLOW_LIB := $(SLICE_VIEWS)/lid_slice_slow.lib
CLUSTER_SLICE_FAST_LIB := $(SLICE_VIEWS)/lid_slice_fast.lib
else
CLUSTER_SLICE_LEF := $(CLUSTER)/standin/lid_slice.lef
CLUSTER_SLICE_SLOW_LIB := $(CLUSTER)/standin/lid_slice_slow.lib
CLUSTER_SLICE_FAST_LIB := $(CLUSTER)/standin/lid_slice_fast.lib
endif
export SLICE_VIEW_LEF := $(abspath $(CLUSTER_SLICE_LEF))
export SLICE_VIEW_SLOW_LIB := $(abspath $(CLUSTER_SLICE_SLOW_LIB))
export SLICE_VIEW_FAST_LIB := $(abspath $(CLUSTER_SLICE_FAST_LIB))

CLUSTER_MACRO_LEFS := $(CLUSTER_SRAM_VIEWS)/lef/$(CLUSTER_SRAM).lef $(CLUSTER_SLICE_LEF) views/lid_rx_phy.lef
CLUSTER_LIBS := $(STDCELL_SLOW_LIB) $(CLUSTER_SRAM_VIEWS)/lib/$(CLUSTER_SRAM)_slow_1p08V_125C.lib \
	$(CLUSTER_SLICE_SLOW_LIB) views/lid_rx_phy_slow.lib
CLUSTER_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(CLUSTER_MACRO_LEFS)

.PHONY: cluster-synth cluster-floorplan cluster-place early-cluster ci-cluster

cluster-synth: $(CLUSTER)/stamps/synth.done
cluster-floorplan: $(CLUSTER)/stamps/floorplan.done
cluster-place: $(CLUSTER)/stamps/place.done

# slice stand-in, from the slice's plan
$(CLUSTER)/standin/lid_slice.lef: build/slice/plan/plan.tcl build/slice/plan/outline.mk rtl/slice/lid_slice.sv $(CLUSTER_FLOW)/slice_standin.py
	python3 $(CLUSTER_FLOW)/slice_standin.py --plan build/slice/plan --rtl rtl/slice/lid_slice.sv --out $(@D)

$(CLUSTER)/standin/lid_slice_slow.lib $(CLUSTER)/standin/lid_slice_fast.lib: $(CLUSTER)/standin/lid_slice.lef

# synthesis
$(CLUSTER)/stamps/synth.in: FORCE | $(CLUSTER_SLICE_LEF)
	$(call content_stamp,$(CLUSTER_RTL) $(CLUSTER_SDC) $(CLUSTER_LIBS) tools/synth.tcl,$(SYNTH_WORDS))

$(CLUSTER)/stamps/synth.done: $(CLUSTER)/stamps/synth.in $(CLUSTER_SLICE_LEF) $(CLUSTER_SLICE_SLOW_LIB)
	$(call synthesize,$(CLUSTER_TOP),$(CLUSTER)/synth,$(CLUSTER_RTL),constraints/cluster.sdc,$(CLUSTER_LIBS),$(CLUSTER_LEFS))
	@grep -E '^(cells|registers|area|worst|total)' $(CLUSTER)/synth/results.txt
	touch $@

# floorplan: outline, macros, pins, scan flops and power grid
CLUSTER_FLOORPLAN_INPUTS := $(CLUSTER_NETLIST) $(CLUSTER_MACRO_LEFS) $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/floorplan.mk \
	$(CLUSTER_FLOW)/floorplan.py $(CLUSTER_FLOW)/post_floorplan.tcl $(CLUSTER_FLOW)/pins.tcl $(CLUSTER_FLOW)/regions.tcl \
	$(CLUSTER_FLOW)/macros.tcl $(CLUSTER_FLOW)/rows.tcl $(CLUSTER_FLOW)/pdn.tcl flow/slice/scan_swap.tcl constraints/cluster.sdc

$(CLUSTER)/stamps/floorplan.in: $(CLUSTER)/stamps/synth.done FORCE
	$(call content_stamp,$(CLUSTER_FLOORPLAN_INPUTS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/floorplan.done: $(CLUSTER)/stamps/floorplan.in
	rm -rf $(CLUSTER)/plan $(CLUSTER)/floorplan $(CLUSTER_WORK)
	mkdir -p $(CLUSTER)/plan
	python3 $(CLUSTER_FLOW)/floorplan.py --out $(CLUSTER)/plan $(foreach lef,$(CLUSTER_MACRO_LEFS),--lef $(lef)) \
	  | tee $(CLUSTER)/plan/floorplan.txt
	$(call layout,floorplan,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),\
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan,$(CLUSTER)/floorplan/flow.log)
	$(call write_defs,$(CLUSTER_RESULTS),2_1_floorplan 2_floorplan,$(CLUSTER)/floorplan)
	cp $(CLUSTER)/floorplan/2_floorplan.def $(CLUSTER)/floorplan/$(CLUSTER_TOP).def
	touch $@

# placement: global placement, scan stitch, repair and detailed placement
CLUSTER_PLACE_INPUTS := $(CLUSTER)/floorplan/$(CLUSTER_TOP).def $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/place.mk \
	$(CLUSTER_FLOW)/scan_stitch.tcl $(CLUSTER_FLOW)/timing.tcl flow/slice/checks.tcl $(CLUSTER_SDC) $(CLUSTER_LIBS)

$(CLUSTER)/stamps/place.in: $(CLUSTER)/stamps/floorplan.done FORCE
	$(call content_stamp,$(CLUSTER_PLACE_INPUTS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/place.done: $(CLUSTER)/stamps/place.in
	rm -rf $(CLUSTER)/place
	$(call layout,place,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),do-place,$(CLUSTER)/place/flow.log)
	$(call write_defs,$(CLUSTER_RESULTS),3_place,$(CLUSTER)/place)
	cp $(CLUSTER)/place/3_place.def $(CLUSTER)/place/$(CLUSTER_TOP).def
	$(call write_netlist,$(CLUSTER_RESULTS)/3_place.odb,$(CLUSTER)/place/$(CLUSTER_TOP).v)
	$(call layout_script,layout checks,flow/slice/checks.tcl,$(CLUSTER)/place/checks.log,\
	  CHECK_DB=$(CLUSTER_RESULTS)/3_place.odb CHECK_SDC=constraints/cluster.sdc CHECK_LIBS='$(CLUSTER_LIBS)')
	$(call constraint_check,$(CLUSTER)/place/checks.log)
	$(call layout_script,timing,$(CLUSTER_FLOW)/timing.tcl,$(CLUSTER)/place/timing_func.rpt,\
	  TIMING_DB=$(CLUSTER_RESULTS)/3_place.odb TIMING_SDC=constraints/cluster_func.sdc TIMING_LIBS='$(CLUSTER_LIBS)' \
	  PLATFORM_DIR=$(PLATFORM_DIR))
	@grep -E '^(worst slack|tns)' $(CLUSTER)/place/timing_func.rpt
	touch $@

# constraints and taps of the placed cluster, with the slice views it was placed with
CLUSTER_EARLY_VIEWS := $(if $(wildcard $(SLICE_VIEWS)/lid_slice.lef),,-D slice_views=$(CLUSTER)/standin)

early-cluster: $(CLUSTER)/stamps/place.done
	signoff run signoff/cluster.toml $(CLUSTER_EARLY_VIEWS) --early $(CLUSTER)/place/$(CLUSTER_TOP).def \
	  --out build/signoff_cluster_early

ci-cluster: cluster-place early-cluster

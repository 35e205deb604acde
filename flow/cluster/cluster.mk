# Cluster build, included by the top Makefile after tools/flow.mk

CLUSTER := build/cluster
CLUSTER_TOP := lid_cluster
CLUSTER_FLOW := flow/cluster
CLUSTER_CONFIG := $(CLUSTER_FLOW)/config.mk
CLUSTER_TIMING := $(FLOW_COMMON)/timing.tcl $(CLUSTER_FLOW)/timing_reports.tcl
CLUSTER_SDC := $(LAYOUT_SDC) constraints/cluster_layout.sdc constraints/cluster.sdc constraints/cluster_func.sdc constraints/cluster_shift.sdc
CLUSTER_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
CLUSTER_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CLUSTER_NETLIST := $(CLUSTER)/synth/$(CLUSTER_TOP).v
CLUSTER_WORK := $(CLUSTER)/flow
CLUSTER_RESULTS := $(call layout_results,$(CLUSTER_WORK),$(CLUSTER_TOP))

# Synthesis reads the cluster's own RTL. The receiver is a cell of its
# Liberty view, and each slice a black box with the slice's ports, so the
# netlist never waits for the slice's layout.
CLUSTER_RTL_ALL := $(shell python3 -c 'import glob, json, sys; print(*[name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))])' design.json)
CLUSTER_RTL := $(filter-out rtl/slice/% rtl/cluster/lid_rx_phy.sv,$(CLUSTER_RTL_ALL))
CLUSTER_SLICE_BOX := $(CLUSTER)/box/lid_slice.sv
CLUSTER_SRAM_SLOW_LIB := $(CLUSTER_SRAM_VIEWS)/lib/$(CLUSTER_SRAM)_slow_1p08V_125C.lib
CLUSTER_SRAM_FAST_LIB := $(CLUSTER_SRAM_VIEWS)/lib/$(CLUSTER_SRAM)_fast_1p32V_m55C.lib
CLUSTER_SYNTH_LIBS := $(STDCELL_SLOW_LIB) $(CLUSTER_SRAM_SLOW_LIB) views/lid_rx_phy_slow.lib
CLUSTER_SYNTH_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(CLUSTER_SRAM_VIEWS)/lef/$(CLUSTER_SRAM).lef views/lid_rx_phy.lef

# slice views
# The layout takes the slice's abstract, timing views and GDS from a copy of
# the slice's views folder, made whenever their contents change, so a view
# that the slice's flow writes anew during a run never mixes with the old
# ones. Each stage stamps the copies it reads by content and reruns on a change.
CLUSTER_SLICE_SOURCES := $(foreach name,lid_slice.lef lid_slice_slow.lib lid_slice_typ.lib lid_slice_fast.lib lid_slice.gds,$(SLICE)/views/$(name))
CLUSTER_HAS_SLICE_VIEWS := $(if $(filter-out $(wildcard $(CLUSTER_SLICE_SOURCES)),$(CLUSTER_SLICE_SOURCES)),,1)
CLUSTER_SLICE_VIEWS := $(CLUSTER)/slice_views
CLUSTER_SLICE_LEF := $(CLUSTER_SLICE_VIEWS)/lid_slice.lef
CLUSTER_SLICE_SLOW_LIB := $(CLUSTER_SLICE_VIEWS)/lid_slice_slow.lib
CLUSTER_SLICE_FAST_LIB := $(CLUSTER_SLICE_VIEWS)/lid_slice_fast.lib
CLUSTER_SLICE_GDS := $(CLUSTER_SLICE_VIEWS)/lid_slice.gds

CLUSTER_MACRO_LEFS := $(CLUSTER_SRAM_VIEWS)/lef/$(CLUSTER_SRAM).lef $(CLUSTER_SLICE_LEF) views/lid_rx_phy.lef
CLUSTER_LIBS := $(STDCELL_SLOW_LIB) $(CLUSTER_SRAM_SLOW_LIB) $(CLUSTER_SLICE_SLOW_LIB) views/lid_rx_phy_slow.lib
CLUSTER_FAST_LIBS := $(STDCELL_FAST_LIB) $(CLUSTER_SRAM_FAST_LIB) $(CLUSTER_SLICE_FAST_LIB) views/lid_rx_phy_fast.lib
CLUSTER_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(CLUSTER_MACRO_LEFS)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-final cluster-gds cluster-fill \
	cluster-picture early-cluster early-cluster-synth signoff-cluster clean-cluster

cluster-synth: $(CLUSTER)/stamps/synth.done
cluster-floorplan: $(CLUSTER)/stamps/floorplan.done
cluster-place: $(CLUSTER)/stamps/place.done
cluster-cts: $(CLUSTER)/stamps/cts.done
cluster-grt: $(CLUSTER)/stamps/grt.done
cluster-route: $(CLUSTER)/stamps/route.done
cluster-final: $(CLUSTER)/stamps/final.done
cluster-gds: $(CLUSTER)/stamps/fill.done
cluster-fill: $(CLUSTER)/stamps/fill.done
cluster-picture: $(CLUSTER)/$(CLUSTER_TOP).png

# Views that are missing are built by the slice's flow. Views that stand are
# taken as they are, whoever wrote them.
$(CLUSTER_SLICE_SOURCES) &:
	$(MAKE) --no-print-directory slice-views

$(CLUSTER)/stamps/slice_views.in: $(CLUSTER_SLICE_SOURCES) FORCE
	$(call content_stamp,$(CLUSTER_SLICE_SOURCES),)

$(CLUSTER)/stamps/slice_views.done: $(CLUSTER)/stamps/slice_views.in
	mkdir -p $(CLUSTER_SLICE_VIEWS)
	cp $(CLUSTER_SLICE_SOURCES) $(CLUSTER_SLICE_VIEWS)/
	touch $@

# synthesis
$(CLUSTER_SLICE_BOX): rtl/slice/lid_slice.sv $(CLUSTER_FLOW)/slice_box.py
	python3 $(CLUSTER_FLOW)/slice_box.py --rtl $< --out $@

$(CLUSTER)/stamps/synth.in: $(CLUSTER_SLICE_BOX) FORCE
	$(call content_stamp,$(CLUSTER_SLICE_BOX) $(CLUSTER_RTL) $(CLUSTER_SDC) constraints/cluster_synth.sdc $(CLUSTER_SYNTH_LIBS) tools/synth.tcl,$(SYNTH_WORDS) $(CLUSTER_GATE_EXCEPT))

$(CLUSTER)/stamps/synth.done: $(CLUSTER)/stamps/synth.in
	$(call synthesize,$(CLUSTER_TOP),$(CLUSTER)/synth,$(CLUSTER_SLICE_BOX) $(CLUSTER_RTL),constraints/cluster_synth.sdc,\
	  $(CLUSTER_SYNTH_LIBS),$(CLUSTER_SYNTH_LEFS),$(CLUSTER_GATE_EXCEPT))
	@grep -E '^(cells|registers|area|worst|total)' $(CLUSTER)/synth/results.txt
	touch $@

# floorplan: outline, macros, pins, scan flops and power grid
CLUSTER_FLOORPLAN_INPUTS := $(CLUSTER_NETLIST) $(CLUSTER_MACRO_LEFS) $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/floorplan.mk \
	$(CLUSTER_FLOW)/floorplan.py $(CLUSTER_FLOW)/post_floorplan.tcl $(CLUSTER_FLOW)/pins.tcl $(CLUSTER_FLOW)/regions.tcl \
	$(CLUSTER_FLOW)/macros.tcl $(CLUSTER_FLOW)/rows.tcl $(CLUSTER_FLOW)/pdn.tcl $(CLUSTER_FLOW)/tracks.tcl \
	$(FLOW_COMMON)/scan_swap.tcl $(LAYOUT_SDC) constraints/cluster_layout.sdc constraints/cluster.sdc

$(CLUSTER)/stamps/floorplan.in: $(CLUSTER)/stamps/synth.done $(CLUSTER)/stamps/slice_views.done FORCE
	$(call content_stamp,$(CLUSTER_FLOORPLAN_INPUTS),$(LAYOUT_WORDS))

# A new floorplan starts the flow's work folder afresh, so every later stage
# loses its stamp and runs again.
$(CLUSTER)/stamps/floorplan.done: $(CLUSTER)/stamps/floorplan.in
	rm -rf $(CLUSTER)/plan $(CLUSTER)/floorplan $(CLUSTER_WORK)
	rm -f $(foreach stage,place cts grt route gds,$(CLUSTER)/stamps/$(stage).in)
	mkdir -p $(CLUSTER)/plan
	python3 $(CLUSTER_FLOW)/floorplan.py --out $(CLUSTER)/plan --sources signoff/cluster_common.toml $(foreach lef,$(CLUSTER_MACRO_LEFS),--lef $(lef)) \
	  | tee $(CLUSTER)/plan/floorplan.txt
	$(call layout,floorplan,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),\
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan,$(CLUSTER)/floorplan/flow.log)
	$(call cluster_save,2_1_floorplan 2_floorplan,floorplan)
	touch $@

# $(call cluster_save,STAGES,FOLDER) keeps each stage's database and DEF in
# the stage's folder, the last of them also under the design's name
define cluster_save
	$(call write_defs,$(CLUSTER_RESULTS),$(1),$(CLUSTER)/$(2))
	for stage in $(1); do cp $(CLUSTER_RESULTS)/$$stage.odb $(CLUSTER)/$(2)/; done
	cp $(CLUSTER)/$(2)/$(lastword $(1)).def $(CLUSTER)/$(2)/$(CLUSTER_TOP).def
	cp $(CLUSTER)/$(2)/$(lastword $(1)).odb $(CLUSTER)/$(2)/$(CLUSTER_TOP).odb
endef

# $(call cluster_timing,FOLDER,STAGE,TREE,PARASITICS) reports the timing of a
# stage in both modes at the slow and the fast corner
define cluster_timing
	$(call cluster_corner,$(1),$(2),$(3),$(4),func,slow,$(CLUSTER_LIBS))
	$(call cluster_corner,$(1),$(2),$(3),$(4),func,fast,$(CLUSTER_FAST_LIBS))
	$(call cluster_corner,$(1),$(2),$(3),$(4),shift,slow,$(CLUSTER_LIBS))
	$(call cluster_corner,$(1),$(2),$(3),$(4),shift,fast,$(CLUSTER_FAST_LIBS))
	@for report in func_slow func_fast shift_slow shift_fast; do echo "$$report:"; \
	  grep -E '^(worst slack|tns|cell area|rx capture latency)' $(1)/timing_$$report.rpt; done
endef

define cluster_corner
	$(call layout_script,$(5) timing at $(6),$(FLOW_COMMON)/timing.tcl,$(1)/timing_$(5)_$(6).rpt,\
	  TIMING_DB=$(CLUSTER_RESULTS)/$(2).odb TIMING_SDC='$(if $(filter func,$(5)),$(LAYOUT_SDC)) constraints/cluster_$(5).sdc' TIMING_MODE=$(5) TIMING_TREE=$(3) \
	  TIMING_LIBS='$(7)' TIMING_PARASITICS=$(4) TIMING_SPEF=$(1)/$(5)_$(6).spef \
	  TIMING_REPORTS=$(CLUSTER_FLOW)/timing_reports.tcl PLATFORM_DIR=$(PLATFORM_DIR))
endef

# placement: global placement, scan stitch, repair and detailed placement
CLUSTER_PLACE_INPUTS := $(CLUSTER)/floorplan/$(CLUSTER_TOP).def $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/place.mk \
	$(FLOW_COMMON)/post_global_place.tcl $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/gate_place.tcl $(FLOW_COMMON)/spares.tcl \
	$(CLUSTER_TIMING) $(FLOW_COMMON)/checks.tcl $(CLUSTER_FLOW)/receiver_halo.tcl $(CLUSTER_FLOW)/channel_gates.tcl $(CLUSTER_SDC) \
	$(CLUSTER_LIBS) $(CLUSTER_FAST_LIBS)

$(CLUSTER)/stamps/place.in: $(CLUSTER)/stamps/floorplan.done FORCE
	$(call content_stamp,$(CLUSTER_PLACE_INPUTS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/place.done: $(CLUSTER)/stamps/place.in
	rm -rf $(CLUSTER)/place
	$(call layout,place,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),do-place,$(CLUSTER)/place/flow.log)
	$(call cluster_save,3_place,place)
	$(call write_netlist,$(CLUSTER_RESULTS)/3_place.odb,$(CLUSTER)/place/$(CLUSTER_TOP).v)
	$(call layout_script,layout checks,$(FLOW_COMMON)/checks.tcl,$(CLUSTER)/place/checks.log,\
	  CHECK_DB=$(CLUSTER_RESULTS)/3_place.odb CHECK_SDC=constraints/cluster.sdc CHECK_LIBS='$(CLUSTER_LIBS)' \
	  CHECK_EXTRA=$(CLUSTER_FLOW)/receiver_halo.tcl)
	$(call constraint_check,$(CLUSTER)/place/checks.log)
	$(call cluster_timing,$(CLUSTER)/place,3_place,0,placement)
	touch $@

# clock tree, with timing repaired against the tree's budgets
CLUSTER_CTS_INPUTS := $(CLUSTER)/place/$(CLUSTER_TOP).def $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/cts.mk $(FLOW_COMMON)/cts.mk \
	$(CLUSTER_FLOW)/pre_cts.tcl $(CLUSTER_FLOW)/post_cts.tcl $(CLUSTER_FLOW)/test_hold.tcl $(CLUSTER_FLOW)/sram_read_clock.tcl $(CLUSTER_FLOW)/rx_capture.tcl $(CLUSTER_FLOW)/channel_gates.tcl $(CLUSTER_FLOW)/port_hold.tcl $(CLUSTER_TIMING) $(CLUSTER_SDC)

$(CLUSTER)/stamps/cts.in: $(CLUSTER)/stamps/place.done FORCE
	$(call content_stamp,$(CLUSTER_CTS_INPUTS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/cts.done: $(CLUSTER)/stamps/cts.in
	rm -rf $(CLUSTER)/cts
	$(call layout,cts,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),do-cts,$(CLUSTER)/cts/flow.log)
	$(call cluster_save,4_1_cts,cts)
	$(call write_netlist,$(CLUSTER_RESULTS)/4_1_cts.odb,$(CLUSTER)/cts/$(CLUSTER_TOP).v)
	$(call cluster_timing,$(CLUSTER)/cts,4_1_cts,1,placement)
	touch $@

# global routing, with timing repaired on the routes and antennas mended
CLUSTER_GRT_INPUTS := $(CLUSTER)/cts/$(CLUSTER_TOP).def $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/route.mk \
	$(CLUSTER_FLOW)/pre_global_route.tcl $(CLUSTER_FLOW)/post_global_route.tcl $(CLUSTER_FLOW)/test_hold.tcl $(CLUSTER_FLOW)/port_hold.tcl \
	$(CLUSTER_FLOW)/fastroute.tcl $(CLUSTER_TIMING) $(CLUSTER_SDC)

$(CLUSTER)/stamps/grt.in: $(CLUSTER)/stamps/cts.done FORCE
	$(call content_stamp,$(CLUSTER_GRT_INPUTS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/grt.done: $(CLUSTER)/stamps/grt.in
	rm -rf $(CLUSTER)/grt
	$(call layout,global route,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),do-5_1_grt,$(CLUSTER)/grt/flow.log)
	$(call cluster_save,5_1_grt,grt)
	$(call cluster_timing,$(CLUSTER)/grt,5_1_grt,1,global_routing)
	$(call route_gate,$(CLUSTER)/grt/flow.log,$(foreach report,func_slow func_fast shift_slow shift_fast,$(CLUSTER)/grt/timing_$(report).rpt),$(CLUSTER_ROUTE_SLACK))
	touch $@

# Detailed routing starts only on global routes without overflow whose
# setup and hold slack is no worse than this, in ns.
CLUSTER_ROUTE_SLACK := -0.05

# detailed routing and filler
CLUSTER_ROUTE_INPUTS := $(CLUSTER)/grt/$(CLUSTER_TOP).def $(CLUSTER_CONFIG) $(CLUSTER_FLOW)/route.mk $(FLOW_COMMON)/decap.tcl $(CLUSTER_TIMING) \
	$(CLUSTER_FLOW)/route_check.py $(CLUSTER_FLOW)/lanes.tcl

$(CLUSTER)/stamps/route.in: $(CLUSTER)/stamps/grt.done FORCE
	$(call content_stamp,$(CLUSTER_ROUTE_INPUTS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/route.done: $(CLUSTER)/stamps/route.in
	rm -rf $(CLUSTER)/route
	$(call layout,detailed route,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(CLUSTER)/route/flow.log)
	$(call cluster_save,5_2_route 5_3_fillcell,route)
	set -o pipefail; python3 $(CLUSTER_FLOW)/route_check.py --def $(CLUSTER)/route/$(CLUSTER_TOP).def \
	  --lef views/lid_rx_phy.lef --lef $(CLUSTER_SLICE_LEF) | tee $(CLUSTER)/route/route_check.log
	$(call cluster_timing,$(CLUSTER)/route,5_3_fillcell,1,extracted)
	touch $@

# final database, report and netlist
# The GDS stands in the same folder, so its stamp goes with it.
$(CLUSTER)/stamps/final.done: $(CLUSTER)/stamps/route.done $(FLOW_COMMON)/wire_order.py $(FLOW_COMMON)/extract.tcl
	rm -rf $(CLUSTER)/final $(CLUSTER)/stamps/gds.in
	$(call layout,final,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),\
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(CLUSTER)/final/flow.log)
	$(call cluster_save,6_final,final)
	$(call wire_order,$(CLUSTER)/final/$(CLUSTER_TOP).def,$(CLUSTER_LEFS),$(CLUSTER)/final)
	$(call write_netlist,$(CLUSTER_RESULTS)/6_final.odb,$(CLUSTER)/final/$(CLUSTER_TOP).v)
	$(call cluster_timing,$(CLUSTER)/final,6_final,1,extracted)
	touch $@

# GDS, with the receive SRAMs' and the slices' GDS merged in
# The merge adds the shapes of a cell to those of any cell of the same name
# that it read before. The slices therefore go in through a copy of their GDS
# without the cells that the kit's standard-cell and SRAM GDS also hold, and
# with the slice's via cells renamed apart from the cluster's.
CLUSTER_SLICE_MERGE_GDS := $(CLUSTER)/gds/lid_slice.gds
CLUSTER_KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CLUSTER_SRAM_VIEWS)/gds/$(CLUSTER_SRAM).gds
CLUSTER_SLICE_KIT_GDS := $(PLATFORM_DIR)/gds/$(SLICE_SRAM).gds

$(CLUSTER)/stamps/gds.in: $(CLUSTER)/stamps/final.done FORCE
	$(call content_stamp,$(CLUSTER)/final/$(CLUSTER_TOP).def $(CLUSTER_SLICE_GDS) $(CLUSTER_CONFIG) \
	  $(CLUSTER_FLOW)/slice_gds.py $(CLUSTER_KIT_GDS) $(CLUSTER_SLICE_KIT_GDS),$(LAYOUT_WORDS))

$(CLUSTER)/stamps/gds.done: $(CLUSTER)/stamps/gds.in
	rm -rf $(CLUSTER)/gds $(CLUSTER)/final/$(CLUSTER_TOP).gds
	$(call timed,slice GDS for the merge,$(CLUSTER)/gds/slice_gds.log,\
	  $(or $(PYTHON_EXE),python3) $(CLUSTER_FLOW)/slice_gds.py --gds $(CLUSTER_SLICE_GDS) --top lid_slice \
	  $(foreach gds,$(CLUSTER_KIT_GDS),--merged $(gds)) --kit $(CLUSTER_SLICE_KIT_GDS) --out $(CLUSTER_SLICE_MERGE_GDS))
	$(call layout,gds,$(CLUSTER_CONFIG),$(CLUSTER_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),do-gds,$(CLUSTER)/final/gds.log)
	cp $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER)/final/$(CLUSTER_TOP).gds
	touch $@

# fill
# The cluster fills its own top cell outside the slices, whose GDS holds
# their own fill: Activ outside the cell outlines, Metal1 to TopMetal1 in the
# top region and the channels, and TopMetal2 over everything between its
# straps. The receiver's outline and, below TopMetal2, its halo stay empty,
# and the links and the dose bus are kept clear like the clock wires, since
# they switch in most cycles (physical plan, Fill).
CLUSTER_FILL := $(CLUSTER)/fill/$(CLUSTER_TOP).gds
FILL_QUIET_SPACE := 1.0,0.0
CLUSTER_FILL_OPTIONS := --layers Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 --clock-space 5.0 3.0 $(FILL_SPACES) \
	--block lid_slice=$(SLICE)/final/lid_slice.def --black-box lid_rx_phy=20 \
	--quiet 'u_slice[0-3] link_(data\[[0-9]+\]|valid|ready)=$(FILL_QUIET_SPACE)' \
	--quiet 'PIN dose_(in|out)\[[0-9]+\]=$(FILL_QUIET_SPACE)' --quiet 'u_dose_pipe\..* [DQ]=$(FILL_QUIET_SPACE)'

$(CLUSTER)/stamps/fill.in: $(CLUSTER)/stamps/gds.done FORCE
	$(call content_stamp,$(CLUSTER)/final/$(CLUSTER_TOP).gds $(CLUSTER)/final/$(CLUSTER_TOP).def $(SLICE)/final/lid_slice.def \
	  $(FLOW_COMMON)/fill.py scripts/kit_layers.py,$(subst ',,$(CLUSTER_FILL_OPTIONS)))

$(CLUSTER)/stamps/fill.done: $(CLUSTER)/stamps/fill.in
	rm -rf $(CLUSTER)/fill
	$(call timed,fill,$(CLUSTER)/fill/fill.log,\
	  $(FILL_PYTHON) $(FLOW_COMMON)/fill.py --gds $(CLUSTER)/final/$(CLUSTER_TOP).gds --top $(CLUSTER_TOP) \
	  --def $(CLUSTER)/final/$(CLUSTER_TOP).def --lef $(STDCELL_LEF) $(foreach lef,$(CLUSTER_MACRO_LEFS),--lef $(lef)) \
	  --lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef --layer-properties $(FILL_LAYERS) $(CLUSTER_FILL_OPTIONS) \
	  --jobs $(THREADS) --out $(CLUSTER_FILL) --report $(CLUSTER)/fill/fill.json)
	@grep -E '^  [A-Za-z0-9]+ +[0-9]+ shapes' $(CLUSTER)/fill/fill.log
	touch $@

# filled corner where the slices meet the horizontal channel and the top
# region
fill-pictures: $(CLUSTER)/fill_corner.png

$(CLUSTER)/fill_corner.png: $(CLUSTER)/stamps/fill.done $(FLOW_COMMON)/fill_picture.py scripts/kit_layers.py
	$(FILL_PYTHON) $(FLOW_COMMON)/fill_picture.py --gds $(CLUSTER_FILL) --top $(CLUSTER_TOP) --box 530,1015,590,1090 \
	  --layers Metal3,Metal4 --layer-properties $(FILL_LAYERS) --out $@

# layout picture
$(CLUSTER)/$(CLUSTER_TOP).png: $(CLUSTER)/stamps/final.done $(CLUSTER_FLOW)/picture.tcl
	$(call picture,$(CLUSTER_FLOW)/picture.tcl,$(CLUSTER)/picture.log,\
	  PICTURE_LEFS='$(CLUSTER_LEFS)' PICTURE_DEF=$(CLUSTER)/final/$(CLUSTER_TOP).def PICTURE_OUT=$@)

# early sign-off
# On the placed cluster the slice views are those it was placed with. The
# synthesized netlist needs no slice layout: without views the slices are
# timed by their ports alone.
CLUSTER_NO_VIEWS := -D slice_views=$(CLUSTER)/no_slice_views

early-cluster: $(CLUSTER)/stamps/place.done
	signoff run signoff/cluster.toml --early $(CLUSTER)/place/$(CLUSTER_TOP).def --out build/signoff_cluster_early

early-cluster-synth: $(CLUSTER)/stamps/synth.done
	signoff run signoff/cluster.toml $(if $(CLUSTER_HAS_SLICE_VIEWS),,$(CLUSTER_NO_VIEWS)) --early $(CLUSTER_NETLIST) \
	  --out build/signoff_cluster_early_synth

# whole sign-off of the routed cluster
# spare cells, drawn with the macros alone
spare-pictures: $(CLUSTER)/spares.png

$(CLUSTER)/spares.png: $(CLUSTER)/stamps/final.done scripts/spare_def.py $(FLOW_COMMON)/spares_picture.tcl
	python3 scripts/spare_def.py $(CLUSTER)/final/$(CLUSTER_TOP).def $(CLUSTER)/spares.def
	$(call picture,$(FLOW_COMMON)/spares_picture.tcl,$(CLUSTER)/spares_picture.log,\
	  PICTURE_LEFS='$(CLUSTER_LEFS)' PICTURE_DEF=$(CLUSTER)/spares.def PICTURE_RESOLUTION=2.0 PICTURE_OUT=$@)

# clock tree by level, on the sign-off run's extraction at slow
tree-reports: $(CLUSTER)/tree/report.txt

$(CLUSTER)/tree/report.txt: $(CLUSTER)/stamps/final.done $(FLOW_COMMON)/clock_tree_report.tcl $(CLUSTER_SDC)
	@mkdir -p $(@D)
	$(call layout_script,cluster clock tree,$(FLOW_COMMON)/clock_tree_report.tcl,$@,\
	  TREE_LIBS='$(CLUSTER_LIBS)' TREE_DB=$(CLUSTER)/final/$(CLUSTER_TOP).odb TREE_SDC=constraints/cluster_func.sdc \
	  TREE_SPEF=$(CLUSTER_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef TREE_ROOT=clk_core \
	  TREE_SINKS=$(@D)/sinks.tsv TREE_STAGES=$(@D)/stages.tsv)
	@sed -n '/^clock tree/,/^wrote/p' $@

# CLUSTER_SIGNOFF_ARGS=--record renews the recorded figures after a change.
CLUSTER_SIGNOFF_ARGS ?=

signoff-cluster: $(CLUSTER)/stamps/fill.done
	signoff run signoff/cluster.toml $(CLUSTER_SIGNOFF_ARGS) --out build/signoff_cluster_full

clean-cluster:
	rm -rf $(CLUSTER)

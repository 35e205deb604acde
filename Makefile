# LID cluster build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# Tool command lines live in tools/flow.mk.
include tools/flow.mk
include tools/checks.mk
include tools/signoff_checks.mk
include tools/gatesim.mk
include tools/glitch_power.mk
include tools/scan_timing.mk

# Layout scripts that both levels run
FLOW_COMMON := flow/common

# Fill keeps this far from the clock tree's wires on their own layer and on
# every other layer, in um, and less from the leaf nets that reach only the
# registers, which cover much of the logic (physical plan, Fill). The trunk's
# column is set by each level.
FILL_SPACES := --leaf-space 1.5 1.0 --pin-space 1.0
FILL_PYTHON := $(or $(PYTHON_EXE),python3)
FILL_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# ----------------------------------------------------------------------------
# Decoder slice

SLICE := build/slice
SLICE_TOP := lid_slice
SLICE_DESIGN := designs/slice.json
SLICE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(SLICE_DESIGN))
# Synthesis and layout time the slice at the layout's period.
LAYOUT_SDC := constraints/layout.sdc
SLICE_LAYOUT_SDC := $(LAYOUT_SDC) constraints/slice_layout.sdc constraints/slice.sdc
SLICE_SDC := $(SLICE_LAYOUT_SDC) constraints/slice_func.sdc constraints/slice_shift.sdc
SLICE_FLOW := flow/slice
SLICE_CONFIG := $(SLICE_FLOW)/config.mk
SLICE_TIMING := $(FLOW_COMMON)/timing.tcl $(SLICE_FLOW)/timing_reports.tcl
SLICE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLICE_SRAM_LIBS := $(SLICE)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib $(SLICE)/lib/$(SLICE_SRAM)_fast_1p32V_m55C.lib
SLICE_LIBS := $(STDCELL_SLOW_LIB) $(SLICE)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib
SLICE_FAST_LIBS := $(STDCELL_FAST_LIB) $(SLICE)/lib/$(SLICE_SRAM)_fast_1p32V_m55C.lib
SLICE_TYP_LIBS := $(STDCELL_TYP_LIB) $(SLICE)/lib/$(SLICE_SRAM)_typ_1p20V_25C.lib
SLICE_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef
SLICE_NETLIST := $(SLICE)/synth/$(SLICE_TOP).v
SLICE_WORK := $(SLICE)/flow
SLICE_RESULTS := $(call layout_results,$(SLICE_WORK),$(SLICE_TOP))

# $(call wire_order,DEF,LEFS,FOLDER) rewrites in tree order the paths of each
# net whose extraction leaves a pin apart, and fails if one stays apart.
# The router writes a net's segments in any order, and the extraction that
# sign-off runs joins a path to the net only at the path's first point.
EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define wire_order
	EXTRACT_LEFS='$(2)' EXTRACT_DEF=$(1) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(3)/wire_order.spef \
	  openroad -exit -no_init -no_splash $(FLOW_COMMON)/extract.tcl > $(3)/wire_order.log 2>&1
	python3 $(FLOW_COMMON)/wire_order.py --spef $(3)/wire_order.spef --def $(1)
	EXTRACT_LEFS='$(2)' EXTRACT_DEF=$(1) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(3)/wire_order.spef \
	  openroad -exit -no_init -no_splash $(FLOW_COMMON)/extract.tcl >> $(3)/wire_order.log 2>&1
	python3 $(FLOW_COMMON)/wire_order.py --spef $(3)/wire_order.spef --check
	rm -f $(3)/wire_order.spef
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds slice-views \
	slice-picture ci-slice equiv-slice check-floorplan early-slice signoff-slice

slice-synth: $(SLICE)/stamps/synth.done
slice-floorplan: $(SLICE)/stamps/floorplan.done
slice-place: $(SLICE)/stamps/place.done
slice-cts: $(SLICE)/stamps/cts.done
slice-grt: $(SLICE)/stamps/grt.done
slice-route: $(SLICE)/stamps/route.done
slice-final: $(SLICE)/stamps/final.done
slice-gds: $(SLICE)/stamps/fill.done
slice-views: $(SLICE)/stamps/views.done
slice-picture: $(SLICE)/$(SLICE_TOP).png

# SRAM views
# The flow reads the SRAM's Liberty without the limit on its outputs, which
# reads 6.4e-14 pF; the constraints hold those pins to 64 fF instead.
$(SLICE)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed '/max_capacitance *: *"6.4e-14"/d' $< > $@

# synthesis
$(SLICE)/stamps/synth.in: $(SLICE_SRAM_LIBS) FORCE
	$(call content_stamp,$(SLICE_RTL) $(LAYOUT_SDC) constraints/slice.sdc constraints/slice_synth.sdc $(SLICE_SRAM_LIBS) tools/synth.tcl,$(SYNTH_WORDS) $(SLICE_GATE_EXCEPT))

$(SLICE)/stamps/synth.done: $(SLICE)/stamps/synth.in
	$(call synthesize,$(SLICE_TOP),$(SLICE)/synth,$(SLICE_RTL),constraints/slice_synth.sdc,$(SLICE_LIBS),$(SLICE_LEFS),$(SLICE_GATE_EXCEPT))
	@grep -E '^(cells|registers|area|worst|total)' $(SLICE)/synth/results.txt
	touch $@

# floorplan: outline, SRAMs, pins, scan flops and power grid
SLICE_FLOORPLAN_INPUTS := $(SLICE_NETLIST) $(SLICE_SRAM_LIBS) $(SLICE_CONFIG) $(SLICE_FLOW)/floorplan.mk \
	$(SLICE_FLOW)/floorplan.py $(SLICE_FLOW)/post_floorplan.tcl $(SLICE_FLOW)/pins.tcl \
	$(FLOW_COMMON)/scan_swap.tcl $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/read_regions.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/tracks.tcl \
	$(SLICE_FLOW)/fastroute.tcl $(SLICE_LAYOUT_SDC)

$(SLICE)/stamps/floorplan.in: $(SLICE)/stamps/synth.done FORCE
	$(call content_stamp,$(SLICE_FLOORPLAN_INPUTS),$(LAYOUT_WORDS))

$(SLICE)/stamps/floorplan.done: $(SLICE)/stamps/floorplan.in
	rm -rf $(SLICE)/plan $(SLICE)/floorplan
	python3 $(SLICE_FLOW)/floorplan.py --netlist $(SLICE_NETLIST) --out $(SLICE)/plan \
	  --lef $(STDCELL_LEF) --lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef
	$(call layout,floorplan,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),\
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan,$(SLICE)/floorplan/flow.log)
	$(call write_defs,$(SLICE_RESULTS),2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn,$(SLICE)/floorplan)
	cp $(SLICE)/floorplan/2_4_floorplan_pdn.def $(SLICE)/floorplan/$(SLICE_TOP).def
	touch $@

# placement: global placement, scan stitch, repair and detailed placement
SLICE_PLACE_INPUTS := $(SLICE)/floorplan/$(SLICE_TOP).def $(SLICE_CONFIG) $(SLICE_FLOW)/place.mk \
	$(FLOW_COMMON)/post_global_place.tcl $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/gate_place.tcl $(FLOW_COMMON)/spares.tcl \
	$(FLOW_COMMON)/checks.tcl $(SLICE_TIMING) $(SLICE_SDC)

$(SLICE)/stamps/place.in: $(SLICE)/stamps/floorplan.done FORCE
	$(call content_stamp,$(SLICE_PLACE_INPUTS),$(LAYOUT_WORDS))

$(SLICE)/stamps/place.done: $(SLICE)/stamps/place.in
	rm -rf $(SLICE)/place
	$(call layout,place,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),do-place,$(SLICE)/place/flow.log)
	$(call write_defs,$(SLICE_RESULTS),3_3_place_gp 3_4_place_resized 3_5_place_dp,$(SLICE)/place)
	cp $(SLICE)/place/3_5_place_dp.def $(SLICE)/place/$(SLICE_TOP).def
	$(call write_netlist,$(SLICE_RESULTS)/3_place.odb,$(SLICE)/place/$(SLICE_TOP).v)
	$(call layout_script,layout checks,$(FLOW_COMMON)/checks.tcl,$(SLICE)/place/checks.log,\
	  CHECK_DB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC=constraints/slice.sdc CHECK_LIBS='$(SLICE_LIBS)')
	$(call constraint_check,$(SLICE)/place/checks.log)
	$(call layout_script,timing,$(FLOW_COMMON)/timing.tcl,$(SLICE)/place/timing_func.rpt,\
	  TIMING_DB=$(SLICE_RESULTS)/3_place.odb TIMING_SDC='$(LAYOUT_SDC) constraints/slice_func.sdc' TIMING_TREE=0 TIMING_LIBS='$(SLICE_LIBS)' \
	  TIMING_REPORTS=$(SLICE_FLOW)/timing_reports.tcl PLATFORM_DIR=$(PLATFORM_DIR))
	@grep -E '^(worst slack|tns)' $(SLICE)/place/timing_func.rpt
	touch $@

# clock tree, with timing repaired against the tree's budgets
SLICE_CTS_INPUTS := $(SLICE)/place/$(SLICE_TOP).def $(SLICE_CONFIG) $(SLICE_FLOW)/cts.mk $(FLOW_COMMON)/cts.mk \
	$(SLICE_FLOW)/post_cts.tcl $(SLICE_TIMING) $(SLICE_SDC)

$(SLICE)/stamps/cts.in: $(SLICE)/stamps/place.done FORCE
	$(call content_stamp,$(SLICE_CTS_INPUTS),$(LAYOUT_WORDS))

$(SLICE)/stamps/cts.done: $(SLICE)/stamps/cts.in
	rm -rf $(SLICE)/cts
	$(call layout,cts,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),do-cts,$(SLICE)/cts/flow.log)
	$(call write_defs,$(SLICE_RESULTS),4_1_cts,$(SLICE)/cts)
	cp $(SLICE)/cts/4_1_cts.def $(SLICE)/cts/$(SLICE_TOP).def
	$(call slice_timing,$(SLICE)/cts,4_1_cts,placement)
	touch $@

# $(call slice_timing,FOLDER,STAGE,PARASITICS) reports functional timing of a
# stage at the slow and the fast corner
define slice_timing
	$(call layout_script,timing at slow,$(FLOW_COMMON)/timing.tcl,$(1)/timing_slow.rpt,\
	  TIMING_DB=$(SLICE_RESULTS)/$(2).odb TIMING_SDC='$(LAYOUT_SDC) constraints/slice_func.sdc' TIMING_TREE=1 \
	  TIMING_LIBS='$(SLICE_LIBS)' TIMING_PARASITICS=$(3) TIMING_SPEF=$(1)/slow.spef \
	  TIMING_REPORTS=$(SLICE_FLOW)/timing_reports.tcl PLATFORM_DIR=$(PLATFORM_DIR))
	$(call layout_script,timing at fast,$(FLOW_COMMON)/timing.tcl,$(1)/timing_fast.rpt,\
	  TIMING_DB=$(SLICE_RESULTS)/$(2).odb TIMING_SDC='$(LAYOUT_SDC) constraints/slice_func.sdc' TIMING_TREE=1 \
	  TIMING_LIBS='$(SLICE_FAST_LIBS)' TIMING_PARASITICS=$(3) TIMING_SPEF=$(1)/fast.spef \
	  TIMING_REPORTS=$(SLICE_FLOW)/timing_reports.tcl PLATFORM_DIR=$(PLATFORM_DIR))
	@for corner in slow fast; do echo "$$corner:"; grep -E '^(worst slack|tns|Design area)' $(1)/timing_$$corner.rpt; done
endef

# global routing, with timing repaired on the routes and antennas mended
SLICE_GRT_INPUTS := $(SLICE)/cts/$(SLICE_TOP).def $(SLICE_CONFIG) $(SLICE_FLOW)/route.mk \
	$(SLICE_FLOW)/pre_global_route.tcl $(SLICE_FLOW)/fastroute.tcl $(SLICE_TIMING) $(SLICE_SDC)

$(SLICE)/stamps/grt.in: $(SLICE)/stamps/cts.done FORCE
	$(call content_stamp,$(SLICE_GRT_INPUTS),$(LAYOUT_WORDS))

$(SLICE)/stamps/grt.done: $(SLICE)/stamps/grt.in
	rm -rf $(SLICE)/grt
	$(call layout,global route,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),do-5_1_grt,$(SLICE)/grt/flow.log)
	$(call write_defs,$(SLICE_RESULTS),5_1_grt,$(SLICE)/grt)
	cp $(SLICE)/grt/5_1_grt.def $(SLICE)/grt/$(SLICE_TOP).def
	$(call slice_timing,$(SLICE)/grt,5_1_grt,global_routing)
	$(call route_gate,$(SLICE)/grt/flow.log,$(SLICE)/grt/timing_slow.rpt $(SLICE)/grt/timing_fast.rpt,$(SLICE_ROUTE_SLACK))
	touch $@

# Detailed routing starts only on global routes without overflow whose
# setup and hold slack is no worse than this, in ns.
SLICE_ROUTE_SLACK := -0.05

# detailed routing and filler
SLICE_ROUTE_INPUTS := $(SLICE)/grt/$(SLICE_TOP).def $(SLICE_CONFIG) $(SLICE_FLOW)/route.mk $(FLOW_COMMON)/decap.tcl $(SLICE_TIMING)

$(SLICE)/stamps/route.in: $(SLICE)/stamps/grt.done FORCE
	$(call content_stamp,$(SLICE_ROUTE_INPUTS),$(LAYOUT_WORDS))

$(SLICE)/stamps/route.done: $(SLICE)/stamps/route.in
	rm -rf $(SLICE)/route
	$(call layout,detailed route,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SLICE)/route/flow.log)
	$(call write_defs,$(SLICE_RESULTS),5_2_route 5_3_fillcell,$(SLICE)/route)
	cp $(SLICE)/route/5_3_fillcell.def $(SLICE)/route/$(SLICE_TOP).def
	$(call slice_timing,$(SLICE)/route,5_3_fillcell,extracted)
	touch $@

# final database, extraction, netlist and GDS
$(SLICE)/stamps/final.done: $(SLICE)/stamps/route.done $(FLOW_COMMON)/wire_order.py $(FLOW_COMMON)/extract.tcl
	rm -rf $(SLICE)/final
	$(call layout,final,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),\
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(SLICE)/final/flow.log)
	$(call layout,gds,$(SLICE_CONFIG),$(SLICE_WORK),$(SLICE_TOP),$(SLICE_NETLIST),do-gds,$(SLICE)/final/gds.log)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE)/final/$(SLICE_TOP).def
	$(call wire_order,$(SLICE)/final/$(SLICE_TOP).def,$(SLICE_LEFS),$(SLICE)/final)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final/$(SLICE_TOP).gds
	$(call write_netlist,$(SLICE_RESULTS)/6_final.odb,$(SLICE)/final/$(SLICE_TOP).v)
	$(call slice_timing,$(SLICE)/final,6_final,extracted)
	touch $@

# fill
# Activ fill outside the cell outlines and metal fill on Metal1 to TopMetal1,
# in the slice's top cell, with the clock wires, the pins and the outline
# kept clear (physical plan, Fill). The GDS that the decks, the cluster and
# the hand-off read is the filled one.
SLICE_FILL := $(SLICE)/fill/$(SLICE_TOP).gds
# The slice's trunk keeps fill 5 um away on every layer, because its few
# root nets are shared by every register and fill at 3 um beside them moved
# the port registers' arrival by more than 5 ps (run record Closure of the
# 130 MHz grade).
SLICE_FILL_OPTIONS := --layers Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 --clock-space 5.0 5.0 $(FILL_SPACES)

$(SLICE)/stamps/fill.in: $(SLICE)/stamps/final.done FORCE
	$(call content_stamp,$(SLICE)/final/$(SLICE_TOP).gds $(SLICE)/final/$(SLICE_TOP).def $(FLOW_COMMON)/fill.py \
	  scripts/kit_layers.py,$(SLICE_FILL_OPTIONS))

$(SLICE)/stamps/fill.done: $(SLICE)/stamps/fill.in
	rm -rf $(SLICE)/fill
	$(call timed,fill,$(SLICE)/fill/fill.log,\
	  $(FILL_PYTHON) $(FLOW_COMMON)/fill.py --gds $(SLICE)/final/$(SLICE_TOP).gds --top $(SLICE_TOP) \
	  --def $(SLICE)/final/$(SLICE_TOP).def --lef $(STDCELL_LEF) --lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef \
	  --layer-properties $(FILL_LAYERS) $(SLICE_FILL_OPTIONS) --jobs $(THREADS) \
	  --out $(SLICE_FILL) --report $(SLICE)/fill/fill.json)
	@grep -E '^  [A-Za-z0-9]+ +[0-9]+ shapes' $(SLICE)/fill/fill.log
	touch $@

# abstract and timing views for the cluster, one corner a session, each on
# the corner's sign-off extraction (its prerequisite is in the hand-off section)
$(SLICE)/stamps/views.done: $(SLICE)/stamps/final.done $(SLICE)/stamps/fill.done $(FLOW_COMMON)/views.tcl constraints/slice_views.sdc \
	constraints/slice.sdc $(SLICE)/lib/$(SLICE_SRAM)_typ_1p20V_25C.lib scripts/check_views.py
	rm -rf $(SLICE)/views
	$(call layout_view,$(SLICE_TOP)_slow,$(SLICE_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_views.sdc,lib lef,$(SLICE)/views,\
	  $(call signoff_spef,slice,slow))
	$(call layout_view,$(SLICE_TOP)_typ,$(SLICE_TYP_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_views.sdc,lib,$(SLICE)/views,\
	  $(call signoff_spef,slice,typ))
	$(call layout_view,$(SLICE_TOP)_fast,$(SLICE_FAST_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_views.sdc,lib,$(SLICE)/views,\
	  $(call signoff_spef,slice,fast))
	cp $(SLICE_FILL) $(SLICE)/views/$(SLICE_TOP).gds
	python3 scripts/check_views.py --slow $(SLICE)/views/$(SLICE_TOP)_slow.lib --typ $(SLICE)/views/$(SLICE_TOP)_typ.lib \
	  --fast $(SLICE)/views/$(SLICE_TOP)_fast.lib --lef $(SLICE)/views/$(SLICE_TOP).lef
	touch $@

# $(call layout_view,NAME,LIBS,DB,SDC,WRITE,FOLDER,SPEF) writes one corner's
# files as NAME: with sdc in WRITE the constraints, with lib the timing view
# and a copy of the SPEF it was timed on, with lef the abstract too
define layout_view
	$(call layout_script,view $(1),$(FLOW_COMMON)/views.tcl,$(6)/$(1).log,\
	  VIEW_NAME=$(1) VIEW_LIBS='$(2)' VIEW_DB=$(3) VIEW_SDC=$(4) VIEW_WRITE='$(5)' VIEW_OUT=$(6) VIEW_SPEF='$(strip $(7))')
endef

# layout picture
$(SLICE)/$(SLICE_TOP).png: $(SLICE)/stamps/final.done $(SLICE_FLOW)/picture.tcl
	$(call picture,$(SLICE_FLOW)/picture.tcl,$(SLICE)/picture.log,\
	  PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(SLICE)/final/$(SLICE_TOP).def PICTURE_OUT=$@)

# filled corner of the slice: the north-west one with its pins (the
# cluster's rule adds its own)
.PHONY: fill-pictures
fill-pictures: $(SLICE)/fill_corner.png

$(SLICE)/fill_corner.png: $(SLICE)/stamps/fill.done $(FLOW_COMMON)/fill_picture.py scripts/kit_layers.py
	$(FILL_PYTHON) $(FLOW_COMMON)/fill_picture.py --gds $(SLICE_FILL) --top $(SLICE_TOP) --box 0,930,60,1001.7 \
	  --layers Metal2,Activ --layer-properties $(FILL_LAYERS) --out $@

# clock tree by level, on the sign-off run's extraction at slow (the
# cluster's rule adds its own)
.PHONY: tree-reports
tree-reports: $(SLICE)/tree/report.txt

$(SLICE)/tree/report.txt: $(SLICE)/stamps/final.done $(FLOW_COMMON)/clock_tree_report.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	$(call layout_script,slice clock tree,$(FLOW_COMMON)/clock_tree_report.tcl,$@,\
	  TREE_LIBS='$(SLICE_LIBS)' TREE_DB=$(SLICE_RESULTS)/6_final.odb TREE_SDC=constraints/slice_func.sdc \
	  TREE_SPEF=$(SLICE_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef TREE_ROOT=clk_core \
	  TREE_SINKS=$(@D)/sinks.tsv TREE_STAGES=$(@D)/stages.tsv SLICE_SDC=constraints/slice.sdc)
	@sed -n '/^clock tree/,/^wrote/p' $@

# spare cells, drawn with the macros alone (the cluster's rule adds its own)
.PHONY: spare-pictures
spare-pictures: $(SLICE)/spares.png

$(SLICE)/spares.png: $(SLICE)/stamps/final.done scripts/spare_def.py $(FLOW_COMMON)/spares_picture.tcl
	python3 scripts/spare_def.py $(SLICE)/final/$(SLICE_TOP).def $(SLICE)/spares.def
	$(call picture,$(FLOW_COMMON)/spares_picture.tcl,$(SLICE)/spares_picture.log,\
	  PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(SLICE)/spares.def PICTURE_RESOLUTION=1.0 PICTURE_OUT=$@)

# checks on the placed slice
# check-floorplan judges the placement that is there, without building it first.
check-floorplan:
	python3 scripts/check_floorplan.py --def $(SLICE)/place/$(SLICE_TOP).def --config $(SLICE_CONFIG) \
	  --lef $(STDCELL_LEF) --lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef

early-slice: $(SLICE)/stamps/place.done
	signoff run signoff/slice.toml --early $(SLICE)/place/$(SLICE_TOP).def --out build/signoff_slice_early

equiv-slice: $(SLICE)/stamps/place.done
	$(call equivalence,$(SLICE_TOP),$(SLICE)/equivalence,$(SLICE_RTL),$(SLICE)/place/$(SLICE_TOP).v,\
	  $(SLICE)/synth/stages,$(SLICE_LIBS))

# the same proof on the routed netlist
.PHONY: equiv-slice-final
equiv-slice-final: $(SLICE)/stamps/final.done
	$(call equivalence,$(SLICE_TOP),$(SLICE)/equivalence_final,$(SLICE_RTL),$(SLICE)/final/$(SLICE_TOP).v,\
	  $(SLICE)/synth/stages,$(SLICE_LIBS))

# continuous integration of the slice: the flow through placement
ci-slice: slice-place

# whole sign-off of the routed slice, with its views for the cluster
# SLICE_SIGNOFF_ARGS=--record renews the recorded figures after a change.
SLICE_SIGNOFF_ARGS ?=

signoff-slice: $(SLICE)/stamps/fill.done $(SLICE)/stamps/views.done
	signoff run signoff/slice.toml $(SLICE_SIGNOFF_ARGS) --out build/signoff_slice_full

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)

# ----------------------------------------------------------------------------
# Cluster
# The cluster's tool command lines and targets come from their own include
# files; its targets may add prerequisites to ci below.

-include tools/cluster.mk
-include flow/cluster/cluster.mk
include flow/cluster/standin.mk
include scripts/measure.mk
include scripts/fill_timing.mk
include scripts/seams.mk
include scripts/wide_space.mk
include scripts/grade.mk
include scripts/current_density.mk
include scripts/stage_groups.mk
include scripts/gate_sim.mk
include scripts/glitch_power.mk
include scripts/scan_timing.mk
include scripts/sample_times.mk

# ----------------------------------------------------------------------------
# Continuous integration

# The model, the bench with coverage and mutants at both levels, the slice's
# flow through placement with its checks and proof, and the constraints of
# both levels. scripts/ci.sh runs every step and counts the failures.
.PHONY: ci signoff-design
signoff-design:
	signoff run signoff/slice.toml --only lock,design,bench --out build/signoff_slice_design

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Hand-off to chip integration

.PHONY: all handoff signoff receiver-views
.DEFAULT_GOAL := all

# The cluster takes the slice's views as they stand, so the slice is built
# first and the two levels never run side by side.
.NOTPARALLEL: all handoff

all: slice-views cluster-gds handoff

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
corner_name = $(filter $(1)_%,$(HANDOFF_CORNERS))
HANDOFF_JOBS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call signoff_spef,LEVEL,CORNER) is a level's SPEF of one corner as
# sign-off extracts it, from which its timing view is written
signoff_spef = $(HANDOFF_WORK)/signoff_$(1)/parasitics/$(call corner_name,$(2)).spef

# base check and mask comparison of the next metal-only change
include eco/base.mk

# The cluster is handed over as its own routed layout.
HANDOFF_CLUSTER := $(CLUSTER)/final
HANDOFF_CLUSTER_STAMP := $(CLUSTER)/stamps/fill.done
HANDOFF_CLUSTER_LEVEL := cluster
HANDOFF_CLUSTER_RUN := $(HANDOFF_WORK)/signoff_cluster

CLUSTER_TYP_LIBS := $(STDCELL_TYP_LIB) $(CLUSTER_SRAM_VIEWS)/lib/$(CLUSTER_SRAM)_typ_1p20V_25C.lib \
	$(CLUSTER_SLICE_VIEWS)/lid_slice_typ.lib views/lid_rx_phy_typ.lib
CLUSTER_VIEW_SDC := constraints/cluster_views.sdc
VIEW_CHECK := scripts/check_views.py
PORT_TIMING := scripts/flat_timing.py scripts/flat_timing.tcl scripts/level_timing.py scripts/level_timing.tcl \
	scripts/port_slack.tcl

# receiver views
# The sign-off configurations compare the committed views with these, so
# the generator runs anew before every sign-off run.
RECEIVER_VIEWS := build/receiver_views

receiver-views:
	rm -rf $(RECEIVER_VIEWS) && mkdir -p $(RECEIVER_VIEWS)
	python3 views/make_views.py $(RECEIVER_VIEWS)

signoff-slice signoff-cluster: receiver-views

# fill extraction of each level
# Sign-off's extraction reads the database, which holds no fill. This one
# puts each level's metal fill into a copy of the database as grounded metal,
# an upper bound on its capacitance, and extracts it in the same way. The
# slow and typical views, SPEF and budgets come from it, the fast corner's
# from sign-off's extraction, so that the chip times each corner on the side
# that binds there.
HANDOFF_FILL_EXTRACT = $(FILL_TIMING_PYTHON) scripts/fill_parasitics.py --layer-properties $(FILL_LAYER_PROPERTIES) \
	--tool '$(FILL_EXTRACTOR)'
fill_spef = $(HANDOFF_WORK)/fill_$(1)/parasitics/$(call corner_name,$(2)).spef

$(HANDOFF_WORK)/fill_slice.done: $(HANDOFF_WORK)/signoff_slice/report.json $(SLICE)/stamps/fill.done \
	scripts/fill_parasitics.py scripts/fill_parasitics.tcl scripts/kit_layers.py
	set -o pipefail; $(HANDOFF_FILL_EXTRACT) --run $(HANDOFF_WORK)/signoff_slice --top $(SLICE_TOP) --gds $(SLICE_FILL) \
	  --unfilled-gds $(SLICE)/final/$(SLICE_TOP).gds --layers $(FILL_SLICE_LAYERS) --out $(HANDOFF_WORK)/fill_slice \
	  | tee $(HANDOFF_WORK)/fill_slice.log
	touch $@

$(HANDOFF_WORK)/fill_cluster.done: $(HANDOFF_CLUSTER_RUN)/report.json $(CLUSTER)/stamps/fill.done \
	scripts/fill_parasitics.py scripts/fill_parasitics.tcl scripts/kit_layers.py
	set -o pipefail; $(HANDOFF_FILL_EXTRACT) --run $(HANDOFF_CLUSTER_RUN) --top $(CLUSTER_TOP) --gds $(CLUSTER_FILL) \
	  --unfilled-gds $(CLUSTER)/final/$(CLUSTER_TOP).gds --layers $(FILL_CLUSTER_LAYERS) --out $(HANDOFF_WORK)/fill_cluster \
	  | tee $(HANDOFF_WORK)/fill_cluster.log
	touch $@

# slice views of the slow and typical corner on the fill extraction
HANDOFF_SLICE_VIEWS := $(HANDOFF_WORK)/slice_views

$(HANDOFF_WORK)/slice_views.done: $(HANDOFF_WORK)/fill_slice.done $(FLOW_COMMON)/views.tcl constraints/slice_views.sdc
	rm -rf $(HANDOFF_SLICE_VIEWS) && mkdir -p $(HANDOFF_SLICE_VIEWS)
	$(call layout_view,$(SLICE_TOP)_slow,$(SLICE_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_views.sdc,lib,$(HANDOFF_SLICE_VIEWS),\
	  $(call fill_spef,slice,slow))
	$(call layout_view,$(SLICE_TOP)_typ,$(SLICE_TYP_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_views.sdc,lib,$(HANDOFF_SLICE_VIEWS),\
	  $(call fill_spef,slice,typ))
	touch $@

# cluster views, one corner a session, and the constraints of each mode
# The slow and typical views take the slice's views of the same extraction.
CLUSTER_FILL_LIBS := $(filter-out $(CLUSTER_SLICE_SLOW_LIB),$(CLUSTER_LIBS)) $(HANDOFF_SLICE_VIEWS)/lid_slice_slow.lib
CLUSTER_FILL_TYP_LIBS := $(filter-out %/lid_slice_typ.lib,$(CLUSTER_TYP_LIBS)) $(HANDOFF_SLICE_VIEWS)/lid_slice_typ.lib

$(HANDOFF_WORK)/cluster/views.done: $(HANDOFF_CLUSTER_STAMP) $(FLOW_COMMON)/views.tcl $(CLUSTER_VIEW_SDC) $(CLUSTER_SDC) \
	$(HANDOFF_CLUSTER_RUN)/report.json $(HANDOFF_WORK)/fill_cluster.done $(HANDOFF_WORK)/slice_views.done
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout_view,$(CLUSTER_TOP)_$(call corner_name,slow),$(CLUSTER_FILL_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,$(CLUSTER_VIEW_SDC),sdc lib lef,$(@D),\
	  $(call fill_spef,cluster,slow))
	$(call layout_view,$(CLUSTER_TOP)_$(call corner_name,typ),$(CLUSTER_FILL_TYP_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,$(CLUSTER_VIEW_SDC),sdc lib,$(@D),\
	  $(call fill_spef,cluster,typ))
	$(call layout_view,$(CLUSTER_TOP)_$(call corner_name,fast),$(CLUSTER_FAST_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,$(CLUSTER_VIEW_SDC),sdc lib,$(@D),\
	  $(call signoff_spef,$(HANDOFF_CLUSTER_LEVEL),fast))
	$(call layout_view,$(CLUSTER_TOP)_func,$(CLUSTER_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,constraints/cluster_func.sdc,sdc,$(@D))
	$(call layout_view,$(CLUSTER_TOP)_shift,$(CLUSTER_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,constraints/cluster_shift.sdc,sdc,$(@D))
	touch $@

# slice constraints of each mode, from which the budget table is read
$(HANDOFF_WORK)/slice/constraints.done: $(SLICE)/stamps/final.done $(FLOW_COMMON)/views.tcl $(SLICE_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout_view,$(SLICE_TOP)_func,$(SLICE_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_func.sdc,sdc,$(@D))
	$(call layout_view,$(SLICE_TOP)_shift,$(SLICE_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_shift.sdc,sdc,$(@D))
	touch $@

# sign-off extraction of each level
# Port timing reads the netlist and parasitics that sign-off exports from
# the routed layout, so the hand-off needs no whole sign-off run.
$(HANDOFF_WORK)/signoff_slice/report.json: $(SLICE)/stamps/final.done signoff/slice.toml
	signoff run signoff/slice.toml --only parasitics --out $(@D)

$(HANDOFF_WORK)/signoff_cluster/report.json: $(CLUSTER)/stamps/fill.done signoff/cluster.toml
	signoff run signoff/cluster.toml --only parasitics --out $(@D)

# slice views on the slice's extraction
$(SLICE)/stamps/views.done: $(HANDOFF_WORK)/signoff_slice/report.json

# $(call port_timing_misses,LOG) passes a port timing run whose only
# problems are negative slacks, which the budget table shows.
define port_timing_misses
	@grep -E '^(ports:|[a-z]+ at (slow|fast):|PASS|FAIL)' $(1)
	@if grep -E '^problem:' $(1) | grep -v -E ': (setup|hold) of [a-z_]+ is -'; then \
	  echo "FAIL $(1): the ports could not be timed"; exit 1; fi
endef

# flat timing of both levels with the worst path at every port, on the fill
# extraction (flat) and on sign-off's (flat_nofill)
$(HANDOFF_WORK)/flat/ports.done: $(HANDOFF_WORK)/fill_slice.done $(HANDOFF_WORK)/fill_cluster.done \
	$(PORT_TIMING) $(CLUSTER_SDC)
	python3 scripts/flat_timing.py --slice-run $(HANDOFF_WORK)/fill_slice --cluster-run $(HANDOFF_WORK)/fill_cluster \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(HANDOFF_JOBS) --work $(@D) > $(@D).log || true
	$(call port_timing_misses,$(@D).log)
	touch $@

$(HANDOFF_WORK)/flat_nofill/ports.done: $(HANDOFF_WORK)/signoff_slice/report.json $(HANDOFF_CLUSTER_RUN)/report.json \
	$(PORT_TIMING) $(CLUSTER_SDC)
	python3 scripts/flat_timing.py --slice-run $(HANDOFF_WORK)/signoff_slice --cluster-run $(HANDOFF_CLUSTER_RUN) \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(HANDOFF_JOBS) --work $(@D) > $(@D).log || true
	$(call port_timing_misses,$(@D).log)
	touch $@

# the slice alone against its own budgets, on each extraction
$(HANDOFF_WORK)/slice_timing/ports.done: $(HANDOFF_WORK)/fill_slice.done $(PORT_TIMING) $(SLICE_SDC)
	python3 scripts/level_timing.py --run $(HANDOFF_WORK)/fill_slice --top $(SLICE_TOP) \
	  --sdc func=constraints/slice_func.sdc --sdc shift=constraints/slice_shift.sdc \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(HANDOFF_JOBS) --work $(@D) > $(@D).log || true
	$(call port_timing_misses,$(@D).log)
	touch $@

$(HANDOFF_WORK)/slice_timing_nofill/ports.done: $(HANDOFF_WORK)/signoff_slice/report.json $(PORT_TIMING) $(SLICE_SDC)
	python3 scripts/level_timing.py --run $(HANDOFF_WORK)/signoff_slice --top $(SLICE_TOP) \
	  --sdc func=constraints/slice_func.sdc --sdc shift=constraints/slice_shift.sdc \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(HANDOFF_JOBS) --work $(@D) > $(@D).log || true
	$(call port_timing_misses,$(@D).log)
	touch $@

# budget table
# Every port of each level and mode, with its budget from the resolved
# constraints and its worst slack, flat and for the slice alone, on the fill
# extraction.
$(HANDOFF_WORK)/budgets.csv: $(HANDOFF_WORK)/cluster/views.done $(HANDOFF_WORK)/slice/constraints.done \
	$(HANDOFF_WORK)/flat/ports.done $(HANDOFF_WORK)/slice_timing/ports.done scripts/budget_table.py
	python3 scripts/budget_table.py \
	  $(foreach mode,func shift,--cluster-sdc $(mode)=$(HANDOFF_WORK)/cluster/$(CLUSTER_TOP)_$(mode).sdc \
	    --slice-sdc $(mode)=$(HANDOFF_WORK)/slice/$(SLICE_TOP)_$(mode).sdc) \
	  --flat $(HANDOFF_WORK)/flat --slice-timing $(HANDOFF_WORK)/slice_timing --csv $@ --rst $(@D)/budgets.rst

# constraints and budget table of the 130 MHz grade
# The budgets stay in ns at both grades, so only the period and the slack
# differ. Flat timing and the slice alone are timed at the grade's period on
# the same fill extraction.
HANDOFF_GRADE := $(HANDOFF_WORK)/grade_$(GRADE)

$(HANDOFF_GRADE)/sdc/constraints.done: $(HANDOFF_CLUSTER_STAMP) $(SLICE)/stamps/final.done $(FLOW_COMMON)/views.tcl \
	$(GRADE_CLUSTER_FUNC) $(GRADE_SLICE_FUNC) $(CLUSTER_SDC) $(SLICE_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call layout_view,$(CLUSTER_TOP)_func_$(GRADE),$(CLUSTER_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,$(GRADE_CLUSTER_FUNC),sdc,$(@D))
	$(call layout_view,$(CLUSTER_TOP)_shift,$(CLUSTER_LIBS),$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).odb,constraints/cluster_shift.sdc,sdc,$(@D))
	$(call layout_view,$(SLICE_TOP)_func_$(GRADE),$(SLICE_LIBS),$(SLICE_RESULTS)/6_final.odb,$(GRADE_SLICE_FUNC),sdc,$(@D))
	$(call layout_view,$(SLICE_TOP)_shift,$(SLICE_LIBS),$(SLICE_RESULTS)/6_final.odb,constraints/slice_shift.sdc,sdc,$(@D))
	touch $@

$(HANDOFF_GRADE)/flat/ports.done: $(HANDOFF_WORK)/fill_slice.done $(HANDOFF_WORK)/fill_cluster.done \
	$(PORT_TIMING) $(CLUSTER_SDC) $(GRADE_CLUSTER_FUNC)
	mkdir -p $(HANDOFF_GRADE)
	python3 scripts/flat_timing.py --slice-run $(HANDOFF_WORK)/fill_slice --cluster-run $(HANDOFF_WORK)/fill_cluster \
	  --sdc func=$(GRADE_CLUSTER_FUNC) --tool '$(FLAT_TIMING_TOOL)' --jobs $(HANDOFF_JOBS) --work $(@D) > $(@D).log || true
	$(call port_timing_misses,$(@D).log)
	touch $@

$(HANDOFF_GRADE)/slice_timing/ports.done: $(HANDOFF_WORK)/fill_slice.done $(PORT_TIMING) $(SLICE_SDC) $(GRADE_SLICE_FUNC)
	mkdir -p $(HANDOFF_GRADE)
	python3 scripts/level_timing.py --run $(HANDOFF_WORK)/fill_slice --top $(SLICE_TOP) \
	  --sdc func=$(GRADE_SLICE_FUNC) --sdc shift=constraints/slice_shift.sdc \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(HANDOFF_JOBS) --work $(@D) > $(@D).log || true
	$(call port_timing_misses,$(@D).log)
	touch $@

$(HANDOFF_GRADE)/budgets.csv: $(HANDOFF_GRADE)/sdc/constraints.done $(HANDOFF_GRADE)/flat/ports.done \
	$(HANDOFF_GRADE)/slice_timing/ports.done scripts/budget_table.py
	python3 scripts/budget_table.py \
	  --cluster-sdc func=$(HANDOFF_GRADE)/sdc/$(CLUSTER_TOP)_func_$(GRADE).sdc \
	  --cluster-sdc shift=$(HANDOFF_GRADE)/sdc/$(CLUSTER_TOP)_shift.sdc \
	  --slice-sdc func=$(HANDOFF_GRADE)/sdc/$(SLICE_TOP)_func_$(GRADE).sdc \
	  --slice-sdc shift=$(HANDOFF_GRADE)/sdc/$(SLICE_TOP)_shift.sdc \
	  --flat $(HANDOFF_GRADE)/flat --slice-timing $(HANDOFF_GRADE)/slice_timing --csv $@ --rst $(@D)/budgets.rst

# $(call hand_over,SOURCE,NAME) copies a file into the hand-off folder and
# notes where it came from. The blank line ends each call's last command, so
# that calls in one foreach stay separate commands.
define hand_over
	@mkdir -p $(dir $(HANDOFF)/$(2))
	@cp $(1) $(HANDOFF)/$(2)
	@echo "$(2) $(1)" >> $(HANDOFF)/sources.txt

endef

# The slice's GDS, abstract and fast view are the copies that the cluster
# was built with, and must equal the slice's own, whose netlist and
# extraction go with them; its slow and typical views come from the fill
# extraction.
handoff: $(SLICE)/stamps/views.done $(HANDOFF_CLUSTER_STAMP) $(HANDOFF_WORK)/cluster/views.done \
	$(HANDOFF_WORK)/budgets.csv $(HANDOFF_WORK)/flat/ports.done $(HANDOFF_WORK)/slice_timing/ports.done \
	$(HANDOFF_WORK)/flat_nofill/ports.done $(HANDOFF_WORK)/slice_timing_nofill/ports.done $(HANDOFF_WORK)/slice_views.done \
	$(HANDOFF_GRADE)/budgets.csv scripts/check_abstract.py scripts/check_handoff.py
	@for name in $(notdir $(CLUSTER_SLICE_SOURCES)); do \
	  if ! cmp -s $(SLICE)/views/$$name $(CLUSTER_SLICE_VIEWS)/$$name; then \
	    echo "FAIL $$name: the cluster was built with other slice views than the slice's own; rebuild the cluster"; exit 1; fi; \
	done; echo "the cluster holds the slice's own views"
	@for corner in $(HANDOFF_CORNERS); do \
	  constraints=$(HANDOFF_WORK)/cluster/$(CLUSTER_TOP)_$$corner.sdc; \
	  if [ ! -s $$constraints ] || grep -q set_driving_cell $$constraints; then \
	    echo "FAIL $$constraints: missing, or it names an input driver"; exit 1; fi; \
	done; echo "the cluster's timing views were written without input drivers"
	python3 $(VIEW_CHECK) --cell $(CLUSTER_TOP) \
	  $(foreach corner,slow typ fast,--$(corner) $(HANDOFF_WORK)/cluster/$(CLUSTER_TOP)_$(call corner_name,$(corner)).lib) \
	  --lef $(HANDOFF_WORK)/cluster/$(CLUSTER_TOP).lef --netlist $(HANDOFF_CLUSTER)/$(CLUSTER_TOP).v \
	  --timing $(HANDOFF_WORK)/flat_nofill --timing-slow $(HANDOFF_WORK)/flat
	python3 $(VIEW_CHECK) --cell $(SLICE_TOP) \
	  $(foreach corner,slow typ,--$(corner) $(HANDOFF_SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib) \
	  --fast $(CLUSTER_SLICE_VIEWS)/$(SLICE_TOP)_fast.lib \
	  --lef $(CLUSTER_SLICE_VIEWS)/$(SLICE_TOP).lef --netlist $(SLICE)/final/$(SLICE_TOP).v \
	  --timing $(HANDOFF_WORK)/slice_timing_nofill --timing-slow $(HANDOFF_WORK)/slice_timing
	$(HANDOFF_PYTHON) scripts/check_abstract.py --cell $(CLUSTER_TOP) --lef $(HANDOFF_WORK)/cluster/$(CLUSTER_TOP).lef \
	  --gds $(CLUSTER_FILL) --map $(PLATFORM_DIR)/sg13g2.map --black-box views/lid_rx_phy.lef
	$(HANDOFF_PYTHON) scripts/check_abstract.py --cell $(SLICE_TOP) --lef $(CLUSTER_SLICE_VIEWS)/$(SLICE_TOP).lef \
	  --gds $(CLUSTER_SLICE_VIEWS)/$(SLICE_TOP).gds --map $(PLATFORM_DIR)/sg13g2.map
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call hand_over,$(CLUSTER_FILL),cluster/$(CLUSTER_TOP).gds)
	$(call hand_over,$(HANDOFF_WORK)/cluster/$(CLUSTER_TOP).lef,cluster/$(CLUSTER_TOP).lef)
	$(call hand_over,$(HANDOFF_CLUSTER)/$(CLUSTER_TOP).v,cluster/$(CLUSTER_TOP).v)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call hand_over,$(HANDOFF_WORK)/cluster/$(CLUSTER_TOP)_$(corner).lib,cluster/$(CLUSTER_TOP)_$(corner).lib)\
	  $(call hand_over,$(HANDOFF_WORK)/cluster/$(CLUSTER_TOP)_$(corner).spef,cluster/$(CLUSTER_TOP)_$(corner).spef))
	$(foreach mode,func shift,$(call hand_over,$(HANDOFF_WORK)/cluster/$(CLUSTER_TOP)_$(mode).sdc,cluster/$(CLUSTER_TOP)_$(mode).sdc))
	$(call hand_over,$(CLUSTER_SLICE_VIEWS)/lid_slice.gds,slice/$(SLICE_TOP).gds)
	$(call hand_over,$(CLUSTER_SLICE_VIEWS)/lid_slice.lef,slice/$(SLICE_TOP).lef)
	$(call hand_over,$(SLICE)/final/$(SLICE_TOP).v,slice/$(SLICE_TOP).v)
	$(foreach corner,slow typ,\
	  $(call hand_over,$(HANDOFF_SLICE_VIEWS)/lid_slice_$(corner).lib,slice/$(SLICE_TOP)_$(call corner_name,$(corner)).lib)\
	  $(call hand_over,$(HANDOFF_SLICE_VIEWS)/lid_slice_$(corner).spef,slice/$(SLICE_TOP)_$(call corner_name,$(corner)).spef))
	$(call hand_over,$(CLUSTER_SLICE_VIEWS)/lid_slice_fast.lib,slice/$(SLICE_TOP)_$(call corner_name,fast).lib)
	$(call hand_over,$(SLICE)/views/lid_slice_fast.spef,slice/$(SLICE_TOP)_$(call corner_name,fast).spef)
	$(foreach mode,func shift,$(call hand_over,$(HANDOFF_WORK)/slice/$(SLICE_TOP)_$(mode).sdc,slice/$(SLICE_TOP)_$(mode).sdc))
	$(call hand_over,$(HANDOFF_WORK)/budgets.csv,budgets.csv)
	$(call hand_over,$(HANDOFF_WORK)/budgets.rst,budgets.rst)
	$(call hand_over,$(HANDOFF_GRADE)/sdc/$(CLUSTER_TOP)_func_$(GRADE).sdc,cluster/$(CLUSTER_TOP)_func_$(GRADE).sdc)
	$(call hand_over,$(HANDOFF_GRADE)/sdc/$(SLICE_TOP)_func_$(GRADE).sdc,slice/$(SLICE_TOP)_func_$(GRADE).sdc)
	$(call hand_over,$(HANDOFF_GRADE)/budgets.csv,budgets_$(GRADE).csv)
	$(call hand_over,$(HANDOFF_GRADE)/budgets.rst,budgets_$(GRADE).rst)
	$(call hand_over,views/lid_rx_phy.lef,receiver/lid_rx_phy.lef)
	$(foreach corner,slow typ fast,$(call hand_over,views/lid_rx_phy_$(corner).lib,receiver/lid_rx_phy_$(call corner_name,$(corner)).lib))
	$(call hand_over,rtl/cluster/lid_rx_phy.sv,receiver/lid_rx_phy.sv)
	@cd $(HANDOFF) && find . -type f ! -name sources.txt ! -name SHA256SUMS | sort | sed 's|^\./||' | xargs sha256sum > SHA256SUMS
	@echo "$$(wc -l < $(HANDOFF)/SHA256SUMS) files handed over in $(HANDOFF)"
	$(HANDOFF_PYTHON) scripts/check_handoff.py --folder $(HANDOFF) --work $(HANDOFF_WORK)/use

# whole sign-off
# Both levels are built from the start and judged by the sign-off command at
# 117.5 MHz and at the 130 MHz grade, and the project's own checks follow.
# Every step runs, whatever failed before it, and the target fails if any
# step failed.
SIGNOFF_STEPS := slice-views signoff-slice cluster-gds signoff-cluster flat-timing ir-sum current-density \
	current-density-fault checks-slice checks-cluster idle-power check-floorplan check-cluster-floorplan antenna-strict \
	density fill-timing fill-power current-density-fast fill-count-check fill-seams fill-seams-fault \
	wide-space wide-space-fault \
	signoff-slice-130 signoff-cluster-130 flat-timing-130 ir-sum-130 current-density-130 idle-power-130 \
	fill-timing-130 fill-power-130 current-density-fast-130 workload-1p9-130

# $(call run_steps,STEPS) runs each make target of STEPS with its time,
# whatever failed before it, and fails if any step failed.
run_steps = failed=""; \
	for step in $(1); do \
	  echo "== make $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "== make $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; exit 1; fi; \
	echo "every step passed"

signoff:
	@mkdir -p "$$(readlink -f build)"
	@$(call run_steps,$(SIGNOFF_STEPS))

# Release 1.2: line sync taken at its rising edge, a metal-only ECO on the
# routed cluster of release 1.1

ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_PATCHES := eco/line_sync_rtl.patch eco/line_sync_bench.patch
ECO_WORK := $(ECO)/flow
ECO_RESULTS := $(call layout_results,$(ECO_WORK),$(CLUSTER_TOP))
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ends a recipe line inside a foreach
define newline


endef

.PHONY: eco-source eco-synth eco-base eco-route cluster-eco eco-paths signoff-cluster-eco

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO)/stamps/synth.done
eco-base: $(ECO)/stamps/base.done
eco-route: $(ECO)/stamps/route.done
cluster-eco: $(ECO)/stamps/gds.done $(ECO)/record/compare.csv $(ECO)/record/masks.csv $(ECO)/record/paths.done

# patched copy of the RTL and the testbench
# The released files stay as they are. The patches must apply exactly, with
# no fuzz, and the copy's design description names the files that they
# changed.
$(ECO_DESIGN): design.json $(ECO_PATCHES) eco/patched_design.py $(wildcard rtl/*/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; then \
	    echo "FAIL $$patch does not apply to the released sources"; rm -rf $(ECO_SOURCE); exit 1; fi; \
	done
	python3 eco/patched_design.py --design design.json --copy $(ECO_SOURCE) > $@.new
	mv $@.new $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(CLUSTER_RTL))

$(ECO)/stamps/synth.in: $(ECO_DESIGN) $(CLUSTER_SLICE_BOX) FORCE
	$(call content_stamp,$(CLUSTER_SLICE_BOX) $(ECO_RTL) constraints/cluster_synth.sdc $(CLUSTER_SYNTH_LIBS) tools/synth.tcl,$(SYNTH_WORDS))

$(ECO)/stamps/synth.done: $(ECO)/stamps/synth.in
	$(call synthesize,$(CLUSTER_TOP),$(ECO)/synth,$(CLUSTER_SLICE_BOX) $(ECO_RTL),constraints/cluster_synth.sdc,\
	  $(CLUSTER_SYNTH_LIBS),$(CLUSTER_SYNTH_LEFS))
	@grep -E '^(cells|registers|area|worst|total)' $(ECO)/synth/results.txt
	touch $@

# base check
# The rebuilt 1.1 layout must equal the released one, layer by layer and
# cell by cell, before anything is changed on it. eco-base-check judges the
# base that is there, without building it.
ECO_BASE_LAYOUT := --gds cluster=$(CLUSTER)/final/$(CLUSTER_TOP).gds --gds slice=$(SLICE)/final/$(SLICE_TOP).gds \
	--def cluster=$(CLUSTER)/final/$(CLUSTER_TOP).def

.PHONY: eco-base-check
eco-base-check:
	$(ECO_PYTHON) scripts/layout_digest.py check --digests eco/base_digests.json $(ECO_BASE_LAYOUT)

$(ECO)/stamps/base.done: $(CLUSTER)/stamps/gds.done eco/base_digests.json scripts/layout_digest.py
	@mkdir -p $(@D)
	set -o pipefail; $(MAKE) --no-print-directory eco-base-check | tee $(ECO)/base_check.log
	touch $@

# the ECO on the routed base
# Its clock tap is chosen on the base's sign-off extraction at the fast
# corner, and its scan chains are traced anew into its own stitch report.
ECO_BASE_CHAINS := $(CLUSTER_WORK)/reports/ihp-sg13g2/$(CLUSTER_TOP)/base/scan_chains.txt
ECO_BASE_SPEF := $(call signoff_spef,cluster,fast)
ECO_ROUTE_INPUTS := $(CLUSTER)/final/$(CLUSTER_TOP).odb $(ECO_BASE_CHAINS) $(ECO_BASE_SPEF) eco/line_sync.tcl \
	$(CLUSTER_FLOW)/fastroute.tcl $(CLUSTER_FLOW)/lanes.tcl constraints/cluster_func.sdc constraints/cluster.sdc $(CLUSTER_FAST_LIBS)

$(ECO)/stamps/route.in: $(ECO)/stamps/base.done $(HANDOFF_WORK)/signoff_cluster/report.json FORCE
	$(call content_stamp,$(ECO_ROUTE_INPUTS),$(LAYOUT_WORDS))

$(ECO)/stamps/route.done: $(ECO)/stamps/route.in
	rm -rf $(ECO)/route
	mkdir -p $(ECO)/route
	$(call layout_script,line sync ECO,eco/line_sync.tcl,$(ECO)/route/eco.log,\
	  ECO_THREADS=$(THREADS) ECO_OUT=$(ECO)/route ECO_BASE_DB=$(CLUSTER)/final/$(CLUSTER_TOP).odb \
	  ECO_FAST_LIBS='$(CLUSTER_FAST_LIBS)' ECO_SDC=constraints/cluster_func.sdc ECO_SPEF=$(ECO_BASE_SPEF) \
	  ECO_CHAINS=$(ECO_BASE_CHAINS) CLUSTER_FLOW=$(CLUSTER_FLOW))
	@grep -E '^(spare group|reset from|scan enable from|clock from|hold at|scan chain)' $(ECO)/route/eco.log
	touch $@

# final report, netlist and GDS of the ECO
# The flow's last steps run on the ECO's database in a work folder of its
# own, with no filler step, so that no cell is added, removed or moved.
$(ECO)/stamps/final.done: $(ECO)/stamps/route.done
	rm -rf $(ECO_WORK) $(ECO)/final $(ECO)/stamps/gds.done
	mkdir -p $(ECO_RESULTS)
	cp $(ECO)/route/$(CLUSTER_TOP).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(CLUSTER_RESULTS)/6_1_fill.sdc $(CLUSTER_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(call layout,ECO final,$(CLUSTER_CONFIG),$(ECO_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),\
	  do-6_final.sdc do-6_report,$(ECO)/final/flow.log)
	$(call write_defs,$(ECO_RESULTS),6_final,$(ECO)/final)
	cp $(ECO)/final/6_final.def $(ECO)/final/$(CLUSTER_TOP).def
	cp $(ECO_RESULTS)/6_final.odb $(ECO)/final/$(CLUSTER_TOP).odb
	$(call write_netlist,$(ECO_RESULTS)/6_final.odb,$(ECO)/final/$(CLUSTER_TOP).v)
	touch $@

$(ECO)/stamps/gds.done: $(ECO)/stamps/final.done $(CLUSTER)/stamps/gds.done
	rm -f $(ECO)/final/$(CLUSTER_TOP).gds
	$(call layout,ECO gds,$(CLUSTER_CONFIG),$(ECO_WORK),$(CLUSTER_TOP),$(CLUSTER_NETLIST),do-gds,$(ECO)/final/gds.log)
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final/$(CLUSTER_TOP).gds
	touch $@

# cells, nets and wire that the ECO changed
$(ECO)/record/compare.csv: $(ECO)/stamps/final.done scripts/eco_compare.py
	mkdir -p $(@D)
	set -o pipefail; python3 scripts/eco_compare.py --base $(CLUSTER)/final/$(CLUSTER_TOP).def \
	  --eco $(ECO)/final/$(CLUSTER_TOP).def --csv $@.new | tee $(@D)/compare.log
	mv $@.new $@

# sign-off extraction of the ECO, read by its new path timing and its views
ECO_RUN := $(HANDOFF_WORK)/signoff_cluster_eco

$(ECO_RUN)/report.json: $(ECO)/stamps/gds.done $(ECO_DESIGN) signoff/cluster_eco.toml signoff/cluster_common.toml
	signoff run signoff/cluster_eco.toml --only parasitics --out $(@D)

# masks: the GDS layers whose shapes differ from the released 1.1 GDS
$(ECO)/record/masks.csv: $(ECO)/stamps/gds.done $(ECO)/stamps/base.done scripts/layout_digest.py
	@mkdir -p $(@D)
	set -o pipefail; $(ECO_PYTHON) scripts/layout_digest.py masks --digests eco/base_digests.json \
	  --base cluster=$(CLUSTER)/final/$(CLUSTER_TOP).gds --gds cluster=$(ECO)/final/$(CLUSTER_TOP).gds --csv $@.new \
	  | tee $(@D)/masks.log
	mv $@.new $@

# new paths at the slow and fast corners in both modes
$(ECO)/record/paths.done: $(ECO_RUN)/report.json eco/new_paths.tcl $(CLUSTER_SDC)
	@mkdir -p $(@D)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call layout_script,new paths $(mode) $(corner),eco/new_paths.tcl,$(@D)/paths_$(mode)_$(corner).rpt,\
	    TIMING_LIBS='$(if $(filter slow,$(corner)),$(CLUSTER_LIBS),$(CLUSTER_FAST_LIBS))' TIMING_DB=$(ECO)/final/$(CLUSTER_TOP).odb \
	    TIMING_SDC=constraints/cluster_$(mode).sdc TIMING_SPEF=$(call signoff_spef,cluster_eco,$(corner)) \
	    TIMING_MODE=$(mode) TIMING_CORNER=$(corner) ECO_FLOP=spare_3_flop_1 ECO_GATE=spare_3_nor2_1)$(newline)))
	@grep -h '^new path' $(@D)/paths_*.rpt
	touch $@

# whole sign-off of the ECO
# ECO_SIGNOFF_ARGS=--record renews the recorded figures after a change.
ECO_SIGNOFF_ARGS ?=

signoff-cluster-eco: $(ECO)/stamps/gds.done $(ECO)/stamps/synth.done $(ECO_DESIGN) receiver-views
	signoff run signoff/cluster_eco.toml $(ECO_SIGNOFF_ARGS) --out build/signoff_cluster_eco_full

# the project's own checks on the ECO's netlist, chains, sign-off run and GDS
ECO_CHECKS := flat-timing ir-sum checks-cluster idle-power check-cluster-floorplan antenna-strict density
ECO_CHECK_VARIABLES := CLUSTER_SIGNOFF_RUN=build/signoff_cluster_eco_full CHECK_CLUSTER_NETLIST=$(ECO)/final/$(CLUSTER_TOP).v \
	CHECK_CLUSTER_CHAINS=$(ECO)/route/scan_chains.txt CLUSTER_FLOORPLAN_DEF=$(ECO)/final/$(CLUSTER_TOP).def \
	MEASURE_CLUSTER_GDS=$(ECO)/final/$(CLUSTER_TOP).gds

.PHONY: $(addsuffix -eco,$(ECO_CHECKS))
$(addsuffix -eco,$(ECO_CHECKS)):
	$(MAKE) --no-print-directory $(@:-eco=) $(ECO_CHECK_VARIABLES)

# pictures of the ECO, with its cells and every net that it routed marked
.PHONY: eco-pictures
eco-pictures: $(ECO)/cluster_eco.png

$(ECO)/cluster_eco.png: $(ECO)/stamps/final.done eco/picture.tcl
	$(call marked_picture,eco/picture.tcl,$(ECO)/picture.log,\
	  PICTURE_LEFS='$(CLUSTER_LEFS)' PICTURE_DEF=$(ECO)/final/$(CLUSTER_TOP).def \
	  PICTURE_CELLS='$(shell sed -n "s/^cell: \([^ ]*\) .*/\1/p" $(ECO)/route/eco_cells.txt 2>/dev/null)' \
	  PICTURE_NETS='$(shell cat $(ECO)/route/touched_nets.txt 2>/dev/null)' \
	  PICTURE_OUT=$@ PICTURE_DETAIL=$(ECO)/cluster_eco_detail.png)

# Failing paths by cause at the layout stages

# layouts, constraints and output
# The results folders hold each level's stage databases. The cluster reads
# each slice as a hard macro through the slice's timing views, as its own
# stage timing does.
STAGE_GROUPS_SLICE_RESULTS ?= $(SLICE_RESULTS)
STAGE_GROUPS_CLUSTER_RESULTS ?= $(CLUSTER_RESULTS)
STAGE_GROUPS_SLICE_SDC ?= constraints/slice_func_130.sdc
STAGE_GROUPS_CLUSTER_SDC ?= constraints/cluster_func_130.sdc
STAGE_GROUPS_SLICE_LIBS ?= $(SLICE_LIBS)
STAGE_GROUPS_CLUSTER_LIBS ?= $(CLUSTER_LIBS)
STAGE_GROUPS_OUT ?= build/stage_groups
STAGE_GROUPS_LEVELS ?= slice cluster
STAGE_GROUPS_PATHS ?= 3000

# stages, with their clocks and parasitics
STAGE_GROUPS_STAGES := 3_place 4_1_cts 5_1_grt
stage_tree = $(if $(filter 3_place,$(1)),0,1)
stage_parasitics = $(if $(filter 5_1_grt,$(1)),global_routing,placement)

.PHONY: stage-groups

stage-groups: $(foreach level,$(STAGE_GROUPS_LEVELS),$(STAGE_GROUPS_OUT)/$(level).txt)
	@for level in $(STAGE_GROUPS_LEVELS); do echo "== $$level"; cat $(STAGE_GROUPS_OUT)/$$level.txt; done

# $(call stage_session,LEVEL,STAGE,RESULTS,SDC,LIBS) times one stage at slow
# and groups its failing setup paths by cause
define stage_session
	@test -f $(3)/$(2).odb || { echo "FAIL $(3)/$(2).odb is missing"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call layout_script,$(1) $(2) timing at slow,$(FLOW_COMMON)/timing.tcl,$(@D)/timing_slow.rpt,\
	  TIMING_DB=$(3)/$(2).odb TIMING_SDC=$(4) TIMING_TREE=$(call stage_tree,$(2)) \
	  TIMING_LIBS='$(5)' TIMING_PARASITICS=$(call stage_parasitics,$(2)) \
	  TIMING_REPORTS=scripts/stage_groups.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  STAGE_GROUPS_FOLDER=$(@D) STAGE_GROUPS_PATHS=$(STAGE_GROUPS_PATHS))
	@grep -q '^worst slack max' $(@D)/timing_slow.rpt || { echo "FAIL $(@D)/timing_slow.rpt has no worst slack"; exit 1; }
	python3 scripts/path_groups.py --kind setup --session $(1)=$(@D) --json $@ > $(@D)/groups.txt
endef

$(STAGE_GROUPS_OUT)/slice/%/groups.json: FORCE
	$(call stage_session,slice,$*,$(STAGE_GROUPS_SLICE_RESULTS),$(STAGE_GROUPS_SLICE_SDC),$(STAGE_GROUPS_SLICE_LIBS))

$(STAGE_GROUPS_OUT)/cluster/%/groups.json: FORCE
	$(call stage_session,cluster,$*,$(STAGE_GROUPS_CLUSTER_RESULTS),$(STAGE_GROUPS_CLUSTER_SDC),$(STAGE_GROUPS_CLUSTER_LIBS))

# keep each stage's groups
.SECONDARY: $(foreach level,slice cluster,$(foreach stage,$(STAGE_GROUPS_STAGES),$(STAGE_GROUPS_OUT)/$(level)/$(stage)/groups.json))

# table of each level, cause against stage
$(STAGE_GROUPS_OUT)/%.txt: $(foreach stage,$(STAGE_GROUPS_STAGES),$(STAGE_GROUPS_OUT)/%/$(stage)/groups.json)
	python3 scripts/stage_groups.py --paths $(STAGE_GROUPS_PATHS) $(foreach stage,$(STAGE_GROUPS_STAGES),\
	  --column $(stage)=$(STAGE_GROUPS_OUT)/$*/$(stage)/groups.json) > $@

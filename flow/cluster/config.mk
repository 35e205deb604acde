# Cluster layout flow

# design
export DESIGN_NAME = lid_cluster
export DESIGN_NICKNAME = lid_cluster
export PLATFORM = ihp-sg13g2

CLUSTER_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(CLUSTER_FLOW)/../..)
export CLUSTER_FLOW
export CLUSTER_BUILD ?= $(PROJECT_ROOT)/build/cluster
export CLUSTER_PLAN = $(CLUSTER_BUILD)/plan
export SDC_FILE = $(PROJECT_ROOT)/constraints/cluster.sdc
export CLUSTER_SCAN_SWAP = $(PROJECT_ROOT)/flow/slice/scan_swap.tcl

# Slice, receiver and receive SRAM views. The slice's come from its placed
# database, or from the stand-in until that exists; cluster.mk chooses.
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RECEIVER_VIEWS = $(PROJECT_ROOT)/views
export SLICE_VIEW_LEF ?= $(CLUSTER_BUILD)/standin/lid_slice.lef
export SLICE_VIEW_SLOW_LIB ?= $(CLUSTER_BUILD)/standin/lid_slice_slow.lib
export SLICE_VIEW_FAST_LIB ?= $(CLUSTER_BUILD)/standin/lid_slice_fast.lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(SLICE_VIEW_LEF) $(RECEIVER_VIEWS)/lid_rx_phy.lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(SLICE_VIEW_SLOW_LIB) \
                        $(RECEIVER_VIEWS)/lid_rx_phy_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(SLICE_VIEW_FAST_LIB) \
                        $(RECEIVER_VIEWS)/lid_rx_phy_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# routing layers
# Signals stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry only the
# grid, the lanes and VDDA, which the floorplan draws.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(CLUSTER_FLOW)/floorplan.mk
include $(CLUSTER_FLOW)/place.mk

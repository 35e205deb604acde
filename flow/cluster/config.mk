# Cluster layout flow

# design
export DESIGN_NAME = lid_cluster
export DESIGN_NICKNAME = lid_cluster
export PLATFORM = ihp-sg13g2

CLUSTER_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(CLUSTER_FLOW)/../..)
export CLUSTER_FLOW
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export CLUSTER_BUILD ?= $(PROJECT_ROOT)/build/cluster
export CLUSTER_PLAN = $(CLUSTER_BUILD)/plan
# Floorplan and placement read the constraints with both test inputs free.
# From the clock tree on, the hooks read the functional constraints, and
# hold of the test modes is repaired apart with both test inputs free again.
# Every stage times the cluster at the layout's period.
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/layout.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/cluster_layout.sdc
export CLUSTER_SDC = $(PROJECT_ROOT)/constraints/cluster_func.sdc
export CLUSTER_TEST_SDC = $(PROJECT_ROOT)/constraints/cluster.sdc

# Slice, receiver and receive SRAM views. The slice's are the build's copy
# of the views of its routed database.
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RECEIVER_VIEWS = $(PROJECT_ROOT)/views
SLICE_VIEWS = $(CLUSTER_BUILD)/slice_views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(SLICE_VIEWS)/lid_slice.lef $(RECEIVER_VIEWS)/lid_rx_phy.lef
# The slice's GDS comes in through the copy that the GDS rule makes, which
# leaves the kit's cells to the kit's own GDS.
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(CLUSTER_BUILD)/gds/lid_slice.gds

# The receiver is a black box with no GDS. The platform sets this list after
# the design's settings, so the receiver is added by override, beside the
# SRAM cells that the platform names.
override export GDS_ALLOW_EMPTY = lid_rx_phy|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(SLICE_VIEWS)/lid_slice_slow.lib \
                        $(RECEIVER_VIEWS)/lid_rx_phy_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(SLICE_VIEWS)/lid_slice_fast.lib \
                        $(RECEIVER_VIEWS)/lid_rx_phy_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# routing layers
# Signals stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry only the
# grid, the lanes and VDDA, which the floorplan draws.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(CLUSTER_FLOW)/tracks.tcl

include $(CLUSTER_FLOW)/floorplan.mk
include $(CLUSTER_FLOW)/place.mk
include $(CLUSTER_FLOW)/cts.mk
include $(CLUSTER_FLOW)/route.mk

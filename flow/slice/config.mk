# Decoder slice layout flow

# design
export DESIGN_NAME = lid_slice
export DESIGN_NICKNAME = lid_slice
export PLATFORM = ihp-sg13g2

SLICE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
export SLICE_FLOW
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export SLICE_BUILD ?= $(PROJECT_ROOT)/build/slice
# Every stage times the slice at the layout's period.
export LAYOUT_SDC = $(PROJECT_ROOT)/constraints/layout.sdc
export SLICE_SDC = $(PROJECT_ROOT)/constraints/slice.sdc
export SLICE_LAYOUT_SDC = $(PROJECT_ROOT)/constraints/slice_layout.sdc
export SDC_FILE = $(SLICE_LAYOUT_SDC)

# history SRAMs
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# corners
# The SRAM's Liberty comes from the build, without its output capacitance
# limit, which the constraints replace.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SLICE_BUILD)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SLICE_BUILD)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(SLICE_FLOW)/floorplan.mk
include $(SLICE_FLOW)/place.mk
include $(SLICE_FLOW)/cts.mk
include $(SLICE_FLOW)/route.mk

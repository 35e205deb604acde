# Decoder slice floorplan settings

# outline, from the synthesized netlist
export SLICE_PLAN = $(SLICE_BUILD)/plan
-include $(SLICE_PLAN)/outline.mk

# SRAM keep-out, in um on every side
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl

# pins and scan flops
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/post_floorplan.tcl

# power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# routing tracks and layers
export MAKE_TRACKS = $(SLICE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/fastroute.tcl

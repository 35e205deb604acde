# Cluster floorplan settings

# outline, from floorplan.py
-include $(CLUSTER_PLAN)/outline.mk

# slices, receiver and receive SRAMs, placed by the plan
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/macros.tcl
export TAPCELL_TCL = $(CLUSTER_FLOW)/rows.tcl

# pins and scan flops
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/post_floorplan.tcl

# power grid
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl

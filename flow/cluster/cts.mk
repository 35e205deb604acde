# Cluster clock tree settings

include $(FLOW_COMMON)/cts.mk

# The tree counts the slices' own insertion delay, which their timing views
# give, so the cluster's registers are clocked near the slices' port
# registers.
export CTS_MAX_SKEW = 0.3

# Hold into the receive SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.15

# tree hooks and timing repair after the tree
export PRE_CTS_TCL = $(CLUSTER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/post_cts.tcl

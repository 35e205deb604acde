# Cluster clock tree settings

# The cells' fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# The tree counts the slices' own insertion delay, which their timing views
# give, so the cluster's registers are clocked near the slices' port
# registers. CTS_ARGS replaces the flow's own options, so the cluster size
# and buffer distance are given again.
export CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(CTS_MAX_SKEW)

# Hold into the receive SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.15

# timing repair against budgets that follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CLUSTER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/post_cts.tcl

# Decoder slice clock tree settings

# The cells' fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# The tree builder spends skew on data paths unless it is bounded. Port
# registers must stay within 0.5 ns of the mean arrival, so the whole tree
# is held to 0.3 ns. CTS_ARGS replaces the flow's own options, so the
# cluster size and buffer distance are given again.
export CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(CTS_MAX_SKEW)

# Hold into the SRAMs' data inputs needs margin at the fast corner. The
# estimates before routing read these paths about 0.07 ns better than the
# extracted layout does, so the margin is 0.15 ns rather than 0.1 ns.
export HOLD_SLACK_MARGIN = 0.15

# timing repair against budgets that follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl

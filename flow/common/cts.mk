# Clock tree settings of both levels

# The cells' fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# CTS_ARGS replaces the flow's own options, so the cluster size and buffer
# distance are given again. Each level sets its own CTS_MAX_SKEW.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(CTS_MAX_SKEW)

# timing repair against budgets that follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1

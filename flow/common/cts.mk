# Clock tree settings of both levels

# The cells' fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# Where the tree passes clock gates, the tree builder takes buffers alone
# unless a list names its cells, and a tree of small buffers is half again as
# slow as one of inverters. The list gives both kinds from drive 2 up.
export CTS_BUF_LIST = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
                      sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# CTS_ARGS replaces the flow's own options, so the cluster size and buffer
# distance are given again. Each level sets its own CTS_MAX_SKEW, and may
# name the root and leaf cells in CTS_CELL_ARGS.
CTS_CELL_ARGS ?=
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -max_skew $(CTS_MAX_SKEW) -buf_list {$(CTS_BUF_LIST)} $(CTS_CELL_ARGS)

# timing repair against budgets that follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1

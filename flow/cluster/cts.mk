# Cluster clock tree settings

include $(FLOW_COMMON)/cts.mk

# A root of buf_16, inverters of drive 16 and buf_4 in the tree, cells up to
# 400 um apart, and buf_2 leaves. Most of the cluster's registers wait for
# the slices' insertion delay, and buf_4 stages make that wait with fewer and
# weaker cells than inverters alone. The trunk to the slices' clock pins sets
# the arrival of the whole tree, and where the builder took inverters of
# drive 8 for it the slices' pins came 0.1 ns later and every register with
# them, so drive 8 is left out. Cells 400 um apart give the tree a fifth
# fewer stages than at 300 um, and the clock network a fifth less power.
export CTS_BUF_DISTANCE = 400
CTS_BUF_LIST = sg13g2_inv_16 sg13g2_buf_4
CTS_CELL_ARGS = -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_2

# The tree counts the slices' own insertion delay, which their timing views
# give, so the cluster's registers are clocked near the slices' port
# registers. The builder holds the slices' registers to the latest gated
# ones by adding stages ahead of the slices and below the gates, so the
# tree's depth moves with the limit and with the placement. On the present
# placement 0.35 ns gave every register two more levels than 0.4 ns, and
# 0.15 mW more clock power. 0.3 ns gave less clock power but 0.03 ns less
# hold slack and no less power in all.
export CTS_MAX_SKEW = 0.4

# Hold into the receive SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.15

# tree hooks and timing repair after the tree
export PRE_CTS_TCL = $(CLUSTER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/post_cts.tcl

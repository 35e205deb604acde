# Cluster clock tree settings

include $(FLOW_COMMON)/cts.mk

# A root of buf_16, inverters of drive 8 and 16 and buf_4 in the tree,
# cells up to 300 um apart, and buf_2 leaves. Most of the cluster's registers
# wait for the slices' insertion delay, and buf_4 stages make that wait with
# fewer and weaker cells than inverters alone. With drive 2 and 4 in the list
# as well and cells 160 um apart, the trunk to the slices' clock pins took 18
# stages; with these it takes 11, and the tree's power was a fifth below that
# of inverters alone (trials at the clock tree stage, placement estimate, run
# record Release 1.3 clock trees).
export CTS_BUF_DISTANCE = 300
CTS_BUF_LIST = sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_4
CTS_CELL_ARGS = -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_2

# The tree counts the slices' own insertion delay, which their timing views
# give, so the cluster's registers are clocked near the slices' port
# registers.
export CTS_MAX_SKEW = 0.3

# Hold into the receive SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.15

# tree hooks and timing repair after the tree
export PRE_CTS_TCL = $(CLUSTER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/post_cts.tcl

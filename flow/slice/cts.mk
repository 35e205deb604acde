# Decoder slice clock tree settings

include $(FLOW_COMMON)/cts.mk

# The trunk from the clock pin at the north-west corner to the core's middle
# is about 700 um. With drive 8 and 16 in the list, cells 300 um apart cut
# two stages from it.
export CTS_BUF_DISTANCE = 300

# Inverters of drive 8 and 16 alone, from a root of buf_16. With drive 2 and
# 4 in the list, the trunk took small cells a stage apart and reached the
# port registers 0.46 ns later. A clock gate drives 8 registers at the most,
# too many for its own drive, so a cell of the list follows each gate. On the
# 130 MHz grade's placement the tree builder stops without a tree
# when both a root cell and a leaf cell are named, and builds with either
# alone; a buf_4 leaf was named up to release 1.4.
CTS_BUF_LIST = sg13g2_inv_8 sg13g2_inv_16
CTS_CELL_ARGS = -root_buf sg13g2_buf_16

# The tree builder spends skew on data paths unless it is bounded. Port
# registers must stay within 0.5 ns of the mean arrival, so the whole tree
# is held to 0.3 ns.
export CTS_MAX_SKEW = 0.3

# Hold into the SRAMs' data inputs needs margin at the fast corner. The
# estimates before routing read these paths about 0.07 ns better than the
# extracted layout does, so the margin is 0.15 ns rather than 0.1 ns.
export HOLD_SLACK_MARGIN = 0.15

# timing repair after the tree
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl

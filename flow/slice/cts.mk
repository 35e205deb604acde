# Decoder slice clock tree settings

include $(FLOW_COMMON)/cts.mk

# The trunk from the clock pin at the north-west corner to the core's middle
# is about 700 um. With drive 8 and 16 in the list, cells 300 um apart cut
# two stages from it.
export CTS_BUF_DISTANCE = 300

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

# Decoder slice placement settings

export PLACE_DENSITY = 0.55

# scan chains
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl

# Decompression cluster, release 1.2: line sync at its rising edge
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "build/eco/source/design.json"
patience = 4

# The patched RTL's synthesis is the reference of equivalence. The layout
# is the routed cluster of release 1.1 with the ECO's wiring.
[files]
synth = "build/eco/synth/lid_cluster.v"
def = "build/eco/final/lid_cluster.def"
gds = "build/eco/final/lid_cluster.gds"

# A metal-only change: the base's cells stay where they are, fillers
# included, and the pins, the outline and the top metals do not move.
[frozen]
start = "build/cluster/final/lid_cluster.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_3_flop_1"]
reason = "spare_3_flop_1 is the spare flip-flop that the ECO wires in as the line sync stage previous, so it joins the clk_core tree as a new sink on an ungated leaf"

# Cells of the base, none added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The base check must stop the ECO on a base with one cell moved by a site.
[[fault]]
name = "base_cell_moved"
build = "sed -i 's/^\\(    - u_line_sync_dist.enable$_DFF_PN0__720 sg13g2_tiehi + SOURCE TIMING + PLACED ( \\)306240 /\\1306720 /' build/cluster/final/lid_cluster.def"
command = "make eco-base-check"
says = "placement differs"
needs = ["build/cluster/final/lid_cluster.def", "build/cluster/final/lid_cluster.gds", "build/slice/final/lid_slice.gds"]

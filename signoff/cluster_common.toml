# Decompression cluster, the parts that both speed grades share
# One layout of the cluster is judged at 117.5 MHz by cluster.toml and at
# the 130 MHz grade by cluster_130.toml. Each holds its own modes, goals and
# slice run, so that it counts each slice at that run's power and verdict.

# The slice's views are the copy that the cluster's layout was built with,
# taken from the views of the slice's routed database. The planted fault of
# the current density check names a faulty copy of the routed DEF in
# cluster_def, and runs the drop alone on it.
[vars]
slice_views = "build/cluster/slice_views"
cluster_def = "build/cluster/final/lid_cluster.def"

[files]
synth = "build/cluster/synth/lid_cluster.v"
def = "$cluster_def"
gds = "build/cluster/fill/lid_cluster.gds"

# The kit's density rules, on the GDS with the fill of both levels
[decks]
density = true

# The cluster's floorplan check must see a north slice turned the wrong way.
[[fault]]
name = "north_slice_orientation"
build = "sed -i 's/\\(u_slice2 lid_slice + FIXED ( [0-9]* [0-9]* )\\) FS/\\1 N/' build/cluster/place/lid_cluster.def"
command = "make check-cluster-floorplan"
says = "FAIL slice u_slice2"
needs = ["build/cluster/place/lid_cluster.def", "build/cluster/slice_views/lid_slice.lef"]

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# receiver, a black box
[[macro]]
name = "lid_rx_phy"
lef = "views/lid_rx_phy.lef"
lib = { slow = "views/lid_rx_phy_slow.lib", typical = "views/lid_rx_phy_typ.lib", fast = "views/lid_rx_phy_fast.lib" }
model = ["tb/lid_rx_phy_model.sv"]

# The receiver's views come from views/make_views.py, which make
# receiver-views runs anew into build/receiver_views before sign-off.
[[rebuilt]]
committed = "views/lid_rx_phy.lef"
built = "build/receiver_views/lid_rx_phy.lef"

[[rebuilt]]
committed = "views/lid_rx_phy_*.lib"
built = "build/receiver_views/lid_rx_phy_*.lib"

# The receiver runs rx_clk in shift mode too, where it only launches the
# receiver's outputs into flops that shift on clk_core.
[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.analog_port]]
name = ["lane_p*", "lane_n*"]
reason = "serial lanes run straight from the west pins to the receiver's analog inputs and carry no clocked data"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rxbuf_queues.g_queue*.cross_gray*"]
reason = "committed write pointers into clk_core, in Gray code, stepping one word per rx_clk cycle so that one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_rxbuf_queues.g_queue*.read_gray*"]
reason = "read pointers into rx_clk, in Gray code, stepping one word per read"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_parser.config_request"]
reason = "request toggle of the cluster configuration handshake into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_ctrl.config_ack"]
reason = "acknowledge toggle of the cluster configuration handshake back into rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_parser.error_toggle*"]
reason = "receive error events cross as toggles into the sticky status flags"

[[crossing]]
scheme = "qualified"
from = ["u_rx_parser.config_lanes*", "u_rx_parser.config_clear*"]
reason = "lane enables and status clears are held while the request is open and taken on clk_core only when the synchronized request changes"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each slice takes rst_n at its port and releases it through its own two-stage synchronizer, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-stage synchronizer in each domain and in each slice"

[[crossing]]
scheme = "other"
from = ["rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test mode bypasses every reset synchronizer, so each domain's reset comes straight from rst_n while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the floorplan, so the chains and scan outputs exist only in the layout"

# Feed points
# VDD and VSS enter only at the west ends of the TopMetal2 straps: the east
# edge meets the next cluster's grid, which is a load and not a supply. The
# straps level with the lanes stop east of the receiver's pins and take no
# feed. The floorplan generator writes these points with each plan.
[power]
mode = "func"
# The receiver's sheet gives VDDA 30 mA at 1.2 V and no VDD current. Its
# power is counted on each net that the drop is solved for, so VDD carries
# the same 30 mA as a stand-in for the current that the sheet leaves out.
macro_mw.lid_rx_phy = 36.0
sources.VDD = [["TopMetal2", 1.000, 49.390], ["TopMetal2", 1.000, 173.390], ["TopMetal2", 1.000, 297.390], ["TopMetal2", 1.000, 421.390], ["TopMetal2", 1.000, 545.390], ["TopMetal2", 1.000, 669.390], ["TopMetal2", 1.000, 793.390], ["TopMetal2", 1.000, 917.390], ["TopMetal2", 1.000, 1165.390], ["TopMetal2", 1.000, 1289.390], ["TopMetal2", 1.000, 1413.390], ["TopMetal2", 1.000, 1537.390], ["TopMetal2", 1.000, 1661.390], ["TopMetal2", 1.000, 1785.390], ["TopMetal2", 1.000, 1909.390], ["TopMetal2", 1.000, 2033.390]]
sources.VSS = [["TopMetal2", 1.000, 70.390], ["TopMetal2", 1.000, 194.390], ["TopMetal2", 1.000, 318.390], ["TopMetal2", 1.000, 442.390], ["TopMetal2", 1.000, 566.390], ["TopMetal2", 1.000, 690.390], ["TopMetal2", 1.000, 814.390], ["TopMetal2", 1.000, 938.390], ["TopMetal2", 1.000, 1186.390], ["TopMetal2", 1.000, 1310.390], ["TopMetal2", 1.000, 1434.390], ["TopMetal2", 1.000, 1558.390], ["TopMetal2", 1.000, 1682.390], ["TopMetal2", 1.000, 1806.390], ["TopMetal2", 1.000, 1930.390], ["TopMetal2", 1.000, 2054.390]]
sources.VDDA = [["TopMetal2", 1.000, 978.000]]

# Decoder slice, the parts that both speed grades share
# One layout of the slice is judged at 117.5 MHz by slice.toml and at the
# 130 MHz grade by slice_130.toml.

[files]
synth = "build/slice/synth/lid_slice.v"
def = "build/slice/final/lid_slice.def"
gds = "build/slice/fill/lid_slice.gds"

# The slice holds no TopMetal2, so the kit's density rules, which ask for
# TopMetal2 too, are judged on the cluster's GDS, where the slice stands with
# its fill. The density measurement gives the slice's own windows.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The slice is tested where it stands in the cluster, whose testbench also
# runs these two.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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

# Every input and output is registered at the slice edge, and the cluster
# keeps 5.0 ns of each cycle for the route between the levels.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# In shift mode the cluster keeps 20 ns of the 50 ns period at each slice port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The SRAM's Liberty limits these outputs to 6.4e-14 pF, which no net meets.
# The constraints hold them to 64 fF, where the SRAM's delay tables end.
[[timing.macro_pin]]
name = ["u_hist_ctrl.u_history_even.u_macro/A_DOUT*", "u_hist_ctrl.u_history_odd.u_macro/A_DOUT*"]
reason = "the Liberty limits these outputs to 6.4e-14 pF while its delay tables reach 64 fF, the limit that the SDC sets for the design"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the slice releases rst_n through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes rst_n past the synchronizer to every register, so shifting never resets the slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# The floorplan check must see a history SRAM turned the wrong way.
[[fault]]
name = "south_sram_orientation"
build = "sed -i 's/\\(u_history_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\\) FS/\\1 N/' build/slice/place/lid_slice.def"
command = "make check-floorplan"
says = "FAIL south sram"
needs = ["build/slice/place/lid_slice.def"]

+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tb/cells/sg13g2_mux2_1.sv
rtl/common/lid_clock_mux.sv
rtl/common/lid_reset_sync.sv
rtl/common/lid_sram_1p_512x64.sv
rtl/common/lid_sram_2p_512x32.sv
rtl/common/lid_sync.sv
rtl/slice/lid_slice_pkg.sv
rtl/slice/link_in.sv
rtl/slice/bit_unpacker.sv
rtl/slice/segment_decoder.sv
rtl/slice/errloc_decoder.sv
rtl/slice/hist_ctrl.sv
rtl/slice/pc_engine.sv
rtl/slice/out_packer.sv
rtl/slice/slice_ctrl.sv
rtl/slice/lid_slice.sv
rtl/cluster/dose_pipe.sv
rtl/cluster/line_sync_dist.sv
rtl/cluster/link_buffer.sv
rtl/cluster/link_tx.sv
rtl/cluster/pix_out.sv
rtl/cluster/rx_ctrl.sv
rtl/cluster/rx_frontend.sv
rtl/cluster/rx_parser.sv
rtl/cluster/rx_reset_ctrl.sv
rtl/cluster/rxbuf_queues.sv
rtl/cluster/status_regs.sv
rtl/cluster/lid_cluster.sv
tb/lid_rx_phy_model.sv
tb/lid_tb_pkg.sv
tb/lid_cluster_tb.sv

{
  "top": "lid_cluster",
  "files": [
    "rtl/common/lid_clock_mux.sv",
    "rtl/common/lid_reset_sync.sv",
    "rtl/common/lid_sram_1p_512x64.sv",
    "rtl/common/lid_sram_2p_512x32.sv",
    "rtl/common/lid_sync.sv",
    "rtl/slice/lid_slice_pkg.sv",
    "rtl/slice/link_in.sv",
    "rtl/slice/bit_unpacker.sv",
    "rtl/slice/segment_decoder.sv",
    "rtl/slice/errloc_decoder.sv",
    "rtl/slice/hist_ctrl.sv",
    "rtl/slice/pc_engine.sv",
    "rtl/slice/out_packer.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/lid_slice.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.6923,
      "target_ns": 7.6923
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lid_cluster_tb",
    "files": [
      "tb/lid_tb_pkg.sv",
      "tb/lid_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload_130",
      "+test=cases +cases=modes_130,narrow_1_130,narrow_2_130,odd_spacing_130,decode_errors_130,malformed_130,sequence_130,config_130,overflow_130,small_packets_130",
      "+test=status",
      "+test=sweep +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=corners +seed=1",
      "+test=case_resets +seed=1 +case=reset_traffic_130",
      "+test=edges +seed=1",
      "+test=test_mode +seed=1",
      "+test=same_cycle_clear +seed=1",
      "+test=slice_pins +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lid_model.py",
  "macros": [
    "lid_slice",
    "lid_rx_phy",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

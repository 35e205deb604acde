{
  "top": "lid_slice",
  "files": [
    "rtl/common/lid_sram_1p_512x64.sv",
    "rtl/common/lid_reset_sync.sv",
    "rtl/slice/lid_slice_pkg.sv",
    "rtl/slice/link_in.sv",
    "rtl/slice/bit_unpacker.sv",
    "rtl/slice/segment_decoder.sv",
    "rtl/slice/errloc_decoder.sv",
    "rtl/slice/hist_ctrl.sv",
    "rtl/slice/pc_engine.sv",
    "rtl/slice/out_packer.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/lid_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lid_cluster_tb",
    "files": [
      "rtl/common/lid_clock_mux.sv",
      "rtl/common/lid_sram_2p_512x32.sv",
      "rtl/common/lid_sync.sv",
      "rtl/cluster/*.sv",
      "tb/lid_tb_pkg.sv",
      "tb/lid_cluster_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=modes,narrow_1,narrow_2,odd_spacing,decode_errors,malformed,sequence,config,overflow,small_packets",
      "+test=status",
      "+test=sweep +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=corners +seed=1",
      "+test=case_resets +seed=1",
      "+test=edges +seed=1",
      "+test=test_mode +seed=1",
      "+test=same_cycle_clear +seed=1",
      "+test=slice_pins +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lid_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ste_tile",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_icg.sv",
    "rtl/ste_lane.sv",
    "rtl/ste_stencil.sv",
    "rtl/ste_tile_ibuf.sv",
    "rtl/ste_tile_header.sv",
    "rtl/ste_tile_lines.sv",
    "rtl/ste_tile_window.sv",
    "rtl/ste_tile_ctrl.sv",
    "rtl/ste_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "tile_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "latite_ste_tb",
    "files": [
      "rtl/ste_sync.sv",
      "rtl/ste_clamp.sv",
      "rtl/ste_sram_256x64.sv",
      "rtl/ste_clock_ctrl.sv",
      "rtl/ste_power_ctrl.sv",
      "rtl/ste_reg_bridge.sv",
      "rtl/ste_regs.sv",
      "rtl/ste_fetch.sv",
      "rtl/ste_in_bus.sv",
      "rtl/ste_sequencer.sv",
      "rtl/ste_halo_relay.sv",
      "rtl/ste_halo_store.sv",
      "rtl/ste_out_merge.sv",
      "rtl/latite_ste.sv",
      "tb/ste_tb_axi_slave.sv",
      "tb/ste_tb_pixel_sink.sv",
      "tb/ste_tb_pmic.sv",
      "tb/ste_tb_reg_master.sv",
      "tb/latite_ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=latency64",
      "+test=small_frames",
      "+test=slverr",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min +seed=3",
      "+test=power",
      "+test=tall_h20 +seed=2",
      "+test=raw_strip",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ste_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ste_tile/func.sdc"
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

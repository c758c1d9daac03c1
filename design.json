{
  "top": "latite_ste",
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
    "rtl/ste_tile.sv",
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
    "rtl/latite_ste.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "latite_ste_tb",
    "files": [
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
  "macros": [
    "fakeram_256x64",
    "ste_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/latite_ste/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

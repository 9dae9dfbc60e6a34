{
  "top": "hoopoe_fsync",
  "files": [
    "rtl/fsync_pkg.sv",
    "rtl/fsync_sync.sv",
    "rtl/fsync_rst_sync.sv",
    "rtl/fsync_clk_gate.sv",
    "rtl/fsync_clk_mux.sv",
    "rtl/fsync_occ.sv",
    "rtl/fsync_sram_2048x39.sv",
    "rtl/fsync_sram_256x256.sv",
    "rtl/fsync_rf_128x64.sv",
    "rtl/fsync_rf_32x46.sv",
    "rtl/fsync_ingress.sv",
    "rtl/fsync_xbuf.sv",
    "rtl/fsync_writer.sv",
    "rtl/fsync_slots.sv",
    "rtl/fsync_index.sv",
    "rtl/fsync_tll.sv",
    "rtl/fsync_sched.sv",
    "rtl/fsync_reader.sv",
    "rtl/fsync_time.sv",
    "rtl/fsync_regs.sv",
    "rtl/hoopoe_fsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_model_pkg.sv",
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=1",
      "+test=ring +seed=2",
      "+test=drops +seed=3",
      "+test=errors +seed=4",
      "+test=collide +seed=5",
      "+test=tll +seed=6",
      "+test=rst_core +seed=7",
      "+test=rst_rx +seed=8",
      "+test=rst_cfg_ref +seed=9",
      "+test=rst_min +seed=10",
      "+test=scan +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fsync_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hoopoe_fsync_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beat_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
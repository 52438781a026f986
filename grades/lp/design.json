{
  "top": "frl_bridge",
  "files": [
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/sram_256x128.sv",
    "build/lp/src/rtl/sram_64x256.sv",
    "build/lp/src/rtl/async_fifo.sv",
    "build/lp/src/rtl/sdi_ingress.sv",
    "build/lp/src/rtl/deskew.sv",
    "build/lp/src/rtl/raster.sv",
    "build/lp/src/rtl/rs_encoder.sv",
    "build/lp/src/rtl/char_encoder.sv",
    "build/lp/src/rtl/packer.sv",
    "build/lp/src/rtl/lane_fifo.sv",
    "build/lp/src/rtl/frl_egress.sv",
    "build/lp/src/rtl/staging.sv",
    "build/lp/src/rtl/core_control.sv",
    "build/lp/src/rtl/mirror_sync.sv",
    "build/lp/src/rtl/command_sync.sv",
    "build/lp/src/rtl/ring_node.sv",
    "build/lp/src/rtl/frl_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "sdi_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "frl_clk",
      "period_ns": 3.6,
      "target_ns": 3.6
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sdi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "frl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frl_bridge_tb",
    "files": [
      "build/lp/src/tb/models/fakeram_256x128.sv",
      "build/lp/src/tb/models/fakeram7_64x256.sv",
      "build/lp/src/tb/models/icg_model.sv",
      "grades/lp/models/icg_x4_model.sv",
      "build/lp/src/tb/frl_model_pkg.sv",
      "build/lp/src/tb/frl_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sdi_slow +seed=2",
      "+test=skew_lead0 +seed=3",
      "+test=skew_lead3 +seed=4",
      "+test=skew_overflow +seed=5",
      "+test=line_errors +seed=6",
      "+test=thresholds +seed=7",
      "+test=registers +seed=8",
      "+test=packets +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/frl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frl_bridge/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_raster_mpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

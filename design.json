{
  "top": "frl_bridge",
  "files": [
    "build/src/rtl/sync_2ff.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/sram_256x128.sv",
    "build/src/rtl/sram_64x256.sv",
    "build/src/rtl/async_fifo.sv",
    "build/src/rtl/sdi_ingress.sv",
    "build/src/rtl/deskew.sv",
    "build/src/rtl/raster.sv",
    "build/src/rtl/rs_encoder.sv",
    "build/src/rtl/char_encoder.sv",
    "build/src/rtl/packer.sv",
    "build/src/rtl/lane_fifo.sv",
    "build/src/rtl/frl_egress.sv",
    "build/src/rtl/staging.sv",
    "build/src/rtl/core_control.sv",
    "build/src/rtl/mirror_sync.sv",
    "build/src/rtl/command_sync.sv",
    "build/src/rtl/ring_node.sv",
    "build/src/rtl/frl_bridge.sv"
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
      "build/src/tb/models/fakeram_256x128.sv",
      "build/src/tb/models/fakeram7_64x256.sv",
      "build/src/tb/models/icg_model.sv",
      "build/src/tb/frl_model_pkg.sv",
      "build/src/tb/frl_bridge_tb.sv"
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

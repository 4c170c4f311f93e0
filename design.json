{
  "top": "kumquat_bsel",
  "files": [
    "rtl/kumquat_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/reset_stages.sv",
    "rtl/chain_repeater.sv",
    "rtl/config_registers.sv",
    "rtl/fill_control.sv",
    "rtl/panel_transform.sv",
    "rtl/drain_sequencer.sv",
    "rtl/beam_buffer.sv",
    "rtl/correlation_lane.sv",
    "rtl/correlation_average.sv",
    "rtl/codebook_search.sv",
    "rtl/correlation_array.sv",
    "rtl/result_merger.sv",
    "rtl/kumquat_bsel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kumquat_bsel_tb",
    "files": [
      "model/kumquat_model_pkg.sv",
      "tb/kumquat_tb_pkg.sv",
      "tb/kumquat_bsel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config",
      "+test=extremes",
      "+test=cophase",
      "+test=incomplete",
      "+test=overrun",
      "+test=pending",
      "+test=edges",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kumquat_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "drain_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

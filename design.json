{
  "top": "aec",
  "files": [
    "rtl/aec_clock_gate.sv",
    "rtl/aec_sync.sv",
    "rtl/aec_reset_sync.sv",
    "rtl/aec_sram_256x128.sv",
    "rtl/aec_sram_128x64.sv",
    "rtl/aec_sram_256x256.sv",
    "rtl/aec_regfile.sv",
    "rtl/aec_activation.sv",
    "rtl/aec_gru_lane.sv",
    "rtl/aec_gru.sv",
    "rtl/aec_multiply.sv",
    "rtl/aec_cmac_lane.sv",
    "rtl/aec_recip.sv",
    "rtl/aec_step.sv",
    "rtl/aec_band.sv",
    "rtl/aec_feature.sv",
    "rtl/aec_scaler.sv",
    "rtl/aec_stream_in.sv",
    "rtl/aec_stream_out.sv",
    "rtl/aec_ahb.sv",
    "rtl/aec_config.sv",
    "rtl/aec_seq.sv",
    "rtl/aec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aec_tb",
    "files": [
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=3",
      "+test=errors",
      "+test=ahb",
      "+test=config",
      "+test=core_reset_in",
      "+test=core_reset_out",
      "+test=fab_reset",
      "+test=core_reset_ahb",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "chatham_itc",
  "files": [
    "rtl/itc_sync.sv",
    "rtl/itc_clock_gate.sv",
    "rtl/itc_tag_ram.sv",
    "rtl/itc_data_ram.sv",
    "rtl/itc_front.sv",
    "rtl/itc_lookup.sv",
    "rtl/itc_datapath.sv",
    "rtl/itc_walks.sv",
    "rtl/itc_clear.sv",
    "rtl/itc_regs.sv",
    "rtl/chatham_itc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_chatham_itc",
    "files": [
      "tb/tb_chatham_itc.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=hits +flush=both",
      "+test=writes +flush=both",
      "+test=pins",
      "+test=walks",
      "+test=registers +also=flush",
      "+test=mc_reset +flush=both",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=random +seed=1 +flush=both",
      "+test=random +seed=2 +flush=both",
      "+test=random +seed=3",
      "+test=workload +flush=both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/itc_reference_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_walks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

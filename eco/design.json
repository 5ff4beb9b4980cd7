{
  "top": "semeru_ssm",
  "files": [
    "build/eco1/src/rtl/ssm_reset_sync.v",
    "build/eco1/src/rtl/ssm_clock_gate.v",
    "build/eco1/src/rtl/ssm_sram_256x128.v",
    "build/eco1/src/rtl/ssm_pe.v",
    "build/eco1/src/rtl/ssm_pe_array.v",
    "build/eco1/src/rtl/ssm_pow2.v",
    "build/eco1/src/rtl/ssm_prefix.v",
    "build/eco1/src/rtl/ssm_combine_lane.v",
    "build/eco1/src/rtl/ssm_weighted_key.v",
    "build/eco1/src/rtl/ssm_combine.v",
    "build/eco1/src/rtl/ssm_corner_turn.v",
    "build/eco1/src/rtl/ssm_operand_net.v",
    "build/eco1/src/rtl/ssm_sequencer.v",
    "build/eco1/src/rtl/ssm_in_stream.v",
    "build/eco1/src/rtl/ssm_out_stream.v",
    "build/eco1/src/rtl/ssm_regs.v",
    "build/eco1/src/rtl/semeru_ssm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "semeru_ssm_tb",
    "files": [
      "build/eco1/src/tb/semeru_ssm_tb.v"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=heads",
      "+test=saturate",
      "+test=starve",
      "+test=regs",
      "+test=stats",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=tags"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/ssm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "chunk_cycles_at_four_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

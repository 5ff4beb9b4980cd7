{
  "top": "semeru_ssm",
  "files": [
    "rtl/ssm_reset_sync.v",
    "rtl/ssm_clock_gate.v",
    "rtl/ssm_sram_256x128.v",
    "rtl/ssm_pe.v",
    "rtl/ssm_pe_array.v",
    "rtl/ssm_pow2.v",
    "rtl/ssm_prefix.v",
    "rtl/ssm_combine_lane.v",
    "rtl/ssm_weighted_key.v",
    "rtl/ssm_combine.v",
    "rtl/ssm_corner_turn.v",
    "rtl/ssm_operand_net.v",
    "rtl/ssm_sequencer.v",
    "rtl/ssm_in_stream.v",
    "rtl/ssm_out_stream.v",
    "rtl/ssm_regs.v",
    "rtl/semeru_ssm.v"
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
      "tb/semeru_ssm_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=heads",
      "+test=saturate",
      "+test=starve",
      "+test=regs",
      "+test=stats",
      "+test=tags",
      "+test=handoff_late",
      "+test=paced",
      "+test=core_reset_edge",
      "+test=reg_reset_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ssm_model.py",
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

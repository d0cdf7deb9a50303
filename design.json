{
  "top": "a2a_pull",
  "files": [
    "rtl/cell_icg.v",
    "rtl/cell_sync.v",
    "rtl/cell_flop.v",
    "rtl/cell_reset_sync.v",
    "rtl/reset_copy.v",
    "rtl/iso_clamp.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/regfile_128x64.v",
    "rtl/sram_64x256.v",
    "rtl/word_select.v",
    "rtl/lowest_set.v",
    "rtl/beat_address.v",
    "rtl/threshold_mask.v",
    "rtl/prefix_adder.v",
    "rtl/reg_port.v",
    "rtl/pwr_seq.v",
    "rtl/reg_cdc.v",
    "rtl/aon_ctrl.v",
    "rtl/base_table.v",
    "rtl/credit.v",
    "rtl/eng_regs.v",
    "rtl/sched.v",
    "rtl/cursor.v",
    "rtl/tag_alloc.v",
    "rtl/tag_table.v",
    "rtl/rsp_pipe.v",
    "rtl/stage_buf.v",
    "rtl/byte_count.v",
    "rtl/a2a_engine.v",
    "rtl/a2a_pull.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "a2a_pull_tb",
    "files": [
      "tb/a2a_pull_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=backpressure",
      "+test=one_peer",
      "+test=short_reads",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_min +seed=1",
      "+test=power_cycle",
      "+test=stale_beats",
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/a2a_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tl1_slice",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/tl1_cfg.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_data_banks.sv",
    "rtl/tl1_l2_core.sv",
    "rtl/tl1_l2_link.sv",
    "rtl/tl1_miss_fifo.sv",
    "rtl/tl1_miss_issue.sv",
    "rtl/tl1_req_in.sv",
    "rtl/tl1_reset_sync.sv",
    "rtl/tl1_retire.sv",
    "rtl/tl1_rmap.sv",
    "rtl/tl1_rsp_out.sv",
    "rtl/tl1_slice.sv",
    "rtl/tl1_sram_data.sv",
    "rtl/tl1_sram_missq.sv",
    "rtl/tl1_sram_rmap.sv",
    "rtl/tl1_sram_tag.sv",
    "rtl/tl1_sync.sv",
    "rtl/tl1_tag_probe.sv",
    "rtl/tl1_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "l2_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "l2_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl1_tb",
    "files": [
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_tb_l2.sv",
      "tb/tl1_tb_mmu.sv",
      "tb/tl1_tb_sink.sv",
      "tb/tl1_tb_scoreboard.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power_virus",
      "+test=fill_rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=l2_reset",
      "+test=flush",
      "+test=inv_race",
      "+test=faults",
      "+test=backpressure",
      "+test=stalled_drop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tl1_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": 128.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

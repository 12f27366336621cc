{
  "top": "tl1_slice",
  "files": [
    "build/eco/src/rtl/tl1_pkg.sv",
    "build/eco/src/rtl/tl1_cfg.sv",
    "build/eco/src/rtl/tl1_clock_gate.sv",
    "build/eco/src/rtl/tl1_data_banks.sv",
    "build/eco/src/rtl/tl1_l2_core.sv",
    "build/eco/src/rtl/tl1_l2_link.sv",
    "build/eco/src/rtl/tl1_miss_fifo.sv",
    "build/eco/src/rtl/tl1_miss_issue.sv",
    "build/eco/src/rtl/tl1_req_in.sv",
    "build/eco/src/rtl/tl1_reset_sync.sv",
    "build/eco/src/rtl/tl1_retire.sv",
    "build/eco/src/rtl/tl1_rmap.sv",
    "build/eco/src/rtl/tl1_rsp_out.sv",
    "build/eco/src/rtl/tl1_slice.sv",
    "build/eco/src/rtl/tl1_sram_data.sv",
    "build/eco/src/rtl/tl1_sram_missq.sv",
    "build/eco/src/rtl/tl1_sram_rmap.sv",
    "build/eco/src/rtl/tl1_sram_tag.sv",
    "build/eco/src/rtl/tl1_sync.sv",
    "build/eco/src/rtl/tl1_tag_probe.sv",
    "build/eco/src/rtl/tl1_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/src/tb/tl1_tb_pkg.sv",
      "build/eco/src/tb/tl1_tb_l2.sv",
      "build/eco/src/tb/tl1_tb_mmu.sv",
      "build/eco/src/tb/tl1_tb_sink.sv",
      "build/eco/src/tb/tl1_tb_scoreboard.sv",
      "build/eco/src/tb/tl1_tb.sv"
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
  "model": "build/eco/src/model/tl1_ref.py",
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
      "constraints/func_1100mhz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": 140.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

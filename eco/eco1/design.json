{
  "top": "bogra_bme_p4",
  "files": [
    "build/eco1/src/rtl/bme_clock_gate.v",
    "build/eco1/src/rtl/bme_sram_1r1w_128x64.v",
    "build/eco1/src/rtl/bme_sram_sp_128x64.v",
    "build/eco1/src/rtl/bme_stream_in.v",
    "build/eco1/src/rtl/bme_comb_select.v",
    "build/eco1/src/rtl/bme_gold_gen.v",
    "build/eco1/src/rtl/bme_descramble.v",
    "build/eco1/src/rtl/bme_squarer.v",
    "build/eco1/src/rtl/bme_lane_combiner.v",
    "build/eco1/src/rtl/bme_pol_sum.v",
    "build/eco1/src/rtl/bme_acc_store.v",
    "build/eco1/src/rtl/bme_ranker.v",
    "build/eco1/src/rtl/bme_scan_sequencer.v",
    "build/eco1/src/rtl/bme_seq_store.v",
    "build/eco1/src/rtl/bme_regfile.v",
    "build/eco1/src/rtl/p4/bogra_bme_p4.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bogra_bme_tb",
    "files": [
      "build/eco1/src/tb/bogra_bme_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BME_DUT": "bogra_bme_p4",
      "BME_PANELS": 4
    },
    "data": [
      "tests/cases/p4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zp_directed",
      "+test=arithmetic",
      "+test=framing",
      "+test=abort",
      "+test=resets",
      "+test=results",
      "+test=registers",
      "+test=drop_count",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +seeds=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bme_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco1/config.mk",
    "sdc": [
      "constraints/bogra_bme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_panel_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

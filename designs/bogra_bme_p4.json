{
  "top": "bogra_bme_p4",
  "files": [
    "rtl/bme_clock_gate.v",
    "rtl/bme_sram_1r1w_128x64.v",
    "rtl/bme_sram_sp_128x64.v",
    "rtl/bme_stream_in.v",
    "rtl/bme_comb_select.v",
    "rtl/bme_gold_gen.v",
    "rtl/bme_descramble.v",
    "rtl/bme_squarer.v",
    "rtl/bme_lane_combiner.v",
    "rtl/bme_pol_sum.v",
    "rtl/bme_acc_store.v",
    "rtl/bme_ranker.v",
    "rtl/bme_scan_sequencer.v",
    "rtl/bme_seq_store.v",
    "rtl/bme_regfile.v",
    "rtl/p4/bogra_bme_p4.v"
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
      "tb/bogra_bme_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BME_DUT": "bogra_bme_p4",
      "BME_PANELS": 4,
      "BME_SATURATION": 1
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
    "config": "flow/bogra_bme_p4/config.mk",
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

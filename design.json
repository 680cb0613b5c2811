{
  "top": "ceq",
  "files": [
    "rtl/ceq.v",
    "rtl/ceq_axil.v",
    "rtl/ceq_clock_gate.v",
    "rtl/ceq_cov.v",
    "rtl/ceq_ctrl.v",
    "rtl/ceq_denoise.v",
    "rtl/ceq_doppler.v",
    "rtl/ceq_eq_lane.v",
    "rtl/ceq_equalizer.v",
    "rtl/ceq_ingress.v",
    "rtl/ceq_inverse.v",
    "rtl/ceq_ls.v",
    "rtl/ceq_recip.v",
    "rtl/ceq_reset_sync.v",
    "rtl/ceq_round.v",
    "rtl/ceq_seqgen.v",
    "rtl/ceq_sincos.v",
    "rtl/ceq_sram_cov.v",
    "rtl/ceq_sram_est.v",
    "rtl/ceq_sram_gain.v",
    "rtl/ceq_sram_user.v",
    "rtl/ceq_sram_wgt.v",
    "rtl/ceq_weight.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.80844,
      "target_ns": 1.80844
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=regs",
      "+test=small",
      "+test=many",
      "+test=b2b",
      "+test=backpressure",
      "+test=framing",
      "+test=extremes",
      "+test=doppler",
      "+test=sequence"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ceq/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

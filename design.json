{
  "top": "mme",
  "files": [
    "rtl/mme_round_sat.v",
    "rtl/mme_clkgate.v",
    "rtl/mme_rst_sync.v",
    "rtl/mme_sram_256x64.v",
    "rtl/mme_vsd_coef.v",
    "rtl/mme_lane.v",
    "rtl/mme_bcast.v",
    "rtl/mme_params.v",
    "rtl/mme_ingress.v",
    "rtl/mme_table.v",
    "rtl/mme_solver.v",
    "rtl/mme_mech.v",
    "rtl/mme_egress.v",
    "rtl/mme_seq.v",
    "rtl/mme.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mme_tb",
    "files": [
      "tb/mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figures=1",
      "+case=workload +hold=20 +gap=5 +bp=5 +seed=3",
      "+case=tables_params +gap=20 +bp=20 +seed=5",
      "+case=saturation +gap=10 +bp=10 +seed=7",
      "+case=malformed +seed=11",
      "+case=reset +short_reset=1 +gap=10 +bp=10 +seed=13",
      "+case=phase_change +gap=10 +bp=20 +seed=17",
      "+case=revolutions +gap=5 +bp=5 +seed=19",
      "+case=two_tables +gap=10 +bp=10 +seed=23",
      "+case=rated +seed=29",
      "+case=paced_pair +paced=1",
      "+case=paced_pair +seed=31"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mme_model.tcl",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step9_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

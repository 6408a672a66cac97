{
  "top": "nosean_tfe",
  "files": [
    "rtl/tfe_clkgate.sv",
    "rtl/tfe_sync.sv",
    "rtl/tfe_reset_sync.sv",
    "rtl/tfe_state_ram.sv",
    "rtl/tfe_bank.sv",
    "rtl/tfe_ingress.sv",
    "rtl/tfe_xbar_arb.sv",
    "rtl/tfe_xbar_slice.sv",
    "rtl/tfe_lane.sv",
    "rtl/tfe_conn_table.sv",
    "rtl/tfe_reclaim.sv",
    "rtl/tfe_sched.sv",
    "rtl/tfe_ack.sv",
    "rtl/tfe_rr_node.sv",
    "rtl/tfe_regs.sv",
    "rtl/nosean_tfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rr_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tfe_tb",
    "files": ["model/tfe_ref_pkg.sv", "tb/tfe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_latency",
      "+test=resets",
      "+test=order",
      "+test=lap",
      "+test=config",
      "+test=rewind",
      "+test=reset_pulses",
      "+test=sweep",
      "+test=powerup +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tfe_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

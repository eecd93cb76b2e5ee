{
  "top": "calella",
  "files": [
    "rtl/age_table.sv",
    "rtl/axi_regs.sv",
    "rtl/calella.sv",
    "rtl/clock_gate.sv",
    "rtl/dispatch.sv",
    "rtl/escalation.sv",
    "rtl/free_list.sv",
    "rtl/link_egress.sv",
    "rtl/link_ingress.sv",
    "rtl/response.sv",
    "rtl/retry_queue.sv",
    "rtl/round_robin.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1rw_128x64.sv",
    "rtl/sram_1rw_64x28.sv",
    "rtl/sync_reset.sv",
    "rtl/tracker.sv",
    "models/ICGx2_ASAP7_75t_L.v",
    "models/fakeram7_128x64.v",
    "models/fakeram7_64x28.v",
    "models/fakeregfile_128x64.v",
    "models/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calella_tb",
    "files": [
      "model/calella_model.sv",
      "tb/calella_scoreboard.sv",
      "tb/calella_home.sv",
      "tb/calella_link.sv",
      "tb/calella_axi.sv",
      "tb/calella_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=3",
      "+test=reset_axi +seed=4",
      "+test=reset_both +seed=5",
      "+test=admission +seed=6",
      "+test=reservation",
      "+test=window_race",
      "+test=waiting",
      "+test=bank_conflict",
      "+test=starvation",
      "+test=capacity",
      "+test=contention"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/calella_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

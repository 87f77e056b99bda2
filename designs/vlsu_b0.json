{
  "top": "vlsu",
  "files": [
    "build/src_b0/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlsu_tb",
    "files": [
      "build/src_b0/model/*.sv",
      "build/src_b0/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,empty_rate",
      "+test=align,quad_align",
      "+test=store",
      "+test=first_fault,quad_first_fault",
      "+test=random",
      "+test=random +seed=2",
      "+test=miss,quad_workload",
      "+test=reset",
      "+test=apb",
      "+test=slots,fault_lines",
      "+test=late_returns,quad_replicate",
      "+test=vrf_hold,empty,ff_clear,chicken_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src_b0/model/*.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vlsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

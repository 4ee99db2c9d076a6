{
  "top": "awa",
  "files": [
    "rtl/awa_pkg.sv",
    "rtl/awa_reset_sync.sv",
    "rtl/awa_sync.sv",
    "rtl/awa_clock_gate.sv",
    "rtl/awa_regfile_128x64.sv",
    "rtl/awa_ram_256x128.sv",
    "rtl/awa_ram_256x64.sv",
    "rtl/awa_init.sv",
    "rtl/awa_bank.sv",
    "rtl/awa_xbar.sv",
    "rtl/awa_port_fifo.sv",
    "rtl/awa_port_slots.sv",
    "rtl/awa_port_issue.sv",
    "rtl/awa_port_release.sv",
    "rtl/awa_port_link.sv",
    "rtl/awa_recovery.sv",
    "rtl/awa_port.sv",
    "rtl/awa_log.sv",
    "rtl/awa_ahb.sv",
    "rtl/awa_csr.sv",
    "rtl/awa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pa_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awa_tb",
    "files": [
      "tb/awa_ref.sv",
      "tb/awa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=replay",
      "+test=bypass",
      "+test=hash",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ahb",
      "+test=errors",
      "+test=models",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/awa_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

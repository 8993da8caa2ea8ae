{
  "top": "jicin_ec",
  "files": [
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_ref_ram.sv",
    "rtl/ec_hist_ram.sv",
    "rtl/ec_coef_ram.sv",
    "rtl/ec_regs.sv",
    "rtl/ec_sequencer.sv",
    "rtl/ec_sample_fifo.sv",
    "rtl/ec_ref_buffer.sv",
    "rtl/ec_farrow.sv",
    "rtl/ec_timing_loop.sv",
    "rtl/ec_tap_engine.sv",
    "rtl/ec_adder_tree.sv",
    "rtl/ec_residual.sv",
    "rtl/ec_res_power.sv",
    "rtl/jicin_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "axi_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    },
    {
      "port": "rx_clk",
      "period_ns": 32.0,
      "target_ns": 32.0
    },
    {
      "port": "tx_clk",
      "period_ns": 32.0,
      "target_ns": 32.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jicin_ec_tb",
    "files": [
      "tb/ec_sample_source.sv",
      "tb/jicin_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=lag10",
      "+test=span",
      "+test=bulk",
      "+test=slip",
      "+test=fullscale",
      "+test=linkdown",
      "+test=overflow",
      "+test=resets_data",
      "+test=resets_ctrl",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jicin_ec_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jicin_ec.func.sdc",
      "constraints/jicin_ec.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital rate conversion with a non-rational ratio for high-speed echo-cancellation modem",
      "Reduced-complexity echo canceller for asymmetric rates"
    ]
  }
}

{
  "top": "fea",
  "files": [
    "rtl/fea_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/ram_1p_256x128.sv",
    "rtl/reg_port.sv",
    "rtl/rx_capture.sv",
    "rtl/prbs_check.sv",
    "rtl/rev_lane.sv",
    "rtl/rev_quad.sv",
    "rtl/rx_regs.sv",
    "rtl/rx_quad.sv",
    "rtl/flag_fifo.sv",
    "rtl/tally.sv",
    "rtl/trigger.sv",
    "rtl/hist_bank.sv",
    "rtl/cw_hist.sv",
    "rtl/trace.sv",
    "rtl/core_regs.sv",
    "rtl/ft_rank.sv",
    "rtl/ring_channel.sv",
    "rtl/ring_node.sv",
    "rtl/fea.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxclk_a",
      "period_ns": 1.50588,
      "target_ns": 1.50588
    },
    {
      "port": "rxclk_b",
      "period_ns": 1.50588,
      "target_ns": 1.50588
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fea_tb",
    "files": [
      "model/fea_model_pkg.sv",
      "tb/fea_bench_pkg.sv",
      "tb/fea_bench_tests.sv",
      "tb/fea_tb_pins.sv",
      "tb/fea_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=orderings +seed=1",
      "+test=lock +seed=1",
      "+test=histograms +seed=1",
      "+test=trace +seed=1",
      "+test=ring +seed=1",
      "+test=reset_alone +seed=1",
      "+test=reset_together +seed=1",
      "+test=core_stop +seed=1",
      "+test=config_change +seed=1",
      "+test=quad_flush +seed=1",
      "+test=flush_edge +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fea_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fea_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codewords_tallied_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
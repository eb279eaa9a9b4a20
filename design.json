{
  "top": "vervet_flc",
  "files": [
    "rtl/flc_pkg.sv",
    "rtl/flc_sync.sv",
    "rtl/flc_reset_sync.sv",
    "rtl/flc_clock_gate.sv",
    "rtl/flc_clock_buffer.sv",
    "rtl/flc_clock_mux.sv",
    "rtl/flc_stage.sv",
    "rtl/flc_retry.sv",
    "rtl/flc_fec_dec.sv",
    "rtl/flc_rx_lo.sv",
    "rtl/flc_rx_std.sv",
    "rtl/flc_tx_std.sv",
    "rtl/flc_tx_lo.sv",
    "rtl/flc_link.sv",
    "rtl/flc_regs.sv",
    "rtl/vervet_flc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vervet_flc_tb",
    "files": [
      "tb/flc_tb_pkg.sv",
      "tb/vervet_flc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=l0p_a,l0p_b",
      "+test=errors_a,odd_replay_latency,cut_flits,failing_duplicates",
      "+test=errors_b,held_cut_nak,held_cut_twice",
      "+test=replay,nak_replay_start,timeout_zero",
      "+test=overflow,staging_discard,odd_overflow",
      "+test=oneway",
      "+test=registers,reset_pclk_brief",
      "+test=reset_pclk,reset_pclk_access,reset_cfg",
      "+test=idle",
      "+test=split_line,split_strand,split_fix,split_errors,split_stall",
      "+test=split_burst,split_all,split_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

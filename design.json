{
  "top": "pss_top",
  "files": [
    "rtl/pss_pkg.sv",
    "rtl/pss_sync.sv",
    "rtl/pss_reset_sync.sv",
    "rtl/pss_clock_gate.sv",
    "rtl/pss_reg_slice.sv",
    "rtl/pss_sram_sp256x64.sv",
    "rtl/pss_sram_rf64x64.sv",
    "rtl/pss_lane_input.sv",
    "rtl/pss_lane_lbuf.sv",
    "rtl/pss_lane_horizontal.sv",
    "rtl/pss_lane_vertical.sv",
    "rtl/pss_lane_round.sv",
    "rtl/pss_lane_ramp.sv",
    "rtl/pss_lane_bbuf.sv",
    "rtl/pss_lane_bist_sequencer.sv",
    "rtl/pss_lane_bist_checker.sv",
    "rtl/pss_lane_bist.sv",
    "rtl/pss_lane.sv",
    "rtl/pss_splitter.sv",
    "rtl/pss_snapshot.sv",
    "rtl/pss_apb_regs.sv",
    "rtl/pss_tap.sv",
    "rtl/pss_mbist_ctrl.sv",
    "rtl/pss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pss_tb",
    "files": [
      "tb/pss_fault_pkg.sv",
      "model/pss_ref_pkg.sv",
      "tb/pss_tb_pkg.sv",
      "tb/pss_tb_apb.sv",
      "tb/pss_tb_beam.sv",
      "tb/pss_tb_pixel.sv",
      "tb/pss_tb_scoreboard.sv",
      "tb/pss_tb_tap.sv",
      "tb/pss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=stripes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=config",
      "+test=pause_race",
      "+test=mbist",
      "+test=mbist_abort",
      "+test=mbist_stop",
      "+test=mbist_bits +round=0",
      "+test=mbist_bits +round=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pss_ref_pkg.sv",
  "macros": [
    {
      "name": "pss_lane",
      "kind": "hardened block",
      "instances": [
        "u_lane0",
        "u_lane1",
        "u_lane2",
        "u_lane3",
        "u_lane4",
        "u_lane5",
        "u_lane6",
        "u_lane7"
      ]
    },
    {
      "name": "fakeram_256x64",
      "kind": "SRAM",
      "model": "tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "kind": "register file",
      "model": "tb/macros/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pss_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

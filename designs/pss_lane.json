{
  "top": "pss_lane",
  "files": [
    "rtl/pss_pkg.sv",
    "rtl/pss_lane.sv",
    "rtl/pss_lane_bbuf.sv",
    "rtl/pss_lane_bist.sv",
    "rtl/pss_lane_bist_checker.sv",
    "rtl/pss_lane_bist_sequencer.sv",
    "rtl/pss_lane_horizontal.sv",
    "rtl/pss_lane_input.sv",
    "rtl/pss_lane_lbuf.sv",
    "rtl/pss_lane_ramp.sv",
    "rtl/pss_lane_round.sv",
    "rtl/pss_lane_vertical.sv",
    "rtl/pss_sram_rf64x64.sv",
    "rtl/pss_sram_sp256x64.sv",
    "rtl/pss_clock_gate.sv",
    "rtl/pss_reg_slice.sv",
    "rtl/pss_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pss_tb",
    "files": [
      "rtl/pss_apb_regs.sv",
      "rtl/pss_mbist_ctrl.sv",
      "rtl/pss_reset_sync.sv",
      "rtl/pss_snapshot.sv",
      "rtl/pss_splitter.sv",
      "rtl/pss_tap.sv",
      "rtl/pss_top.sv",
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
    "instance": "dut.u_lane0",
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
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pss_lane.sdc"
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

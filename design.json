{
  "top": "todorokite_trs",
  "files": [
    "rtl/trs_pkg.sv",
    "rtl/trs_clock_gate.sv",
    "rtl/trs_sync.sv",
    "rtl/trs_sram_64x64.sv",
    "rtl/trs_sram_128x64.sv",
    "rtl/trs_rst_tree.sv",
    "rtl/trs_ahb_regs.sv",
    "rtl/trs_cdc_config.sv",
    "rtl/trs_cdc_counter.sv",
    "rtl/trs_counters.sv",
    "rtl/trs_intake.sv",
    "rtl/trs_recip_rom.sv",
    "rtl/trs_drain.sv",
    "rtl/trs_fp_bf16_round.sv",
    "rtl/trs_grad_cone.sv",
    "rtl/trs_grad_lane.sv",
    "rtl/trs_grad_recip.sv",
    "rtl/trs_grad_result.sv",
    "rtl/trs_grad_scale_recip.sv",
    "rtl/trs_grad_width_align.sv",
    "rtl/trs_grad_width_round.sv",
    "rtl/trs_grad_width_sum.sv",
    "rtl/trs_msg_out.sv",
    "rtl/trs_packer.sv",
    "rtl/trs_packer_bins.sv",
    "rtl/trs_packer_entries.sv",
    "rtl/trs_packer_tags.sv",
    "rtl/trs_ret_scatter.sv",
    "rtl/trs_stage_rf.sv",
    "rtl/trs_warp_track.sv",
    "rtl/todorokite_trs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "todorokite_trs_tb",
    "files": [
      "tb/trs_tb_pkg.sv",
      "tb/trs_hit_driver.sv",
      "tb/trs_sampler_model.sv",
      "tb/trs_drain_sink.sv",
      "tb/trs_ahb_master.sv",
      "tb/trs_scoreboard.sv",
      "tb/trs_port_checker.sv",
      "tb/todorokite_trs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=handles",
      "+test=age_flush",
      "+test=stall_age",
      "+test=slot_reuse",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=stray_return",
      "+test=registers",
      "+test=gradient",
      "+test=mixed +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gradient.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/todorokite_trs.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "dcd_slice",
  "files": [
    "rtl/lib/dcd_clock_gate.sv",
    "rtl/lib/dcd_clock_mux.sv",
    "rtl/lib/dcd_fifo_ctrl.sv",
    "rtl/lib/dcd_reset_sync.sv",
    "rtl/lib/dcd_sram_1p_512x32.sv",
    "rtl/lib/dcd_sram_1p_512x64.sv",
    "rtl/lib/dcd_sram_2p_256x32.sv",
    "rtl/lib/dcd_sram_2p_512x32.sv",
    "rtl/lib/dcd_sync.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_regs_field.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_lane_accum.sv",
    "rtl/corr_lane_farrow.sv",
    "rtl/corr_lane_prefix_add.sv",
    "rtl/corr_lane_rotator.sv",
    "rtl/corr_lane_sine.sv",
    "rtl/corr_lane_window.sv",
    "rtl/ctl_link.sv",
    "rtl/ctl_link_fifo.sv",
    "rtl/ctl_link_outbuf.sv",
    "rtl/dec_out.sv",
    "rtl/dec_out_pack.sv",
    "rtl/pilot_est.sv",
    "rtl/pilot_est_adder.sv",
    "rtl/pilot_est_cordic.sv",
    "rtl/pilot_est_cordic_stage.sv",
    "rtl/pilot_est_mult.sv",
    "rtl/report_tx.sv",
    "rtl/slot_seq.sv",
    "rtl/slot_seq_buffer.sv",
    "rtl/slot_seq_port.sv",
    "rtl/smp_ingress.sv",
    "rtl/smp_ingress_time.sv",
    "rtl/traj_eval.sv",
    "rtl/traj_eval_mult.sv",
    "rtl/traj_store.sv",
    "rtl/dcd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_smp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ctl",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcd_slice_tb",
    "files": [
      "tb/dcd_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=second_burst",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=overflow +period_ns=16",
      "+test=backpressure",
      "+test=empty_slot",
      "+test=bank_change",
      "+test=seed_during_burst",
      "+test=sequencing",
      "+test=packets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

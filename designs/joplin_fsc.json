{
  "top": "joplin_fsc",
  "files": [
    "rtl/joplin_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inv.sv",
    "rtl/clock_delay.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/mbist.sv",
    "rtl/motion_est_project.sv",
    "rtl/motion_est_search.sv",
    "rtl/motion_est_median.sv",
    "rtl/motion_est_control.sv",
    "rtl/motion_est.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_analog.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/video_in.sv",
    "rtl/corner_turn.sv",
    "rtl/frame_store.sv",
    "rtl/vector_table.sv",
    "rtl/span_scheduler.sv",
    "rtl/gather_aligner.sv",
    "rtl/gather.sv",
    "rtl/panel_port.sv",
    "rtl/sequencer.sv",
    "rtl/spi_regs.sv",
    "rtl/joplin_core.sv",
    "rtl/joplin_fsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "vid_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "joplin_tb",
    "files": [
      "tb/joplin_model.sv",
      "tb/joplin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=r1",
      "+test=r3",
      "+test=bist",
      "+test=r8",
      "+test=resets",
      "+test=random +seed=1",
      "+test=vectors",
      "+test=drops",
      "+test=shadow",
      "+test=handoff"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/joplin_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "motion_est"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/joplin_fsc/setup.tcl",
    "sdc": [
      "constraints/joplin_fsc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

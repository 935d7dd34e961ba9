{
  "top": "ninebark_glm",
  "files": [
    "rtl/common/glm_clock_gate.sv",
    "rtl/common/glm_sram_1p256x48.sv",
    "rtl/common/glm_sram_1p512x32.sv",
    "rtl/common/glm_sram_2p256x32.sv",
    "rtl/common/glm_sram_bist_select.sv",
    "rtl/common/glm_sync_bit.sv",
    "rtl/lane/glm_bist_check.sv",
    "rtl/lane/glm_classifier.sv",
    "rtl/lane/glm_corrector.sv",
    "rtl/lane/glm_divider.sv",
    "rtl/lane/glm_fit.sv",
    "rtl/lane/glm_fit_link.sv",
    "rtl/lane/glm_fit_queue.sv",
    "rtl/lane/glm_fit_register.sv",
    "rtl/lane/glm_fit_solve.sv",
    "rtl/lane/glm_fit_table.sv",
    "rtl/lane/glm_lane.sv",
    "rtl/lane/glm_lane_config.sv",
    "rtl/lane/glm_lane_sequencer.sv",
    "rtl/lane/glm_moment.sv",
    "rtl/lane/glm_moment_bank.sv",
    "rtl/lane/glm_strip_buffer.sv",
    "rtl/top/glm_ahb_slave.sv",
    "rtl/top/glm_bist_ctrl.sv",
    "rtl/top/glm_input_stage.sv",
    "rtl/top/glm_pipe.sv",
    "rtl/top/glm_pixel_events.sv",
    "rtl/top/glm_regfile.sv",
    "rtl/top/glm_reset_pipe.sv",
    "rtl/top/glm_result_merge.sv",
    "rtl/top/glm_status_sync.sv",
    "rtl/top/glm_tap.sv",
    "rtl/top/ninebark_glm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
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
    "top": "glm_tb",
    "files": [
      "tb/glm_ahb_pkg.sv",
      "tb/glm_model_pkg.sv",
      "tb/glm_scene_pkg.sv",
      "tb/glm_ahb_master.sv",
      "tb/glm_tap_master.sv",
      "tb/glm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=commit",
      "+test=bist",
      "+test=faults +sram_fault=u_lane2.u_strip_buffer.g_memory[1]:stuck1:5,u_lane1.u_moment.u_bank.g_bank[0]:lostwrite:77,u_lane3.u_classifier.u_line_buffer:stuck0:0:20000:76000",
      "+test=reset",
      "+test=stream",
      "+test=edges",
      "+test=cuts",
      "+test=crossings +hclk_ns=20.13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/glm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "glm_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ninebark_glm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
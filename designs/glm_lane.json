{
  "top": "glm_lane",
  "files": [
    "rtl/common/glm_clock_gate.sv",
    "rtl/common/glm_sram_1p256x48.sv",
    "rtl/common/glm_sram_1p512x32.sv",
    "rtl/common/glm_sram_2p256x32.sv",
    "rtl/common/glm_sync_bit.sv",
    "rtl/common/glm_sync_toggle.sv",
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
    "rtl/lane/glm_strip_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "glm_lane_tb",
    "files": [
      "tb/glm_ahb_pkg.sv",
      "tb/glm_model_pkg.sv",
      "tb/glm_scene_pkg.sv",
      "tb/glm_lane_model_pkg.sv",
      "tb/glm_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +stripe=0 +seed=1",
      "+test=random +stripe=3 +seed=2",
      "+test=random +stripe=2 +seed=3",
      "+test=random +stripe=1 +seed=4",
      "+test=clear +stripe=1 +seed=1",
      "+test=clear +stripe=3 +seed=2",
      "+test=reset +stripe=2 +seed=1",
      "+test=reset +stripe=0 +seed=2",
      "+test=bist +stripe=1 +seed=1 +sram_fault=u_classifier.u_line_buffer:stuck1:5:90000:140000,u_moment.u_bank.g_bank[0]:stuck0:47:140000:190000,u_moment.u_bank.g_bank[1]:lostwrite:200:190000:240000,u_strip_buffer.g_memory[0]:stuck0:0:240000:290000,u_strip_buffer.g_memory[1]:lostwrite:511:290000:340000,u_strip_buffer.g_memory[2]:stuck1:31:340000:390000,u_strip_buffer.g_memory[3]:stuck0:17:390000:440000",
      "+test=bist +stripe=2 +seed=2 +sram_fault=u_lane3.u_strip_buffer.g_memory[0]:stuck1:3,u_classifier.u_line_buffer:lostwrite:255:90000:140000,u_moment.u_bank.g_bank[0]:lostwrite:0:140000:190000,u_moment.u_bank.g_bank[1]:stuck1:24:190000:240000,u_strip_buffer.g_memory[0]:stuck1:16:240000:290000,u_strip_buffer.g_memory[1]:stuck0:8:290000:340000,u_strip_buffer.g_memory[2]:lostwrite:256:340000:390000,u_strip_buffer.g_memory[3]:stuck1:30:390000:440000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/glm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/glm_lane/func.sdc"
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

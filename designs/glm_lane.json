{
  "top": "glm_lane",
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
      "+test=bist +stripe=2 +seed=2 +sram_fault=u_lane3.u_strip_buffer.g_memory[0]:stuck1:3,u_classifier.u_line_buffer:lostwrite:255:90000:140000,u_moment.u_bank.g_bank[0]:lostwrite:0:140000:190000,u_moment.u_bank.g_bank[1]:stuck1:24:190000:240000,u_strip_buffer.g_memory[0]:stuck1:16:240000:290000,u_strip_buffer.g_memory[1]:stuck0:8:290000:340000,u_strip_buffer.g_memory[2]:lostwrite:256:340000:390000,u_strip_buffer.g_memory[3]:stuck1:30:390000:440000",
      "+test=bitwalk +sram_fault=u_sram:stuck1:0:10000:24500,u_sram:stuck1:1:25000:39500,u_sram:stuck1:2:40000:54500,u_sram:stuck1:3:55000:69500,u_sram:stuck1:4:70000:84500,u_sram:stuck1:5:85000:99500,u_sram:stuck1:6:100000:114500,u_sram:stuck1:7:115000:129500,u_sram:stuck1:8:130000:144500,u_sram:stuck1:9:145000:159500,u_sram:stuck1:10:160000:174500,u_sram:stuck1:11:175000:189500,u_sram:stuck1:12:190000:204500,u_sram:stuck1:13:205000:219500,u_sram:stuck1:14:220000:234500,u_sram:stuck1:15:235000:249500,u_sram:stuck1:16:250000:264500,u_sram:stuck1:17:265000:279500,u_sram:stuck1:18:280000:294500,u_sram:stuck1:19:295000:309500,u_sram:stuck1:20:310000:324500,u_sram:stuck1:21:325000:339500,u_sram:stuck1:22:340000:354500,u_sram:stuck1:23:355000:369500,u_sram:stuck1:24:370000:384500,u_sram:stuck1:25:385000:399500,u_sram:stuck1:26:400000:414500,u_sram:stuck1:27:415000:429500,u_sram:stuck1:28:430000:444500,u_sram:stuck1:29:445000:459500,u_sram:stuck1:30:460000:474500,u_sram:stuck1:31:475000:489500,g_bank:stuck1:32:490000:504500,g_bank:stuck1:33:505000:519500,g_bank:stuck1:34:520000:534500,g_bank:stuck1:35:535000:549500,g_bank:stuck1:36:550000:564500,g_bank:stuck1:37:565000:579500,g_bank:stuck1:38:580000:594500,g_bank:stuck1:39:595000:609500,g_bank:stuck1:40:610000:624500,g_bank:stuck1:41:625000:639500,g_bank:stuck1:42:640000:654500,g_bank:stuck1:43:655000:669500,g_bank:stuck1:44:670000:684500,g_bank:stuck1:45:685000:699500,g_bank:stuck1:46:700000:714500,g_bank:stuck1:47:715000:729500"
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

// Two-port 256x32 SRAM (write on port A, read on port B) with one clock gate and BIST ports.
module glm_sram_2p256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        sram_clk;
  logic        bist_write_req;
  logic        bist_read_req;
  // Port A only writes, so its read data is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_a_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // Accesses that the BIST enable's timing allows
  logic bist_enable;
  logic functional_ready;
  logic bist_ready;
  logic write_req;
  logic read_req;
  logic bist_req;

  glm_sram_bist_select u_bist_select (
    .clk              (clk),
    .scan_en          (scan_en),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .functional_ready (functional_ready),
    .bist_ready       (bist_ready)
  );

  assign write_req = write_request & functional_ready;
  assign read_req  = read_request & functional_ready;
  assign bist_req  = bist_request & bist_ready;

  assign bist_write_req = bist_req & bist_write;
  assign bist_read_req  = bist_req & ~bist_write;

  glm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_req | read_req | bist_req),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (write_req),
    .A_WEN       (write_req),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write_req),
    .A_BIST_WEN  (bist_write_req),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (sram_clk),
    .B_MEN       (read_req),
    .B_WEN       (1'b0),
    .B_REN       (read_req),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('0),
    .B_BIST_CLK  (sram_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read_req),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_req),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule

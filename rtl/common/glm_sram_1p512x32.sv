// Single-port 512x32 SRAM with its clock gate, BIST port and read capture register.
module glm_sram_1p512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        sram_clk;
  logic [31:0] sram_dout;

  // Accesses that the BIST enable's timing allows
  logic bist_enable;
  logic functional_ready;
  logic bist_ready;
  logic req;
  logic bist_req;

  glm_sram_bist_select u_bist_select (
    .clk              (clk),
    .scan_en          (scan_en),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .functional_ready (functional_ready),
    .bist_ready       (bist_ready)
  );

  assign req      = request & functional_ready;
  assign bist_req = bist_request & bist_ready;

  glm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (req | bist_req),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (req),
    .A_WEN       (req & write),
    .A_REN       (req & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_req & bist_write),
    .A_BIST_REN  (bist_req & ~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // The macro's clock-to-output leaves under 1 ns of the cycle, so its data
  // goes into this register with no logic in front, and rdata follows the
  // access by two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= sram_dout;
    end
  end

endmodule

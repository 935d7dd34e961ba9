// Per-edge digest of every SRAM's pins, bound into the macro models for the model equality check
module glm_sram_digest #(
  parameter int CLOCKS  = 2,
  parameter int INPUTS  = 1,
  parameter int OUTPUTS = 1
) (
  input [CLOCKS-1:0]  clocks,
  input [INPUTS-1:0]  inputs,
  input [OUTPUTS-1:0] outputs
);

  localparam int WORDS = (INPUTS + OUTPUTS + 63) / 64;

  longint unsigned digest = 64'hcbf29ce484222325;
  longint unsigned edges = 0;

  // Every edge of any clock folds all pins, so the outputs after a read are seen at the falling edge
  always @(clocks) begin
    logic [64*WORDS-1:0] pins;
    pins = '0;
    pins[INPUTS+OUTPUTS-1:0] = {inputs, outputs};
    for (int i = 0; i < WORDS; i++) begin
      digest = (digest ^ pins[64*i +: 64]) * 64'h00000100000001b3;
    end
    digest = (digest ^ {32'b0, clocks}) * 64'h00000100000001b3;
    edges += 1;
  end

  final begin
    $display("sram digest: %m %0d edges %016x", edges, digest);
  end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist glm_sram_digest #(
  .CLOCKS  (2),
  .INPUTS  (1 + 1 + 1 + 1 + 8 + 48 + 1 + 48 + 1 + 1 + 1 + 8 + 48 + 48),
  .OUTPUTS (48)
) u_digest (
  .clocks  ({A_CLK, A_BIST_CLK}),
  .inputs  ({A_MEN, A_WEN, A_REN, A_DLY, A_ADDR, A_DIN, A_BIST_EN, A_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
             A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}),
  .outputs (A_DOUT)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist glm_sram_digest #(
  .CLOCKS  (2),
  .INPUTS  (1 + 1 + 1 + 1 + 9 + 32 + 1 + 32 + 1 + 1 + 1 + 9 + 32 + 32),
  .OUTPUTS (32)
) u_digest (
  .clocks  ({A_CLK, A_BIST_CLK}),
  .inputs  ({A_MEN, A_WEN, A_REN, A_DLY, A_ADDR, A_DIN, A_BIST_EN, A_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
             A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}),
  .outputs (A_DOUT)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist glm_sram_digest #(
  .CLOCKS  (4),
  .INPUTS  (2 * (1 + 1 + 1 + 1 + 8 + 32 + 1 + 32 + 1 + 1 + 1 + 8 + 32 + 32)),
  .OUTPUTS (64)
) u_digest (
  .clocks  ({A_CLK, A_BIST_CLK, B_CLK, B_BIST_CLK}),
  .inputs  ({A_MEN, A_WEN, A_REN, A_DLY, A_ADDR, A_DIN, A_BIST_EN, A_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
             A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
             B_MEN, B_WEN, B_REN, B_DLY, B_ADDR, B_DIN, B_BIST_EN, B_BM, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
             B_BIST_ADDR, B_BIST_DIN, B_BIST_BM}),
  .outputs ({A_DOUT, B_DOUT})
);

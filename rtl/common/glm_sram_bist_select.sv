// BIST port selection of one SRAM macro. The kit's datasheets allow no access within a cycle of a change of
// BIST_EN. The macro's BIST_EN follows bist_mode one edge later, functional accesses stop while either is high
// and for one edge after, and BIST accesses wait until BIST_EN has been high for a whole cycle. Both registers
// have no reset, so a reset during a test moves BIST_EN only at the next edge, a cycle after the last access.
// Scan shift holds every access off, since the registers then take the chain's data.
module glm_sram_bist_select (
  input  logic clk,
  input  logic scan_en,
  input  logic bist_mode,
  output logic bist_enable,
  output logic functional_ready,
  output logic bist_ready
);

  logic bist_enable_held;

  always_ff @(posedge clk) begin
    bist_enable      <= bist_mode;
    bist_enable_held <= bist_enable;
  end

  assign functional_ready = ~scan_en & ~bist_mode & ~bist_enable & ~bist_enable_held;
  assign bist_ready       = ~scan_en & bist_mode & bist_enable & bist_enable_held;

endmodule

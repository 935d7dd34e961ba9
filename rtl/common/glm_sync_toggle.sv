// Receiving side of a toggle synchronizer: one pulse for every change of the source toggle.
module glm_sync_toggle (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic toggle_in,
  output logic pulse
);

  logic synced;
  logic delayed;
  logic previous;

  glm_sync_bit u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (toggle_in),
    .sync_out (synced)
  );

  // The extra stage makes this path one cycle longer than a two-stage
  // synchronizer of the source's reset state, so a toggle that the source's
  // reset causes is always seen after enable has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed  <= 1'b0;
      previous <= 1'b0;
    end else begin
      delayed  <= synced;
      previous <= delayed;
    end
  end

  assign pulse = enable & (delayed ^ previous);

endmodule

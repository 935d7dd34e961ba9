// Pixel side of the status events: a reset-state flag, and one request per sticky event that stays up until
// the bus side has acknowledged it. An event that comes while its request is up, or while the acknowledge of
// the last one has not yet fallen, is kept pending and sent with the next request, so that events close
// together can never cancel each other in the crossing.
module glm_pixel_events (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_seen,
  input  logic [2:0] event_pulse,
  input  logic [2:0] event_acknowledge,
  output logic       alive,
  output logic [2:0] event_request
);

  logic       reset_seen_sync;
  logic [2:0] acknowledge_sync;
  logic [2:0] pending;
  logic [2:0] raise;

  glm_sync_bit u_reset_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reset_seen),
    .sync_out (reset_seen_sync)
  );

  // The flag rises only after the bus side has seen it low, so even a
  // reset pulse shorter than a bus clock is reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else if (reset_seen_sync) begin
      alive <= 1'b1;
    end
  end

  // The acknowledge synchronizers reset to 1, so that after a pixel reset
  // no request rises before the acknowledge of an earlier one has fallen.
  for (genvar i = 0; i < 3; i++) begin : g_acknowledge
    glm_sync_bit #(
      .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (event_acknowledge[i]),
      .sync_out (acknowledge_sync[i])
    );
  end

  // Four-phase handshake per event
  assign raise = ~event_request & ~acknowledge_sync & (pending | event_pulse);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      event_request <= '0;
    end else begin
      pending       <= (pending | event_pulse) & ~raise;
      event_request <= raise | (event_request & ~acknowledge_sync);
    end
  end

endmodule

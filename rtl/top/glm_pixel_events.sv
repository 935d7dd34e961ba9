// Pixel side of the status events: a reset-state flag and one toggle per sticky event.
module glm_pixel_events (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reset_seen,
  input  logic [2:0] event_pulse,
  output logic       alive,
  output logic [2:0] event_toggle
);

  logic       reset_seen_sync;
  logic [2:0] pending;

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

  // Events are held back until the flag is up, because the bus side
  // ignores toggles while it sees the pixel domain in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      event_toggle <= '0;
    end else begin
      pending      <= (pending | event_pulse) & {3{~alive}};
      event_toggle <= event_toggle ^ ((pending | event_pulse) & {3{alive}});
    end
  end

endmodule

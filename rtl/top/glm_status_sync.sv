// Bus-clock side of the pixel-domain status: sticky events, reset-state handshake and live bits.
// Every event arrives as a request level that is acknowledged here, and the rising request sets its
// sticky bit. The pixel reset's own report waits four cycles after hresetn, until the synchronizer of
// the reset-state flag holds real samples.
module glm_status_sync (
  input  logic       clk,
  input  logic       rst_n,

  // from the pixel domain
  input  logic       pix_alive,
  input  logic [2:0] pix_event_request,
  input  logic       pix_frame_active,
  input  logic       pix_bist_busy,
  input  logic       pix_bist_fail,

  // to the pixel domain
  output logic       reset_seen,
  output logic [2:0] event_acknowledge,

  // events and live bits
  output logic       stream_error,
  output logic       pixel_reset,
  output logic       bist_done,
  output logic       bist_refused,
  output logic       frame_active,
  output logic       bist_busy,
  output logic       bist_fail
);

  logic [3:0] settle;
  logic       settled;
  logic       alive_sync;
  logic       alive_previous;
  logic [2:0] request_sync;
  logic [2:0] event_pulse;

  // Settling after hresetn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign settled = settle[3];

  // Pixel reset state
  glm_sync_bit u_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_alive),
    .sync_out (alive_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_previous <= 1'b0;
      reset_seen     <= 1'b0;
    end else begin
      alive_previous <= alive_sync;
      reset_seen     <= settled & ~alive_sync;
    end
  end

  assign pixel_reset = settled & alive_sync & ~alive_previous;

  // Event requests
  // A request still up from before hresetn is reported after the release.
  for (genvar i = 0; i < 3; i++) begin : g_event
    glm_sync_bit u_request_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .async_in (pix_event_request[i]),
      .sync_out (request_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_acknowledge <= '0;
    end else begin
      event_acknowledge <= request_sync;
    end
  end

  assign event_pulse  = request_sync & ~event_acknowledge;
  assign stream_error = event_pulse[0];
  assign bist_done    = event_pulse[1];
  assign bist_refused = event_pulse[2];

  // Live bits
  glm_sync_bit u_frame_active_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_frame_active),
    .sync_out (frame_active)
  );

  glm_sync_bit u_bist_busy_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_bist_busy),
    .sync_out (bist_busy)
  );

  glm_sync_bit u_bist_fail_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_bist_fail),
    .sync_out (bist_fail)
  );

endmodule

// Edge-group sums from one stripe neighbour, kept in arrival order. Beats fill the last word, and
// complete words move up towards the head, where the fit engine takes them.
module glm_fit_link #(
  parameter int WORDS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        pop,
  output logic        ready,
  output logic        filling,
  output logic [93:0] word
);

  localparam int LAST = WORDS - 1;

  logic [93:0]      slot [WORDS];
  logic [WORDS-1:0] full;
  logic [WORDS-1:0] leave;
  logic [WORDS-1:0] take;
  logic [1:0]       beat;

  // A slot takes the word behind it when it is empty or its own word moves on in this cycle
  assign leave[0]   = pop;
  assign take[LAST] = 1'b0;

  for (genvar i = 0; i < LAST; i++) begin : g_move
    assign take[i]    = full[i+1] && (!full[i] || leave[i]);
    assign leave[i+1] = take[i];

    glm_fit_register #(
      .WIDTH (94)
    ) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (take[i]),
      .data    (slot[i+1]),
      .q       (slot[i])
    );
  end

  // Beats into the last slot; beat 3 carries the two pad bits above the entry, which are dropped
  for (genvar b = 0; b < 4; b++) begin : g_beat
    localparam int BITS = (b == 3) ? 22 : 24;

    glm_fit_register #(
      .WIDTH (BITS)
    ) u_slice (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (beat_valid && beat == 2'(b)),
      .data    (beat_data[BITS-1:0]),
      .q       (slot[LAST][24*b +: BITS])
    );
  end

  assign ready   = full[0];
  assign filling = full[LAST] || (beat != 2'd0);
  assign word    = slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      beat <= '0;
    end else if (clear) begin
      full <= '0;
      beat <= '0;
    end else begin
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end
      for (int i = 0; i < LAST; i++) begin
        if (take[i]) begin
          full[i] <= 1'b1;
        end else if (leave[i]) begin
          full[i] <= 1'b0;
        end
      end
      if (beat_valid && beat == 2'd3) begin
        full[LAST] <= 1'b1;
      end else if (leave[LAST]) begin
        full[LAST] <= 1'b0;
      end
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on) !(beat_valid && full[LAST] && !leave[LAST]))
    else $error("glm_fit_link: neighbour sums arrived while every word is still waiting");

  assert property (@(posedge clk) disable iff (!checks_on) !pop || full[0])
    else $error("glm_fit_link: neighbour sums taken before they arrived");

endmodule

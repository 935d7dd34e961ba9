// Restoring divider for unsigned magnitudes that retires STEPS_PER_CYCLE quotient bits a cycle,
// stepping in every cycle without a load. The quotient output already holds the steps of the current
// cycle, so it is complete QUOTIENT_WIDTH / STEPS_PER_CYCLE cycles after the load, when the caller
// may load the next operands. With the upper dividend bits below 2^(DIVISOR_WIDTH-1), the top
// quotient bit is set exactly when the true quotient reaches 2^(QUOTIENT_WIDTH-1), and the lower
// bits are exact below that.
module glm_divider #(
  parameter int DIVISOR_WIDTH   = 38,
  parameter int QUOTIENT_WIDTH  = 16,
  parameter int STEPS_PER_CYCLE = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    load,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  output logic [QUOTIENT_WIDTH-1:0]               quotient
);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shifter;
  logic [DIVISOR_WIDTH-1:0]  divisor_q;
  logic [DIVISOR_WIDTH-1:0]  step_remainder [STEPS_PER_CYCLE+1];
  logic [QUOTIENT_WIDTH-1:0] step_shifter [STEPS_PER_CYCLE+1];

  // Chained radix-2 steps; the dividend bits leave the shifter at the top as quotient bits enter below
  always_comb begin
    step_remainder[0] = remainder;
    step_shifter[0]   = shifter;
    for (int i = 0; i < STEPS_PER_CYCLE; i++) begin
      logic [DIVISOR_WIDTH:0] partial;
      logic [DIVISOR_WIDTH:0] difference;
      partial    = {step_remainder[i], step_shifter[i][QUOTIENT_WIDTH-1]};
      difference = partial - {1'b0, divisor_q};
      step_remainder[i+1] = difference[DIVISOR_WIDTH] ? partial[DIVISOR_WIDTH-1:0]
                                                      : difference[DIVISOR_WIDTH-1:0];
      step_shifter[i+1]   = {step_shifter[i][QUOTIENT_WIDTH-2:0], !difference[DIVISOR_WIDTH]};
    end
  end

  assign quotient = step_shifter[STEPS_PER_CYCLE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shifter   <= '0;
    end else if (load) begin
      remainder <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      shifter   <= dividend[QUOTIENT_WIDTH-1:0];
    end else begin
      remainder <= step_remainder[STEPS_PER_CYCLE];
      shifter   <= step_shifter[STEPS_PER_CYCLE];
    end
  end

  glm_fit_register #(
    .WIDTH (DIVISOR_WIDTH)
  ) u_divisor (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .data    (divisor),
    .q       (divisor_q)
  );

endmodule

// Iterative radix-4 restoring divider for unsigned magnitudes. A start loads the upper
// dividend bits as the partial remainder, and every cycle retires two quotient bits against
// one, two and three times the divisor. The caller keeps the upper dividend part below the
// divisor and checks overflow itself. The quotient is valid with done, QUOTIENT_WIDTH/2 + 1
// cycles after start, when the unit can take the next start.
module glm_divider #(
  parameter int DIVISOR_WIDTH  = 38,
  parameter int QUOTIENT_WIDTH = 16,
  parameter int TAG_WIDTH      = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clear,
  input  logic                                    start,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  input  logic [TAG_WIDTH-1:0]                    tag_in,
  output logic                                    busy,
  output logic                                    done,
  output logic [QUOTIENT_WIDTH-1:0]               quotient,
  output logic [TAG_WIDTH-1:0]                    tag_out
);

  localparam int STEPS       = QUOTIENT_WIDTH / 2;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);
  localparam int WIDE        = DIVISOR_WIDTH + 2;

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shifter;
  logic [DIVISOR_WIDTH-1:0]  divisor_q;
  logic [WIDE-1:0]           divisor_x3;
  logic [COUNT_WIDTH-1:0]    count;

  logic [WIDE-1:0] partial;
  logic [WIDE-1:0] divisor_x1;
  logic [WIDE-1:0] divisor_x2;
  logic [WIDE:0]   diff1;
  logic [WIDE:0]   diff2;
  logic [WIDE:0]   diff3;
  logic [1:0]      digit;
  logic [DIVISOR_WIDTH-1:0] next_partial;

  // Radix-4 step
  assign partial    = {remainder, shifter[QUOTIENT_WIDTH-1 -: 2]};
  assign divisor_x1 = {2'b00, divisor_q};
  assign divisor_x2 = {1'b0, divisor_q, 1'b0};
  assign diff1      = {1'b0, partial} - {1'b0, divisor_x1};
  assign diff2      = {1'b0, partial} - {1'b0, divisor_x2};
  assign diff3      = {1'b0, partial} - {1'b0, divisor_x3};

  always_comb begin
    if (!diff3[WIDE]) begin
      digit        = 2'd3;
      next_partial = diff3[DIVISOR_WIDTH-1:0];
    end else if (!diff2[WIDE]) begin
      digit        = 2'd2;
      next_partial = diff2[DIVISOR_WIDTH-1:0];
    end else if (!diff1[WIDE]) begin
      digit        = 2'd1;
      next_partial = diff1[DIVISOR_WIDTH-1:0];
    end else begin
      digit        = 2'd0;
      next_partial = partial[DIVISOR_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder  <= '0;
      shifter    <= '0;
      divisor_q  <= '0;
      divisor_x3 <= '0;
      count      <= '0;
      done       <= 1'b0;
      tag_out    <= '0;
    end else if (clear) begin
      count <= '0;
      done  <= 1'b0;
    end else if (start) begin
      remainder  <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      shifter    <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_q  <= divisor;
      divisor_x3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      count      <= COUNT_WIDTH'(STEPS);
      done       <= 1'b0;
      tag_out    <= tag_in;
    end else begin
      done <= (count == COUNT_WIDTH'(1));
      if (count != '0) begin
        remainder <= next_partial;
        shifter   <= {shifter[QUOTIENT_WIDTH-3:0], digit};
        count     <= count - COUNT_WIDTH'(1);
      end
    end
  end

  assign busy     = (count != '0);
  assign quotient = shifter;

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  // A start while busy would lose the operation in flight
  assert property (@(posedge clk) disable iff (!checks_on) !(start && busy))
    else $error("glm_divider: start while busy");

endmodule

// Gain and offset of one region from its pooled sums, one fit per four-cycle frame at most. Two
// multipliers are shared over the cycles of a frame (N x SRR, N x SRT, N x FLAT_TH and N x N x
// FLAT_TH on one, SR x SR, SR x ST and |G| x SR on the other), and one subtractor forms D, NG and
// the flatness test. Two radix-4 dividers take the gains of alternate frames and a radix-16 divider
// the offsets, so the gain is written 13 cycles and the offset 21 cycles after the frame start.
module glm_fit_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  phase,
  input  logic [15:0] flat_th,

  // pooled sums, held through the frame that takes them
  input  logic        in_valid,
  input  logic [4:0]  in_tag,
  input  logic [10:0] in_count,
  input  logic [18:0] in_sum_ref,
  input  logic [18:0] in_sum_test,
  input  logic [26:0] in_sum_ref_ref,
  input  logic [26:0] in_sum_ref_test,

  // results by table index {group, region}
  output logic        gain_valid,
  output logic [4:0]  gain_tag,
  output logic [15:0] gain_value,
  output logic        offset_valid,
  output logic [4:0]  offset_tag,
  output logic [15:0] offset_value
);

  localparam logic [15:0] GAIN_ONE = 16'd4096;

  typedef struct packed {
    logic        valid;
    logic [4:0]  tag;
    logic [10:0] count;
    logic [18:0] sum_ref;
    logic [18:0] sum_test;
  } context_t;

  logic phase0;
  logic phase1;
  logic phase2;
  logic phase3;
  logic frame_odd;

  assign phase0    = (phase[1:0] == 2'd0);
  assign phase1    = (phase[1:0] == 2'd1);
  assign phase2    = (phase[1:0] == 2'd2);
  assign phase3    = (phase[1:0] == 2'd3);
  assign frame_odd = phase[2];

  // Fit context, one stage per frame, moved on at the end of cycle 3. The last two stages keep
  // only what the offset needs.
  logic        taken;
  context_t    stage [1:3];
  context_t    stage_in [1:3];
  logic [16:0] stage4;
  logic [5:0]  stage5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (phase0) begin
      taken <= in_valid;
    end
  end

  assign stage_in[1] = '{valid: taken && !clear, tag: in_tag, count: in_count, sum_ref: in_sum_ref,
                         sum_test: in_sum_test};

  for (genvar i = 1; i <= 3; i++) begin : g_stage
    if (i > 1) begin : g_next
      always_comb begin
        stage_in[i]       = stage[i-1];
        stage_in[i].valid = stage[i-1].valid && !clear;
      end
    end

    glm_fit_register #(
      .WIDTH ($bits(context_t))
    ) u_stage (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (phase3 || clear),
      .data    (stage_in[i]),
      .q       (stage[i])
    );
  end

  glm_fit_register #(
    .WIDTH (17)
  ) u_stage4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (phase3 || clear),
    .data    ({stage[3].valid && !clear, stage[3].tag, stage[3].count}),
    .q       (stage4)
  );

  glm_fit_register #(
    .WIDTH (6)
  ) u_stage5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (phase3 || clear),
    .data    ({stage4[16] && !clear, stage4[15:11]}),
    .q       (stage5)
  );

  // Shared multipliers
  logic [26:0] narrow_right;
  logic [37:0] narrow_product;
  logic [18:0] wide_left;
  logic [18:0] wide_right;
  logic [37:0] wide_product;
  logic [15:0] gain_magnitude;

  always_comb begin
    case (phase[1:0])
      2'd0:    narrow_right = in_sum_ref_ref;
      2'd1:    narrow_right = in_sum_ref_test;
      2'd2:    narrow_right = 27'(flat_th);
      default: narrow_right = narrow_product[26:0];
    endcase
    wide_left = phase[1] ? stage[3].sum_ref : in_sum_ref;
    case (phase[1:0])
      2'd0:    wide_right = in_sum_ref;
      2'd1:    wide_right = in_sum_test;
      default: wide_right = 19'(gain_magnitude);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_product <= '0;
      wide_product   <= '0;
    end else begin
      narrow_product <= 38'(in_count) * 38'(narrow_right);
      wide_product   <= 38'(wide_left) * 38'(wide_right);
    end
  end

  // Shared subtractor: D in cycle 1, NG in cycle 2, and in cycle 0 the flatness test
  // N N FLAT_TH - 16 D - 1 of the previous frame, whose sign bit is clear when the region is flat
  logic [37:0] denominator;
  logic [38:0] numerator;
  logic [42:0] subtrahend;
  // Bits 41 to 39 only carry the sign of the flatness test up to bit 42
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign subtrahend = phase0 ? {1'b0, denominator, 4'd0} : {5'd0, wide_product};
  assign difference = {5'd0, narrow_product} + ~subtrahend + 43'(!phase0);

  glm_fit_register #(
    .WIDTH (38)
  ) u_denominator (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (phase1),
    .data    (difference[37:0]),
    .q       (denominator)
  );

  glm_fit_register #(
    .WIDTH (39)
  ) u_numerator (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (phase2),
    .data    (difference[38:0]),
    .q       (numerator)
  );

  // Gain dividend |NG| * 4096 + D / 2, with |NG| as ones' complement plus a carry in
  logic        gain_negative;
  logic        gain_fixed;
  logic [38:0] dividend_high;
  logic [53:0] gain_dividend;

  assign gain_negative = numerator[38];
  assign gain_fixed    = !difference[42] || (denominator == '0);
  assign dividend_high = 39'(numerator[37:0] ^ {38{gain_negative}}) + 39'(denominator[37:13]) +
                         39'(gain_negative);
  assign gain_dividend = {3'd0, dividend_high, denominator[12:1]};

  // Gain dividers, one for even and one for odd frames
  logic [15:0] gain_quotient [2];
  logic [1:0]  unit_fixed;
  logic [1:0]  unit_negative;

  for (genvar u = 0; u < 2; u++) begin : g_gain_divider
    logic load;

    assign load = phase0 && (frame_odd == 1'(u));

    glm_divider #(
      .DIVISOR_WIDTH   (38),
      .QUOTIENT_WIDTH  (16),
      .STEPS_PER_CYCLE (2)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (load),
      .dividend (gain_dividend),
      .divisor  (denominator),
      .quotient (gain_quotient[u])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_fixed[u]    <= 1'b0;
        unit_negative[u] <= 1'b0;
      end else if (load) begin
        unit_fixed[u]    <= gain_fixed;
        unit_negative[u] <= gain_negative;
      end
    end
  end

  // Gain, from the divider that finishes in this cycle 0
  logic [15:0] gain_q;
  logic        gain_q_fixed;
  logic        gain_q_negative;
  logic [15:0] magnitude;
  logic        gain_sign;

  glm_fit_register #(
    .WIDTH (18)
  ) u_gain_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (phase0),
    .data    ({gain_quotient[frame_odd], unit_fixed[frame_odd], unit_negative[frame_odd]}),
    .q       ({gain_q, gain_q_fixed, gain_q_negative})
  );

  always_comb begin
    if (gain_q_fixed) begin
      magnitude = GAIN_ONE;
    end else if (gain_q[15]) begin
      magnitude = gain_q_negative ? 16'h8000 : 16'h7fff;
    end else begin
      magnitude = gain_q;
    end
  end

  assign gain_valid = phase1 && stage[3].valid;
  assign gain_tag   = stage[3].tag;
  assign gain_value = (gain_q_negative && !gain_q_fixed) ? 16'(-magnitude) : magnitude;

  // The gain register feeds the multiplier in cycle 2 and the sign picks the sum in cycle 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_magnitude <= '0;
      gain_sign      <= 1'b0;
    end else begin
      gain_magnitude <= magnitude;
      gain_sign      <= gain_q_negative && !gain_q_fixed;
    end
  end

  // NUM = ST * 4096 - G * SR, taken at the end of cycle 3
  logic signed [35:0] offset_numerator;
  logic [35:0]        scaled_test;

  assign scaled_test = {5'd0, stage[3].sum_test, 12'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_numerator <= '0;
    end else if (gain_sign) begin
      offset_numerator <= scaled_test + 36'(wide_product);
    end else begin
      offset_numerator <= scaled_test - 36'(wide_product);
    end
  end

  // Offset dividend (|NUM| + 128 N) / 256; |NUM| stays below 2^35
  logic        offset_negative;
  // The division by 256 drops the low byte
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0] offset_dividend;
  logic [15:0] offset_quotient;
  logic        offset_unit_negative;
  logic        offset_unit_empty;

  assign offset_negative = offset_numerator[35];
  assign rounded         = (offset_numerator[34:0] ^ {35{offset_negative}}) + {17'd0, stage4[10:0], 7'd0} +
                           35'(offset_negative);
  assign offset_dividend = rounded[34:8];

  glm_divider #(
    .DIVISOR_WIDTH   (12),
    .QUOTIENT_WIDTH  (16),
    .STEPS_PER_CYCLE (4)
  ) u_offset_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (phase0),
    .dividend ({1'b0, offset_dividend}),
    .divisor  ({1'b0, stage4[10:0]}),
    .quotient (offset_quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_unit_negative <= 1'b0;
      offset_unit_empty    <= 1'b0;
    end else if (phase0) begin
      offset_unit_negative <= offset_negative;
      offset_unit_empty    <= (stage4[10:0] == '0);
    end
  end

  // Offset
  logic [15:0] offset_q;
  logic        offset_q_negative;
  logic        offset_q_empty;
  logic [15:0] offset_magnitude;

  glm_fit_register #(
    .WIDTH (18)
  ) u_offset_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (phase0),
    .data    ({offset_quotient, offset_unit_negative, offset_unit_empty}),
    .q       ({offset_q, offset_q_negative, offset_q_empty})
  );

  always_comb begin
    if (offset_q_empty) begin
      offset_magnitude = '0;
    end else if (offset_q[15]) begin
      offset_magnitude = offset_q_negative ? 16'h8000 : 16'h7fff;
    end else begin
      offset_magnitude = offset_q;
    end
  end

  assign offset_valid = phase1 && stage5[5];
  assign offset_tag   = stage5[4:0];
  assign offset_value = offset_q_negative ? 16'(-offset_magnitude) : offset_magnitude;

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on) !in_valid || phase0)
    else $error("glm_fit_solve: fit offered outside cycle 0 of a frame");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(phase1 && taken) || !difference[42])
    else $error("glm_fit_solve: negative denominator");

endmodule

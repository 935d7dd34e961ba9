// Gain and offset of one region from its pooled sums, as a fixed-latency pipeline.
// The products are split into halves over two stages, the gain quotient comes from one of
// three radix-4 dividers taken in turn, and the offset quotient likewise. A new fit may enter
// every third cycle, and results leave in entry order 30 cycles later.
module glm_fit_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [10:0] in_count,
  input  logic [18:0] in_sum_ref,
  input  logic [18:0] in_sum_test,
  input  logic [26:0] in_sum_ref_ref,
  input  logic [26:0] in_sum_ref_test,
  input  logic [15:0] in_flat_th,
  input  logic [5:0]  in_tag,
  output logic        out_valid,
  output logic [15:0] out_gain,
  output logic [15:0] out_offset,
  output logic [5:0]  out_tag
);

  localparam int UNITS = 3;
  localparam logic [15:0] GAIN_ONE = 16'd4096;

  // Operands that ride along to the offset stages
  typedef struct packed {
    logic [5:0]  tag;
    logic [10:0] count;
    logic [18:0] sum_ref;
    logic [18:0] sum_test;
  } context_t;

  // Stage 1: operands
  logic        s1_valid;
  context_t    s1_context;
  logic [26:0] s1_ref_ref;
  logic [26:0] s1_ref_test;
  logic [15:0] s1_flat_th;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_context  <= '0;
      s1_ref_ref  <= '0;
      s1_ref_test <= '0;
      s1_flat_th  <= '0;
    end else begin
      s1_valid <= in_valid & ~clear;
      if (in_valid) begin
        s1_context  <= '{tag: in_tag, count: in_count, sum_ref: in_sum_ref, sum_test: in_sum_test};
        s1_ref_ref  <= in_sum_ref_ref;
        s1_ref_test <= in_sum_ref_test;
        s1_flat_th  <= in_flat_th;
      end
    end
  end

  // Stage 2: half products
  logic        s2_valid;
  context_t    s2_context;
  logic [15:0] s2_flat_th;
  logic [24:0] s2_nrr_low;
  logic [23:0] s2_nrr_high;
  logic [28:0] s2_rr_low;
  logic [27:0] s2_rr_high;
  logic [24:0] s2_nrt_low;
  logic [23:0] s2_nrt_high;
  logic [28:0] s2_rt_low;
  logic [27:0] s2_rt_high;
  logic [21:0] s2_count_sq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_context  <= '0;
      s2_flat_th  <= '0;
      s2_nrr_low  <= '0;
      s2_nrr_high <= '0;
      s2_rr_low   <= '0;
      s2_rr_high  <= '0;
      s2_nrt_low  <= '0;
      s2_nrt_high <= '0;
      s2_rt_low   <= '0;
      s2_rt_high  <= '0;
      s2_count_sq <= '0;
    end else begin
      s2_valid <= s1_valid & ~clear;
      if (s1_valid) begin
        s2_context  <= s1_context;
        s2_flat_th  <= s1_flat_th;
        s2_nrr_low  <= 25'(s1_context.count) * 25'(s1_ref_ref[13:0]);
        s2_nrr_high <= 24'(s1_context.count) * 24'(s1_ref_ref[26:14]);
        s2_rr_low   <= 29'(s1_context.sum_ref) * 29'(s1_context.sum_ref[9:0]);
        s2_rr_high  <= 28'(s1_context.sum_ref) * 28'(s1_context.sum_ref[18:10]);
        s2_nrt_low  <= 25'(s1_context.count) * 25'(s1_ref_test[13:0]);
        s2_nrt_high <= 24'(s1_context.count) * 24'(s1_ref_test[26:14]);
        s2_rt_low   <= 29'(s1_context.sum_ref) * 29'(s1_context.sum_test[9:0]);
        s2_rt_high  <= 28'(s1_context.sum_ref) * 28'(s1_context.sum_test[18:10]);
        s2_count_sq <= 22'(s1_context.count) * 22'(s1_context.count);
      end
    end
  end

  // Stage 3: full products
  logic        s3_valid;
  context_t    s3_context;
  logic [37:0] s3_n_srr;
  logic [37:0] s3_sr_sr;
  logic [37:0] s3_n_srt;
  logic [37:0] s3_sr_st;
  logic [29:0] s3_flat_low;
  logic [29:0] s3_flat_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s3_context   <= '0;
      s3_n_srr     <= '0;
      s3_sr_sr     <= '0;
      s3_n_srt     <= '0;
      s3_sr_st     <= '0;
      s3_flat_low  <= '0;
      s3_flat_high <= '0;
    end else begin
      s3_valid <= s2_valid & ~clear;
      if (s2_valid) begin
        s3_context   <= s2_context;
        s3_n_srr     <= 38'(s2_nrr_low) + {s2_nrr_high, 14'd0};
        s3_sr_sr     <= 38'(s2_rr_low) + {s2_rr_high, 10'd0};
        s3_n_srt     <= 38'(s2_nrt_low) + {s2_nrt_high, 14'd0};
        s3_sr_st     <= 38'(s2_rt_low) + {s2_rt_high, 10'd0};
        s3_flat_low  <= 30'(s2_count_sq) * 30'(s2_flat_th[7:0]);
        s3_flat_high <= 30'(s2_count_sq) * 30'(s2_flat_th[15:8]);
      end
    end
  end

  // Stage 4: denominator, numerator and flatness bound
  logic               s4_valid;
  context_t           s4_context;
  logic [37:0]        s4_denominator;
  logic signed [38:0] s4_numerator;
  logic [37:0]        s4_flat_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_context     <= '0;
      s4_denominator <= '0;
      s4_numerator   <= '0;
      s4_flat_bound  <= '0;
    end else begin
      s4_valid <= s3_valid & ~clear;
      if (s3_valid) begin
        s4_context     <= s3_context;
        s4_denominator <= s3_n_srr - s3_sr_sr;
        s4_numerator   <= $signed({1'b0, s3_n_srt}) - $signed({1'b0, s3_sr_st});
        s4_flat_bound  <= 38'(s3_flat_low) + {s3_flat_high, 8'd0};
      end
    end
  end

  // Stage 5: flatness test and numerator magnitude
  logic        s5_valid;
  context_t    s5_context;
  logic [37:0] s5_denominator;
  logic [37:0] s5_magnitude;
  logic        s5_negative;
  logic        s5_fixed_gain;
  logic [37:0] numerator_abs;

  // |NG| stays below 2^38 by the Cauchy-Schwarz bound, so bit 38 is dropped
  assign numerator_abs = s4_numerator[38] ? 38'(-s4_numerator) : 38'(s4_numerator);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid       <= 1'b0;
      s5_context     <= '0;
      s5_denominator <= '0;
      s5_magnitude   <= '0;
      s5_negative    <= 1'b0;
      s5_fixed_gain  <= 1'b0;
    end else begin
      s5_valid <= s4_valid & ~clear;
      if (s4_valid) begin
        s5_context     <= s4_context;
        s5_denominator <= s4_denominator;
        s5_magnitude   <= numerator_abs;
        s5_negative    <= s4_numerator[38];
        s5_fixed_gain  <= (s4_context.count == 11'd0) || (s4_denominator == 38'd0) ||
                          ({s4_denominator, 4'd0} < {4'd0, s4_flat_bound});
      end
    end
  end

  // Stage 6: rounded dividend, |NG| * 4096 + D / 2
  logic        s6_valid;
  context_t    s6_context;
  logic [37:0] s6_denominator;
  logic [53:0] s6_dividend;
  logic        s6_negative;
  logic        s6_fixed_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid       <= 1'b0;
      s6_context     <= '0;
      s6_denominator <= '0;
      s6_dividend    <= '0;
      s6_negative    <= 1'b0;
      s6_fixed_gain  <= 1'b0;
    end else begin
      s6_valid <= s5_valid & ~clear;
      if (s5_valid) begin
        s6_context     <= s5_context;
        s6_denominator <= s5_denominator;
        s6_dividend    <= {4'd0, s5_magnitude, 12'd0} + 54'(s5_denominator[37:1]);
        s6_negative    <= s5_negative;
        s6_fixed_gain  <= s5_fixed_gain;
      end
    end
  end

  // Stage 7: quotient overflow, then hand to a gain divider
  logic        s7_valid;
  context_t    s7_context;
  logic [37:0] s7_denominator;
  logic [53:0] s7_dividend;
  logic        s7_negative;
  logic        s7_fixed_gain;
  logic        s7_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid       <= 1'b0;
      s7_context     <= '0;
      s7_denominator <= '0;
      s7_dividend    <= '0;
      s7_negative    <= 1'b0;
      s7_fixed_gain  <= 1'b0;
      s7_overflow    <= 1'b0;
    end else begin
      s7_valid <= s6_valid & ~clear;
      if (s6_valid) begin
        s7_context     <= s6_context;
        s7_denominator <= s6_denominator;
        s7_dividend    <= s6_dividend;
        s7_negative    <= s6_negative;
        s7_fixed_gain  <= s6_fixed_gain;
        s7_overflow    <= (s6_dividend[53:16] >= s6_denominator);
      end
    end
  end

  // Gain dividers, taken in turn
  localparam int GAIN_TAG = $bits(context_t) + 3;

  logic [1:0]                gain_unit;
  logic [UNITS-1:0]          gain_start;
  logic [UNITS-1:0]          gain_busy;
  logic [UNITS-1:0]          gain_done;
  logic [15:0]               gain_quotient [UNITS];
  logic [GAIN_TAG-1:0]       gain_tag [UNITS];
  logic [GAIN_TAG-1:0]       gain_tag_in;
  logic [37:0]               gain_divisor;
  logic [53:0]               gain_dividend;

  // Force a legal division for the cases whose quotient is not used
  assign gain_divisor  = (s7_fixed_gain || s7_overflow) ? 38'd1 : s7_denominator;
  assign gain_dividend = (s7_fixed_gain || s7_overflow) ? 54'd0 : s7_dividend;
  assign gain_tag_in   = {s7_context, s7_negative, s7_fixed_gain, s7_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_unit <= '0;
    end else if (clear) begin
      gain_unit <= '0;
    end else if (s7_valid) begin
      gain_unit <= (gain_unit == 2'(UNITS - 1)) ? 2'd0 : gain_unit + 2'd1;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_gain_divider
    assign gain_start[u] = s7_valid && (gain_unit == 2'(u));

    glm_divider #(
      .DIVISOR_WIDTH  (38),
      .QUOTIENT_WIDTH (16),
      .TAG_WIDTH      (GAIN_TAG)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (clear),
      .start    (gain_start[u]),
      .dividend (gain_dividend),
      .divisor  (gain_divisor),
      .tag_in   (gain_tag_in),
      .busy     (gain_busy[u]),
      .done     (gain_done[u]),
      .quotient (gain_quotient[u]),
      .tag_out  (gain_tag[u])
    );
  end

  // Stage 8: saturated gain
  logic        s8_valid;
  context_t    s8_context;
  logic [15:0] s8_gain;
  logic [15:0] gain_q;
  logic [GAIN_TAG-1:0] gain_result_tag;
  context_t    gain_context;
  logic        gain_negative;
  logic        gain_fixed;
  logic        gain_overflow;
  logic [15:0] gain_value;

  always_comb begin
    gain_q          = '0;
    gain_result_tag = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (gain_done[u]) begin
        gain_q          = gain_quotient[u];
        gain_result_tag = gain_tag[u];
      end
    end
  end

  assign {gain_context, gain_negative, gain_fixed, gain_overflow} = gain_result_tag;

  always_comb begin
    if (gain_fixed) begin
      gain_value = GAIN_ONE;
    end else if (gain_negative) begin
      gain_value = (gain_overflow || gain_q > 16'd32768) ? 16'h8000 : 16'(-gain_q);
    end else begin
      gain_value = (gain_overflow || gain_q > 16'd32767) ? 16'h7fff : gain_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid   <= 1'b0;
      s8_context <= '0;
      s8_gain    <= '0;
    end else begin
      s8_valid <= (|gain_done) & ~clear;
      if (|gain_done) begin
        s8_context <= gain_context;
        s8_gain    <= gain_value;
      end
    end
  end

  // Stage 9: G * SR in two halves
  logic               s9_valid;
  logic [5:0]         s9_tag;
  logic [10:0]        s9_count;
  logic [18:0]        s9_sum_test;
  logic [15:0]        s9_gain;
  logic signed [26:0] s9_gsr_low;
  logic signed [25:0] s9_gsr_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid    <= 1'b0;
      s9_tag      <= '0;
      s9_count    <= '0;
      s9_sum_test <= '0;
      s9_gain     <= '0;
      s9_gsr_low  <= '0;
      s9_gsr_high <= '0;
    end else begin
      s9_valid <= s8_valid & ~clear;
      if (s8_valid) begin
        s9_tag      <= s8_context.tag;
        s9_count    <= s8_context.count;
        s9_sum_test <= s8_context.sum_test;
        s9_gain     <= s8_gain;
        s9_gsr_low  <= 27'($signed(s8_gain)) * $signed({17'd0, s8_context.sum_ref[9:0]});
        s9_gsr_high <= 26'($signed(s8_gain)) * $signed({17'd0, s8_context.sum_ref[18:10]});
      end
    end
  end

  // Stage 10: NUM = ST * 4096 - G * SR
  logic               s10_valid;
  logic [5:0]         s10_tag;
  logic [10:0]        s10_count;
  logic [15:0]        s10_gain;
  logic signed [35:0] s10_numerator;
  logic signed [35:0] gain_sum_ref;

  assign gain_sum_ref = 36'(s9_gsr_low) + (36'(s9_gsr_high) <<< 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid     <= 1'b0;
      s10_tag       <= '0;
      s10_count     <= '0;
      s10_gain      <= '0;
      s10_numerator <= '0;
    end else begin
      s10_valid <= s9_valid & ~clear;
      if (s9_valid) begin
        s10_tag       <= s9_tag;
        s10_count     <= s9_count;
        s10_gain      <= s9_gain;
        s10_numerator <= $signed({5'd0, s9_sum_test, 12'd0}) - gain_sum_ref;
      end
    end
  end

  // Stage 11: rounded offset dividend, (|NUM| + 128 N) / 256
  logic        s11_valid;
  logic [5:0]  s11_tag;
  logic [10:0] s11_count;
  logic [15:0] s11_gain;
  logic        s11_negative;
  logic [27:0] s11_dividend;
  // The division by 256 drops the low byte, so only its carry into bit 8 is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] offset_abs;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] offset_rounded;

  assign offset_abs     = s10_numerator[35] ? 36'(-s10_numerator) : 36'(s10_numerator);
  assign offset_rounded = offset_abs[35:8] + {17'd0, s10_count[10:1]} +
                          28'(offset_abs[7] & s10_count[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_valid    <= 1'b0;
      s11_tag      <= '0;
      s11_count    <= '0;
      s11_gain     <= '0;
      s11_negative <= 1'b0;
      s11_dividend <= '0;
    end else begin
      s11_valid <= s10_valid & ~clear;
      if (s10_valid) begin
        s11_tag      <= s10_tag;
        s11_count    <= s10_count;
        s11_gain     <= s10_gain;
        s11_negative <= s10_numerator[35];
        s11_dividend <= offset_rounded;
      end
    end
  end

  // Offset dividers, taken in turn
  localparam int OFFSET_TAG = 6 + 16 + 3;

  logic [1:0]            offset_unit;
  logic [UNITS-1:0]      offset_start;
  logic [UNITS-1:0]      offset_busy;
  logic [UNITS-1:0]      offset_done;
  logic [15:0]           offset_quotient [UNITS];
  logic [OFFSET_TAG-1:0] offset_tag [UNITS];
  logic [OFFSET_TAG-1:0] offset_tag_in;
  logic                  offset_zero;
  logic                  offset_overflow;
  logic [10:0]           offset_divisor;
  logic [26:0]           offset_dividend;

  assign offset_zero     = (s11_count == 11'd0);
  assign offset_overflow = (s11_dividend[27:16] >= {1'b0, s11_count});
  assign offset_divisor  = (offset_zero || offset_overflow) ? 11'd1 : s11_count;
  assign offset_dividend = (offset_zero || offset_overflow) ? 27'd0 : s11_dividend[26:0];
  assign offset_tag_in   = {s11_tag, s11_gain, s11_negative, offset_zero, offset_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_unit <= '0;
    end else if (clear) begin
      offset_unit <= '0;
    end else if (s11_valid) begin
      offset_unit <= (offset_unit == 2'(UNITS - 1)) ? 2'd0 : offset_unit + 2'd1;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_offset_divider
    assign offset_start[u] = s11_valid && (offset_unit == 2'(u));

    glm_divider #(
      .DIVISOR_WIDTH  (11),
      .QUOTIENT_WIDTH (16),
      .TAG_WIDTH      (OFFSET_TAG)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (clear),
      .start    (offset_start[u]),
      .dividend (offset_dividend),
      .divisor  (offset_divisor),
      .tag_in   (offset_tag_in),
      .busy     (offset_busy[u]),
      .done     (offset_done[u]),
      .quotient (offset_quotient[u]),
      .tag_out  (offset_tag[u])
    );
  end

  // Stage 12: saturated offset
  logic [15:0]           offset_q;
  logic [OFFSET_TAG-1:0] offset_result_tag;
  logic [5:0]            result_tag;
  logic [15:0]           result_gain;
  logic                  result_negative;
  logic                  result_zero;
  logic                  result_overflow;
  logic [15:0]           offset_value;

  always_comb begin
    offset_q          = '0;
    offset_result_tag = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (offset_done[u]) begin
        offset_q          = offset_quotient[u];
        offset_result_tag = offset_tag[u];
      end
    end
  end

  assign {result_tag, result_gain, result_negative, result_zero, result_overflow} = offset_result_tag;

  always_comb begin
    if (result_zero) begin
      offset_value = 16'd0;
    end else if (result_negative) begin
      offset_value = (result_overflow || offset_q > 16'd32768) ? 16'h8000 : 16'(-offset_q);
    end else begin
      offset_value = (result_overflow || offset_q > 16'd32767) ? 16'h7fff : offset_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_tag    <= '0;
      out_gain   <= '0;
      out_offset <= '0;
    end else begin
      out_valid <= (|offset_done) & ~clear;
      if (|offset_done) begin
        out_tag    <= result_tag;
        out_gain   <= result_gain;
        out_offset <= offset_value;
      end
    end
  end

  // Entry rate and divider hand-over
  logic [1:0] since_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_entry <= 2'd3;
    end else if (in_valid) begin
      since_entry <= 2'd0;
    end else if (since_entry != 2'd3) begin
      since_entry <= since_entry + 2'd1;
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on)
                  !in_valid || since_entry >= 2'd2)
    else $error("glm_fit_solve: entries closer than three cycles");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !s7_valid || !(|(gain_start & gain_busy)))
    else $error("glm_fit_solve: gain divider still busy");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !s11_valid || !(|(offset_start & offset_busy)))
    else $error("glm_fit_solve: offset divider still busy");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !s3_valid || s3_n_srr >= s3_sr_sr)
    else $error("glm_fit_solve: negative denominator");

  assert property (@(posedge clk) disable iff (!checks_on)
                  ((gain_done & (gain_done - 3'd1)) == '0) && ((offset_done & (offset_done - 3'd1)) == '0))
    else $error("glm_fit_solve: two dividers finished together");

endmodule

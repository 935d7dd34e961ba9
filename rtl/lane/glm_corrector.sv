// Corrector: residual and flag of both pixels of every strip beat, five cycles after the beat.
// The strip slot, thresholds and frame-start mark arrive with corr_start and apply from the
// strip's beat 0, so the next strip can be announced while the last beats of the current
// one are still coming. Gain and offset come from the fit table by group and label.
module glm_corrector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  // strip beats
  input  logic        corr_start,
  input  logic        corr_slot,
  input  logic [63:0] corr_res_th,
  input  logic        corr_sof,
  input  logic        corr_valid,
  input  logic [2:0]  corr_line,
  input  logic [6:0]  corr_col,
  input  logic        corr_eol,
  input  logic [31:0] corr_data,
  input  logic [2:0]  beat_label0,
  input  logic [2:0]  beat_label1,

  // fit table lookup
  output logic        lookup_slot,
  output logic [1:0]  lookup_group,
  output logic [2:0]  lookup_label0,
  output logic [2:0]  lookup_label1,
  input  logic [15:0] lookup_gain0,
  input  logic [15:0] lookup_offset0,
  input  logic [15:0] lookup_gain1,
  input  logic [15:0] lookup_offset1,

  // own results
  output logic        own_valid,
  output logic        own_sof,
  output logic        own_eol,
  output logic [19:0] own_data
);

  logic clear;

  assign clear = bist_mode;

  // Strip parameters, announced and active
  logic        next_slot;
  logic [63:0] next_res_th;
  logic        next_sof;
  logic        active_slot;
  logic [63:0] active_res_th;
  logic        beat_first;
  logic        beat_slot;
  logic [63:0] beat_res_th;

  assign beat_first  = corr_valid && (corr_line == 3'd0) && (corr_col == 7'd0);
  assign beat_slot   = beat_first ? next_slot : active_slot;
  assign beat_res_th = beat_first ? next_res_th : active_res_th;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot     <= 1'b0;
      next_res_th   <= '0;
      next_sof      <= 1'b0;
      active_slot   <= 1'b0;
      active_res_th <= '0;
    end else begin
      if (corr_start) begin
        next_slot   <= corr_slot;
        next_res_th <= corr_res_th;
        next_sof    <= corr_sof;
      end
      if (beat_first) begin
        active_slot   <= next_slot;
        active_res_th <= next_res_th;
      end
    end
  end

  // Stage 1: beat, labels and thresholds
  logic       s1_valid;
  logic       s1_sof;
  logic       s1_eol;
  logic       s1_slot;
  logic [1:0] s1_group;
  logic [2:0] s1_label [2];
  logic [7:0] s1_ref [2];
  logic [7:0] s1_test [2];
  logic [7:0] s1_th [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_eol   <= 1'b0;
      s1_slot  <= 1'b0;
      s1_group <= '0;
      for (int i = 0; i < 2; i++) begin
        s1_label[i] <= '0;
        s1_ref[i]   <= '0;
        s1_test[i]  <= '0;
        s1_th[i]    <= '0;
      end
    end else begin
      s1_valid <= corr_valid & ~clear;
      if (corr_valid) begin
        s1_sof      <= beat_first && next_sof;
        s1_eol      <= corr_eol;
        s1_slot     <= beat_slot;
        s1_group    <= corr_col[6:5];
        s1_label[0] <= beat_label0;
        s1_label[1] <= beat_label1;
        s1_ref[0]   <= corr_data[7:0];
        s1_test[0]  <= corr_data[15:8];
        s1_ref[1]   <= corr_data[23:16];
        s1_test[1]  <= corr_data[31:24];
        s1_th[0]    <= beat_res_th[8*beat_label0 +: 8];
        s1_th[1]    <= beat_res_th[8*beat_label1 +: 8];
      end
    end
  end

  assign lookup_slot   = s1_slot;
  assign lookup_group  = s1_group;
  assign lookup_label0 = s1_label[0];
  assign lookup_label1 = s1_label[1];

  // Stage 2: gain and offset
  logic        s2_valid;
  logic        s2_sof;
  logic        s2_eol;
  logic [15:0] s2_gain [2];
  logic [15:0] s2_offset [2];
  logic [7:0]  s2_ref [2];
  logic [7:0]  s2_test [2];
  logic [7:0]  s2_th [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sof   <= 1'b0;
      s2_eol   <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        s2_gain[i]   <= '0;
        s2_offset[i] <= '0;
        s2_ref[i]    <= '0;
        s2_test[i]   <= '0;
        s2_th[i]     <= '0;
      end
    end else begin
      s2_valid <= s1_valid & ~clear;
      if (s1_valid) begin
        s2_sof       <= s1_sof;
        s2_eol       <= s1_eol;
        s2_gain[0]   <= lookup_gain0;
        s2_offset[0] <= lookup_offset0;
        s2_gain[1]   <= lookup_gain1;
        s2_offset[1] <= lookup_offset1;
        s2_ref       <= s1_ref;
        s2_test      <= s1_test;
        s2_th        <= s1_th;
      end
    end
  end

  // Stage 3: G * r
  logic               s3_valid;
  logic               s3_sof;
  logic               s3_eol;
  logic signed [23:0] s3_product [2];
  logic [15:0]        s3_offset [2];
  logic [7:0]         s3_test [2];
  logic [7:0]         s3_th [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sof   <= 1'b0;
      s3_eol   <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        s3_product[i] <= '0;
        s3_offset[i]  <= '0;
        s3_test[i]    <= '0;
        s3_th[i]      <= '0;
      end
    end else begin
      s3_valid <= s2_valid & ~clear;
      if (s2_valid) begin
        s3_sof    <= s2_sof;
        s3_eol    <= s2_eol;
        s3_offset <= s2_offset;
        s3_test   <= s2_test;
        s3_th     <= s2_th;
        for (int i = 0; i < 2; i++) begin
          s3_product[i] <= 24'($signed(s2_gain[i])) * $signed({16'd0, s2_ref[i]});
        end
      end
    end
  end

  // Stage 4: predicted test value, (G * r + 256 * O + 2048) >>> 12
  logic               s4_valid;
  logic               s4_sof;
  logic               s4_eol;
  logic signed [13:0] s4_predicted [2];
  logic [7:0]         s4_test [2];
  logic [7:0]         s4_th [2];
  logic signed [13:0] predicted [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      // The low 12 bits are the fraction that the arithmetic shift drops
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [25:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      sum = 26'(s3_product[i]) + 26'($signed({s3_offset[i], 8'd0})) + 26'sd2048;
      predicted[i] = sum[25:12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_sof   <= 1'b0;
      s4_eol   <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        s4_predicted[i] <= '0;
        s4_test[i]      <= '0;
        s4_th[i]        <= '0;
      end
    end else begin
      s4_valid <= s3_valid & ~clear;
      if (s3_valid) begin
        s4_sof       <= s3_sof;
        s4_eol       <= s3_eol;
        s4_test      <= s3_test;
        s4_th        <= s3_th;
        s4_predicted <= predicted;
      end
    end
  end

  // Stage 5: saturated residual and flag
  logic [9:0] result [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic signed [14:0] difference;
      logic [8:0]         residual;
      logic [8:0]         magnitude;
      difference = $signed({7'd0, s4_test[i]}) - 15'(s4_predicted[i]);
      if (difference > 15'sd255) begin
        residual = 9'h0ff;
      end else if (difference < -15'sd256) begin
        residual = 9'h100;
      end else begin
        residual = difference[8:0];
      end
      magnitude = residual[8] ? 9'(-residual) : residual;
      result[i] = {magnitude > {1'b0, s4_th[i]}, residual};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_sof   <= 1'b0;
      own_eol   <= 1'b0;
      own_data  <= '0;
    end else begin
      own_valid <= s4_valid & ~clear;
      own_sof   <= s4_valid && s4_sof;
      own_eol   <= s4_valid && s4_eol;
      if (s4_valid) begin
        own_data <= {result[1], result[0]};
      end
    end
  end

endmodule

// Lane sequencer: follows the frame, line and strip position of the beats at the port register
// and issues two beat streams one cycle later. The write stream carries every accepted beat into
// the line buffer and the strip buffer. The label stream carries the column pairs of the center
// line (the line above the arriving one). After the last beat of a frame, or an abort in the
// first line of a strip, we run one internal line that labels the last line of the completed
// strip with the missing bottom line replaced by the center line, in step with where the lost
// beats would have been. Frames may start meanwhile, several when they are cut short, and while
// it runs they only write their line 0.
module glm_lane_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // port register
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_abort,
  input  logic [31:0] in_data,
  input  logic [15:0] in_guard,

  // configuration entry of a starting frame
  output logic        cfg_start,
  output logic        cfg_entry,

  // write stream
  output logic        wr_valid,
  output logic [6:0]  wr_col,
  output logic [2:0]  wr_line,
  output logic        wr_slot,
  output logic        wr_half,
  output logic [1:0]  wr_mem,
  output logic        wr_first,
  output logic [1:0]  wr_record,
  output logic [31:0] wr_data,
  output logic [15:0] wr_guard,

  // strip completed by this write beat
  output logic        done_valid,
  output logic        done_slot,
  output logic [1:0]  done_rot,
  output logic        done_cfg,
  output logic        done_sof,

  // label stream
  output logic        lab_valid,
  output logic        lab_internal,
  output logic [6:0]  lab_col,
  output logic [2:0]  lab_line,
  output logic        lab_slot,
  output logic        lab_half,
  output logic [1:0]  lab_mem,
  output logic        lab_cfg,
  output logic [1:0]  lab_top,
  output logic [1:0]  lab_center,
  output logic [1:0]  lab_bottom,
  output logic        lab_west_center
);

  // Arriving frame
  logic       frame_active;
  logic [6:0] col;
  logic [2:0] line;
  logic       first_line;
  logic       second_line;
  logic       slot;
  logic       frame_has_strip;
  logic       frame_strip0;
  logic       frame_cfg;
  logic       frame_half;
  logic [1:0] frame_rot;
  logic [1:0] last_record;

  // Internal line
  logic       internal_active;
  logic [6:0] internal_col;
  logic       internal_slot;
  logic       internal_cfg;
  logic       internal_half;
  logic [1:0] internal_rot;
  logic [1:0] internal_top;
  logic [1:0] internal_center;
  logic [1:0] internal_bottom;

  // Beat decode
  logic       abort_hit;
  logic       start;
  logic       proceed;
  logic       accept;
  logic [6:0] beat_col;
  logic [2:0] beat_line;
  logic       beat_first;
  logic       beat_second;
  logic [1:0] beat_record;
  logic       beat_line_end;
  logic       beat_strip_end;
  logic       beat_frame_end;
  logic       real_label;

  assign abort_hit = in_abort & frame_active;
  assign start     = in_valid & in_sof;
  assign proceed   = in_valid & ~in_sof & frame_active & ~in_abort;
  assign accept    = start | proceed;

  assign beat_col       = start ? 7'd0 : col;
  assign beat_line      = start ? 3'd0 : line;
  assign beat_first     = start | first_line;
  assign beat_second    = proceed & second_line;
  assign beat_line_end  = (beat_col == 7'd127);
  assign beat_strip_end = beat_line_end & (beat_line == 3'd7);
  assign beat_frame_end = proceed & in_eof;
  assign real_label     = proceed & ~first_line;

  // Internal line start after an abort in line 0 of a strip below a completed one
  logic       abort_internal;
  logic       internal_now;
  logic [1:0] internal_now_phase;
  logic [1:0] internal_now_rot;

  assign abort_internal     = abort_hit & (line == 3'd0) & frame_has_strip;
  assign internal_now       = internal_active | abort_internal;
  assign internal_now_phase = internal_active ? internal_col[1:0] : col[1:0];
  assign internal_now_rot   = internal_active ? internal_rot : frame_rot;

  // Line record of the beat. The internal line reads three records up to its late column-0 pixel,
  // five cycles after its last column, and a start writes its record four cycles after its beat.
  // Every frame that starts until then takes the record after the bottom one, since a cut frame
  // needs none afterwards. At an abort the bottom record is still last_record.
  logic       record_hold;
  logic [1:0] start_record;

  assign start_record = (internal_active | record_hold) ? internal_bottom + 2'd1 : last_record + 2'd1;
  assign beat_record  = start ? start_record : (beat_col == 7'd0) ? last_record + 2'd1 : last_record;

  // Configuration entry and buffer placement of a new frame.
  // The entry is reused when the previous frame ended without a completed strip.
  logic       start_cfg;
  logic [1:0] start_rot;

  assign start_cfg = frame_cfg ^ frame_has_strip;
  assign cfg_start = start;
  assign cfg_entry = start_cfg;

  // Put the new frame's line 0 writes one memory above the internal line's moment reads,
  // which keeps them neighbours for the rest of that line.
  assign start_rot = internal_now ? internal_now_phase + internal_now_rot : 2'd0;

  // Strip buffer rotation of the beat
  logic [1:0] beat_rot;

  assign beat_rot = start ? start_rot : frame_rot;

  // Frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active    <= 1'b0;
      col             <= '0;
      line            <= '0;
      first_line      <= 1'b0;
      second_line     <= 1'b0;
      slot            <= 1'b0;
      frame_has_strip <= 1'b0;
      frame_strip0    <= 1'b0;
      frame_cfg       <= 1'b0;
      frame_half      <= 1'b0;
      frame_rot       <= '0;
      last_record     <= '0;
    end else if (clear) begin
      frame_active    <= 1'b0;
      col             <= '0;
      line            <= '0;
      first_line      <= 1'b0;
      second_line     <= 1'b0;
      slot            <= 1'b0;
      frame_has_strip <= 1'b0;
      frame_strip0    <= 1'b0;
      frame_cfg       <= 1'b0;
      frame_half      <= 1'b0;
      frame_rot       <= '0;
      last_record     <= '0;
    end else begin
      if (abort_hit) begin
        frame_active <= 1'b0;
      end
      if (start) begin
        frame_active    <= 1'b1;
        frame_has_strip <= 1'b0;
        frame_strip0    <= 1'b1;
        frame_cfg       <= start_cfg;
        frame_half      <= ~frame_half;
        frame_rot       <= start_rot;
      end
      if (accept) begin
        col         <= beat_col + 7'd1;
        line        <= beat_line_end ? beat_line + 3'd1 : beat_line;
        first_line  <= beat_first & ~beat_line_end;
        second_line <= beat_line_end ? beat_first : beat_second;
        last_record <= beat_record;
        if (beat_strip_end) begin
          slot            <= ~slot;
          frame_has_strip <= 1'b1;
          frame_strip0    <= 1'b0;
        end
      end
      if (beat_frame_end) begin
        frame_active <= 1'b0;
      end
    end
  end

  // Record hold for the cycle after the internal line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_hold <= 1'b0;
    end else begin
      record_hold <= internal_now & ~clear;
    end
  end

  // Internal line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      internal_active <= 1'b0;
      internal_col    <= '0;
      internal_slot   <= 1'b0;
      internal_cfg    <= 1'b0;
      internal_half   <= 1'b0;
      internal_rot    <= '0;
      internal_top    <= '0;
      internal_center <= '0;
      internal_bottom <= '0;
    end else if (clear) begin
      internal_active <= 1'b0;
    end else if (beat_frame_end) begin
      internal_active <= 1'b1;
      internal_col    <= '0;
      internal_slot   <= slot;
      internal_cfg    <= frame_cfg;
      internal_half   <= frame_half;
      internal_rot    <= frame_rot;
      internal_top    <= beat_record - 2'd1;
      internal_center <= beat_record;
      internal_bottom <= beat_record;
    end else if (abort_internal) begin
      internal_active <= (col != 7'd127);
      internal_col    <= col + 7'd1;
      internal_slot   <= ~slot;
      internal_cfg    <= frame_cfg;
      internal_half   <= frame_half;
      internal_rot    <= frame_rot;
      // Beats 0 to col-1 of the cut line arrived and stay in use; with none, the
      // center line stands in for the whole bottom line.
      if (col == 7'd0) begin
        internal_top    <= last_record - 2'd1;
        internal_center <= last_record;
        internal_bottom <= last_record;
      end else begin
        internal_top    <= last_record - 2'd2;
        internal_center <= last_record - 2'd1;
        internal_bottom <= last_record;
      end
    end else if (internal_active) begin
      internal_active <= (internal_col != 7'd127);
      internal_col    <= internal_col + 7'd1;
    end
  end

  // Write stream register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      wr_col     <= '0;
      wr_line    <= '0;
      wr_slot    <= 1'b0;
      wr_half    <= 1'b0;
      wr_mem     <= '0;
      wr_first   <= 1'b0;
      wr_record  <= '0;
      wr_data    <= '0;
      wr_guard   <= '0;
      done_valid <= 1'b0;
      done_slot  <= 1'b0;
      done_rot   <= '0;
      done_cfg   <= 1'b0;
      done_sof   <= 1'b0;
    end else begin
      wr_valid   <= accept & ~clear;
      done_valid <= accept & beat_strip_end & ~clear;
      if (accept) begin
        wr_col    <= beat_col;
        wr_line   <= beat_line;
        wr_slot   <= slot;
        wr_half   <= start ? ~frame_half : frame_half;
        wr_mem    <= beat_line[1:0] + beat_col[1:0] + beat_rot;
        wr_first  <= beat_first;
        wr_record <= beat_record;
        wr_data   <= in_data;
        wr_guard  <= in_guard;
        done_slot <= slot;
        done_rot  <= frame_rot;
        done_cfg  <= frame_cfg;
        done_sof  <= frame_strip0;
      end
    end
  end

  // Label stream register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lab_valid       <= 1'b0;
      lab_internal    <= 1'b0;
      lab_col         <= '0;
      lab_line        <= '0;
      lab_slot        <= 1'b0;
      lab_half        <= 1'b0;
      lab_mem         <= '0;
      lab_cfg         <= 1'b0;
      lab_top         <= '0;
      lab_center      <= '0;
      lab_bottom      <= '0;
      lab_west_center <= 1'b0;
    end else begin
      lab_valid    <= (real_label | internal_now) & ~clear;
      lab_internal <= internal_now;
      if (internal_active) begin
        lab_col         <= internal_col;
        lab_line        <= 3'd7;
        lab_slot        <= internal_slot;
        lab_half        <= internal_half;
        lab_mem         <= internal_col[1:0] + 2'd3 + internal_rot;
        lab_cfg         <= internal_cfg;
        lab_top         <= internal_top;
        lab_center      <= internal_center;
        lab_bottom      <= internal_bottom;
        lab_west_center <= 1'b1;
      end else if (abort_internal) begin
        lab_col         <= col;
        lab_line        <= 3'd7;
        lab_slot        <= ~slot;
        lab_half        <= frame_half;
        lab_mem         <= col[1:0] + 2'd3 + frame_rot;
        lab_cfg         <= frame_cfg;
        lab_top         <= (col == 7'd0) ? last_record - 2'd1 : last_record - 2'd2;
        lab_center      <= (col == 7'd0) ? last_record : last_record - 2'd1;
        lab_bottom      <= last_record;
        lab_west_center <= 1'b1;
      end else if (real_label) begin
        lab_col         <= beat_col;
        lab_line        <= beat_line - 3'd1;
        lab_slot        <= (beat_line == 3'd0) ? ~slot : slot;
        lab_half        <= frame_half;
        lab_mem         <= beat_line[1:0] - 2'd1 + beat_col[1:0] + frame_rot;
        lab_cfg         <= frame_cfg;
        lab_top         <= second_line ? beat_record - 2'd1 : beat_record - 2'd2;
        lab_center      <= beat_record - 2'd1;
        lab_bottom      <= beat_record;
        lab_west_center <= 1'b0;
      end
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(in_valid && !in_sof && !frame_active))
    else $error("glm_lane_sequencer: beat outside a frame");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(start && frame_active && !in_abort))
    else $error("glm_lane_sequencer: frame start inside a frame without an abort");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !accept || (in_eol == (beat_line_end && !start)))
    else $error("glm_lane_sequencer: end-of-line marker off beat 127");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !beat_frame_end || beat_strip_end)
    else $error("glm_lane_sequencer: frame end off the last beat of a strip");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(real_label && internal_now))
    else $error("glm_lane_sequencer: frame line above 0 during the internal line");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(internal_active && (beat_frame_end || abort_internal)))
    else $error("glm_lane_sequencer: internal line started twice");

endmodule

// Input stage beside the pixel pins. It registers the stream, checks the framing of every beat
// against the active height and turns the stream into the markers of the two distribution chains.
// A stream error sends an abort in the slot of the failing beat (together with the beat when a
// tuser starts the next frame, in which case the lanes apply the abort first). The commit copies
// the shadow set into the active set at an accepted tuser, and the frame's set follows its
// frame-start marker as eight 16-bit words.
module glm_input_stage #(
  parameter int           LANES     = 4,
  parameter logic [114:0] SET_RESET = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // pixel pins
  input  logic [32*LANES-1:0]   pix_data,
  input  logic                  pix_valid,
  input  logic                  pix_last,
  input  logic                  pix_user,

  // configuration
  input  logic [8:0]            shadow_strips_m1,
  input  logic [114:0]          shadow_set,
  input  logic                  commit_pending,
  output logic                  commit_taken,

  // counters
  input  logic                  clear_errors,
  input  logic                  clear_discards,
  input  logic                  clear_frames,
  output logic [15:0]           error_count,
  output logic [31:0]           discard_count,
  output logic [15:0]           frame_count,
  output logic                  stream_error,

  // memory BIST
  input  logic                  bist_busy,
  output logic                  frame_starting,
  output logic                  frame_active,
  output logic                  beat_accepted,

  // distribution chains
  output logic                  chain_valid,
  output logic                  chain_sof,
  output logic                  chain_eol,
  output logic                  chain_eof,
  output logic                  chain_abort,
  output logic [63:0]           north_data,
  output logic [31:0]           north_guard,
  output logic [63:0]           south_data,
  output logic [31:0]           south_guard,
  output logic                  chain_cfg_valid,
  output logic [15:0]           chain_cfg_data
);

  logic [32*LANES-1:0] in_data;
  logic                in_valid;
  logic                in_last;
  logic                in_user;

  logic [6:0]          beat;
  logic [2:0]          line;
  logic [8:0]          strip;
  logic                last_strip;
  logic [8:0]          active_strips_m1;
  logic [114:0]        active_set;

  logic                line_end;
  logic                frame_end;
  logic                start_ok;
  logic                accept;
  logic                error;
  logic                discard;
  logic [8:0]          start_strips_m1;
  logic [15:0]         start_word;

  logic [2:0]          cfg_index;
  logic                cfg_sending;
  logic [127:0]        cfg_padded;

  logic [31:0]         word  [4];
  logic [15:0]         guard [4];

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_valid <= 1'b0;
      in_last  <= 1'b0;
      in_user  <= 1'b0;
    end else begin
      in_data  <= pix_data;
      in_valid <= pix_valid;
      in_last  <= pix_last;
      in_user  <= pix_user;
    end
  end

  // Framing decision
  assign line_end  = (beat == 7'd127);
  assign frame_end = line_end & last_strip & (line == 3'd7);

  // A tuser beat starts a frame unless it also carries a wrong tlast, in
  // which case it fails as a short line of the frame it would start.
  assign start_ok       = in_valid & in_user & ~in_last & ~bist_busy;
  assign frame_starting = start_ok;

  always_comb begin
    accept  = 1'b0;
    error   = 1'b0;
    discard = 1'b0;
    if (bist_busy) begin
      discard = in_valid;
    end else if (!frame_active) begin
      accept  = start_ok;
      error   = in_valid & in_user & in_last;
      discard = in_valid & ~in_user;
    end else if (!in_valid) begin
      error = 1'b1;
    end else if (in_user) begin
      accept = ~in_last;
      error  = 1'b1;
    end else if (in_last != line_end) begin
      error = 1'b1;
    end else begin
      accept = 1'b1;
    end
  end

  assign beat_accepted = accept;

  // Frame position
  assign start_strips_m1 = commit_pending ? shadow_strips_m1 : active_strips_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      beat         <= '0;
      line         <= '0;
      strip        <= '0;
      last_strip   <= 1'b0;
    end else if (start_ok) begin
      frame_active <= 1'b1;
      beat         <= 7'd1;
      line         <= '0;
      strip        <= '0;
      last_strip   <= (start_strips_m1 == 9'd0);
    end else if (error) begin
      frame_active <= 1'b0;
    end else if (accept) begin
      beat <= beat + 7'd1;
      if (frame_end) begin
        frame_active <= 1'b0;
      end
      if (line_end) begin
        line <= line + 3'd1;
      end
      if (line_end && line == 3'd7) begin
        strip      <= strip + 9'd1;
        last_strip <= (strip + 9'd1 == active_strips_m1);
      end
    end
  end

  // Commit
  assign commit_taken = start_ok & commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_strips_m1 <= '0;
      active_set       <= SET_RESET;
    end else if (commit_taken) begin
      active_strips_m1 <= shadow_strips_m1;
      active_set       <= shadow_set;
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (clear_errors) begin
      error_count <= '0;
    end else if (error && error_count != 16'hffff) begin
      error_count <= error_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (clear_discards) begin
      discard_count <= '0;
    end else if (discard && discard_count != 32'hffff_ffff) begin
      discard_count <= discard_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (clear_frames) begin
      frame_count <= '0;
    end else if (start_ok) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  assign stream_error = error;

  // Stripe words and guard pixels
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word[k]  = '0;
      guard[k] = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      word[k] = in_data[32*k +: 32];
      if (k + 1 < LANES) begin
        guard[k][7:0] = in_data[32*(k+1) +: 8];
      end
      if (k > 0) begin
        guard[k][15:8] = in_data[32*(k-1) + 16 +: 8];
      end
    end
  end

  // Chain output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_sof   <= 1'b0;
      chain_eol   <= 1'b0;
      chain_eof   <= 1'b0;
      chain_abort <= 1'b0;
      north_data  <= '0;
      north_guard <= '0;
      south_data  <= '0;
      south_guard <= '0;
    end else begin
      chain_valid <= accept;
      chain_sof   <= start_ok;
      chain_eol   <= accept & ~start_ok & line_end;
      chain_eof   <= accept & ~start_ok & frame_end;
      chain_abort <= error & frame_active;
      north_data  <= {word[0], word[1]};
      north_guard <= {guard[0], guard[1]};
      south_data  <= {word[2], word[3]};
      south_guard <= {guard[2], guard[3]};
    end
  end

  // Configuration words
  assign cfg_padded = {13'd0, active_set};
  assign start_word = commit_pending ? shadow_set[15:0] : active_set[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sending     <= 1'b0;
      cfg_index       <= '0;
      chain_cfg_valid <= 1'b0;
      chain_cfg_data  <= '0;
    end else if (start_ok) begin
      cfg_sending     <= 1'b1;
      cfg_index       <= 3'd1;
      chain_cfg_valid <= 1'b1;
      chain_cfg_data  <= start_word;
    end else if (cfg_sending) begin
      cfg_sending     <= (cfg_index != 3'd7);
      cfg_index       <= cfg_index + 3'd1;
      chain_cfg_valid <= 1'b1;
      chain_cfg_data  <= cfg_padded[16*cfg_index +: 16];
    end else begin
      chain_cfg_valid <= 1'b0;
      chain_cfg_data  <= '0;
    end
  end

endmodule

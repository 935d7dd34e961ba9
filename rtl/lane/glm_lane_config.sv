// Frame configuration sets of the lane, filled from the eight words that follow a frame start.
// Two entries are enough: a frame's thresholds leave with strip_labelled and corr_start, so the
// oldest live frame is done before a third frame with a completed strip can arrive, and a frame
// cut before its first strip completes hands its entry to the next one.
module glm_lane_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,
  input  logic             start_entry,
  input  logic             word_valid,
  input  logic [15:0]      word_data,
  output logic [1:0][114:0] sets
);

  logic       writing;
  logic       entry;
  logic [2:0] index;
  logic       write_entry;
  logic [2:0] write_index;
  logic       write_now;

  assign write_now   = word_valid & (start | writing);
  assign write_entry = start ? start_entry : entry;
  assign write_index = start ? 3'd0 : index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      entry   <= 1'b0;
      index   <= '0;
    end else if (clear) begin
      writing <= 1'b0;
    end else if (write_now) begin
      writing <= (write_index != 3'd7);
      entry   <= write_entry;
      index   <= write_index + 3'd1;
    end
  end

  // Word 7 carries the top three bits of RES_TH; the rest of it is zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets <= '0;
    end else if (write_now) begin
      for (int set = 0; set < 2; set++) begin
        if (write_entry == 1'(set)) begin
          for (int word = 0; word < 7; word++) begin
            if (write_index == 3'(word)) begin
              sets[set][16*word +: 16] <= word_data;
            end
          end
          if (write_index == 3'd7) begin
            sets[set][114:112] <= word_data[2:0];
          end
        end
      end
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on)
                  !word_valid || start || writing)
    else $error("glm_lane_config: configuration word outside a frame start");

  // A frame cut within its first eight beats has no strip, so the next one takes its entry
  assert property (@(posedge clk) disable iff (!checks_on)
                  !(start && writing && start_entry != entry))
    else $error("glm_lane_config: frame start overwrites a set still in use");

endmodule

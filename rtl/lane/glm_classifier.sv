// Classifier: labels every reference pixel of the center line from its 3x3 Sobel gradient and
// three intensity thresholds. The two-port line buffer keeps column pair j of the two lines above
// the arriving one, so each beat reads the top and center pairs and writes back center and
// bottom. A three-column window over the pairs labels pair j when pair j+1 comes in, and pair
// 127 one cycle after its own beat using the east guards. Stripe column 0 waits for the west
// guard of the line below, which comes with its beat 127, and leaves on the late port. Guards and
// column 0 and 1 bytes of four lines sit in a small record ring indexed by the sequencer.
module glm_classifier (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              edge_west,
  input  logic              edge_east,

  // write stream
  input  logic              wr_valid,
  input  logic [6:0]        wr_col,
  input  logic              wr_half,
  input  logic              wr_first,
  input  logic [1:0]        wr_record,
  input  logic [15:0]       wr_ref,
  input  logic [15:0]       wr_guard,

  // label stream
  input  logic              lab_valid,
  input  logic              lab_internal,
  input  logic [6:0]        lab_col,
  input  logic [2:0]        lab_line,
  input  logic              lab_slot,
  input  logic              lab_half,
  input  logic              lab_cfg,
  input  logic [1:0]        lab_top,
  input  logic [1:0]        lab_center,
  input  logic [1:0]        lab_bottom,
  input  logic              lab_west_center,

  // strip word of the center pair, four cycles after its label beat
  input  logic [31:0]       moment_word,

  input  logic [1:0][114:0] sets,

  // moment stream
  output logic              mom_valid,
  output logic              mom_slot,
  output logic [2:0]        mom_line,
  output logic [6:0]        mom_col,
  output logic [2:0]        mom_label0,
  output logic [7:0]        mom_ref0,
  output logic [7:0]        mom_test0,
  output logic [2:0]        mom_label1,
  output logic [7:0]        mom_ref1,
  output logic [7:0]        mom_test1,

  // late column 0
  output logic              late_valid,
  output logic              late_slot,
  output logic [2:0]        late_line,
  output logic [2:0]        late_label,
  output logic [7:0]        late_ref,
  output logic [7:0]        late_test,

  output logic              strip_labelled,
  output logic              strip_slot,
  output logic [15:0]       strip_flat_th,

  // memory BIST
  input  logic              bist_mode,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic              bist_data,
  input  logic [8:0]        bist_addr,
  input  logic              bist_clear,
  output logic              bist_fail
);

  // Label context carried down the window
  typedef struct packed {
    logic [6:0] col;
    logic [2:0] line;
    logic       slot;
    logic       cfg;
    logic [1:0] top;
    logic [1:0] center;
    logic [1:0] bottom;
    logic       west_center;
  } context_t;

  // Guards and edge bytes of one line
  typedef struct packed {
    logic [7:0] east;
    logic [7:0] west;
    logic [7:0] ref0;
    logic [7:0] ref1;
    logic [7:0] test0;
  } record_t;

  // Sobel gradients (two's complement) and intensity bin of one pixel
  typedef struct packed {
    logic [10:0] grad_x;
    logic [10:0] grad_y;
    logic [1:0]  bin;
  } partial_t;

  function automatic logic [9:0] magnitude(input logic [10:0] value);
    return value[10] ? 10'(-value) : value[9:0];
  endfunction

  // rows: t top, m center, b bottom; columns: l west, c center, r east
  function automatic partial_t sobel(input logic [7:0] tl, input logic [7:0] tc, input logic [7:0] tr,
                                     input logic [7:0] ml, input logic [7:0] mc, input logic [7:0] mr,
                                     input logic [7:0] bl, input logic [7:0] bc, input logic [7:0] br,
                                     input logic [23:0] int_th);
    logic [9:0]  east_sum;
    logic [9:0]  west_sum;
    logic [9:0]  south_sum;
    logic [9:0]  north_sum;
    partial_t    result;
    east_sum       = 10'(tr) + {1'b0, mr, 1'b0} + 10'(br);
    west_sum       = 10'(tl) + {1'b0, ml, 1'b0} + 10'(bl);
    south_sum      = 10'(bl) + {1'b0, bc, 1'b0} + 10'(br);
    north_sum      = 10'(tl) + {1'b0, tc, 1'b0} + 10'(tr);
    result.grad_x  = {1'b0, east_sum} - {1'b0, west_sum};
    result.grad_y  = {1'b0, south_sum} - {1'b0, north_sum};
    result.bin     = 2'(mc >= int_th[7:0]) + 2'(mc >= int_th[15:8]) + 2'(mc >= int_th[23:16]);
    return result;
  endfunction

  function automatic logic [2:0] classify(input partial_t value, input logic [10:0] grad_th);
    logic [10:0] gradient;
    gradient = 11'(magnitude(value.grad_x)) + 11'(magnitude(value.grad_y));
    return {gradient > grad_th, value.bin};
  endfunction

  // Line buffer
  logic        buffer_write_req;
  logic [7:0]  buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic [31:0] buffer_read_data;
  logic        test_req;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [31:0] test_wdata;

  glm_bist_check #(
    .WIDTH        (32),
    .ADDR_BITS    (8),
    .READ_LATENCY (1)
  ) u_bist_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_clear (bist_clear),
    .sram_req   (test_req),
    .sram_write (test_write),
    .sram_addr  (test_addr),
    .sram_wdata (test_wdata),
    .sram_rdata (buffer_read_data),
    .fail       (bist_fail)
  );

  glm_sram_2p256x32 u_line_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_request (buffer_write_req),
    .write_addr    (buffer_write_addr),
    .write_data    (buffer_write_data),
    .read_request  (lab_valid),
    .read_addr     ({lab_half, lab_col}),
    .read_data     (buffer_read_data),
    .bist_mode     (bist_mode),
    .bist_request  (test_req),
    .bist_write    (test_write),
    .bist_addr     (test_addr),
    .bist_wdata    (test_wdata)
  );

  // Beat stage 1: line buffer read data
  logic        read_valid;
  logic        read_internal;
  context_t    read_context;
  logic        read_wr_valid;
  logic [6:0]  read_wr_col;
  logic        read_wr_half;
  logic        read_wr_first;
  logic [1:0]  read_wr_record;
  logic [15:0] read_wr_ref;
  logic [15:0] read_wr_guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_internal  <= 1'b0;
      read_context   <= '0;
      read_wr_valid  <= 1'b0;
      read_wr_col    <= '0;
      read_wr_half   <= 1'b0;
      read_wr_first  <= 1'b0;
      read_wr_record <= '0;
      read_wr_ref    <= '0;
      read_wr_guard  <= '0;
    end else begin
      read_valid    <= lab_valid & ~clear;
      read_wr_valid <= wr_valid & ~clear;
      if (lab_valid) begin
        read_internal <= lab_internal;
        read_context  <= '{col: lab_col, line: lab_line, slot: lab_slot, cfg: lab_cfg, top: lab_top,
                           center: lab_center, bottom: lab_bottom, west_center: lab_west_center};
      end
      if (wr_valid) begin
        read_wr_col    <= wr_col;
        read_wr_half   <= wr_half;
        read_wr_first  <= wr_first;
        read_wr_record <= wr_record;
        read_wr_ref    <= wr_ref;
        read_wr_guard  <= wr_guard;
      end
    end
  end

  // Record ring of four lines
  record_t    records [4];
  logic       record_test_write;
  logic [1:0] record_test_index;
  logic [7:0] record_test_value;

  // Window: newest pair, labelled pair and the columns around it
  logic        newest_valid;
  context_t    newest_context;
  logic [15:0] newest_top;
  logic [15:0] newest_center;
  logic [15:0] newest_bottom;
  logic        pair_label;
  context_t    pair_context;
  logic [15:0] pair_top;
  logic [15:0] pair_center;
  logic [15:0] pair_bottom;
  logic [7:0]  west_top;
  logic [7:0]  west_center;
  logic [7:0]  west_bottom;
  logic [7:0]  east_top;
  logic [7:0]  east_center;
  logic [7:0]  east_bottom;
  logic        shift;
  logic        label_ready;

  // A pair is labelled once its east neighbour is in, or at once when it is pair 127.
  // A pair left behind by a cut line is dropped at the next shift.
  assign shift       = read_valid | (newest_valid & (newest_context.col == 7'd127));
  assign label_ready = newest_valid &
                       ((newest_context.col == 7'd127) |
                        (read_valid & (read_context.col == newest_context.col + 7'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid   <= 1'b0;
      newest_context <= '0;
      newest_top     <= '0;
      newest_center  <= '0;
      newest_bottom  <= '0;
      pair_label     <= 1'b0;
      pair_context   <= '0;
      pair_top       <= '0;
      pair_center    <= '0;
      pair_bottom    <= '0;
      west_top       <= '0;
      west_center    <= '0;
      west_bottom    <= '0;
      east_top       <= '0;
      east_center    <= '0;
      east_bottom    <= '0;
    end else if (clear) begin
      newest_valid <= 1'b0;
      pair_label   <= 1'b0;
    end else begin
      pair_label <= shift & label_ready;
      if (shift) begin
        newest_valid   <= read_valid;
        pair_context   <= newest_context;
        pair_top       <= newest_top;
        pair_center    <= newest_center;
        pair_bottom    <= newest_bottom;
        west_top       <= pair_top[15:8];
        west_center    <= pair_center[15:8];
        west_bottom    <= pair_bottom[15:8];
        east_top       <= edge_east ? newest_top[15:8]    : records[newest_context.top].east;
        east_center    <= edge_east ? newest_center[15:8] : records[newest_context.center].east;
        east_bottom    <= edge_east ? newest_bottom[15:8] : records[newest_context.bottom].east;
      end
      if (read_valid) begin
        newest_context <= read_context;
        newest_top     <= buffer_read_data[31:16];
        newest_center  <= buffer_read_data[15:0];
        newest_bottom  <= read_internal ? buffer_read_data[15:0] : read_wr_ref;
      end
    end
  end

  // Beat stage 2: line buffer write-back and line records
  logic        write_valid;
  logic [6:0]  write_col;
  logic        write_half;
  logic        write_first;
  logic [1:0]  write_record;
  logic [15:0] write_ref;
  logic [15:0] write_guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_col    <= '0;
      write_half   <= 1'b0;
      write_first  <= 1'b0;
      write_record <= '0;
      write_ref    <= '0;
      write_guard  <= '0;
    end else begin
      write_valid <= read_wr_valid & ~clear;
      if (read_wr_valid) begin
        write_col    <= read_wr_col;
        write_half   <= read_wr_half;
        write_first  <= read_wr_first;
        write_record <= read_wr_record;
        write_ref    <= read_wr_ref;
        write_guard  <= read_wr_guard;
      end
    end
  end

  // Line 0 of a frame is written as both lines, which replicates it above itself
  assign buffer_write_req  = write_valid;
  assign buffer_write_addr = {write_half, write_col};
  assign buffer_write_data = {write_first ? write_ref : newest_center, write_ref};

  // Record ring. Entries are written two cycles after their beat, so a line that starts
  // right after a cut line cannot overwrite a record before the late pixel has read it.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        records[i] <= '0;
      end
    end else begin
      if (write_valid && write_col == 7'd0) begin
        records[write_record].east <= write_guard[7:0];
        records[write_record].ref0 <= write_ref[7:0];
        records[write_record].ref1 <= write_ref[15:8];
      end
      if (write_valid && write_col == 7'd127) begin
        records[write_record].west <= write_guard[15:8];
      end
      if (record_test_write) begin
        records[record_test_index].test0 <= record_test_value;
      end
    end
  end

  // Sobel stage 1 of the labelled pair, with the east guards taken at the shift
  logic [7:0] right_top;
  logic [7:0] right_center;
  logic [7:0] right_bottom;
  logic [23:0] pair_int_th;

  assign pair_int_th = sets[pair_context.cfg][23:0];

  assign right_top    = (pair_context.col == 7'd127) ? east_top    : newest_top[7:0];
  assign right_center = (pair_context.col == 7'd127) ? east_center : newest_center[7:0];
  assign right_bottom = (pair_context.col == 7'd127) ? east_bottom : newest_bottom[7:0];

  logic       grad_valid;
  logic [6:0] grad_col;
  logic [2:0] grad_line;
  logic       grad_slot;
  logic       grad_cfg;
  logic [1:0] grad_center;
  partial_t   grad_pixel0;
  partial_t   grad_pixel1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_valid   <= 1'b0;
      grad_col     <= '0;
      grad_line    <= '0;
      grad_slot    <= 1'b0;
      grad_cfg     <= 1'b0;
      grad_center  <= '0;
      grad_pixel0  <= '0;
      grad_pixel1  <= '0;
    end else begin
      grad_valid <= pair_label & ~clear;
      if (pair_label) begin
        grad_col     <= pair_context.col;
        grad_line    <= pair_context.line;
        grad_slot    <= pair_context.slot;
        grad_cfg     <= pair_context.cfg;
        grad_center  <= pair_context.center;
        grad_pixel0  <= sobel(west_top,    pair_top[7:0],    pair_top[15:8],
                              west_center, pair_center[7:0], pair_center[15:8],
                              west_bottom, pair_bottom[7:0], pair_bottom[15:8], pair_int_th);
        grad_pixel1  <= sobel(pair_top[7:0],    pair_top[15:8],    right_top,
                              pair_center[7:0], pair_center[15:8], right_center,
                              pair_bottom[7:0], pair_bottom[15:8], right_bottom, pair_int_th);
      end
    end
  end

  // Sobel stage 2 and the moment stream, joined with the strip word of the same pair
  logic [10:0] grad_th;

  assign grad_th = sets[grad_cfg][34:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_valid  <= 1'b0;
      mom_slot   <= 1'b0;
      mom_line   <= '0;
      mom_col    <= '0;
      mom_label0 <= '0;
      mom_ref0   <= '0;
      mom_test0  <= '0;
      mom_label1 <= '0;
      mom_ref1   <= '0;
      mom_test1  <= '0;
    end else begin
      mom_valid <= grad_valid & ~clear;
      if (grad_valid) begin
        mom_slot   <= grad_slot;
        mom_line   <= grad_line;
        mom_col    <= grad_col;
        mom_label0 <= classify(grad_pixel0, grad_th);
        mom_label1 <= classify(grad_pixel1, grad_th);
        mom_ref0   <= moment_word[7:0];
        mom_test0  <= moment_word[15:8];
        mom_ref1   <= moment_word[23:16];
        mom_test1  <= moment_word[31:24];
      end
    end
  end

  assign record_test_write = grad_valid && (grad_col == 7'd0);
  assign record_test_index = grad_center;
  assign record_test_value = moment_word[15:8];

  // Late column 0, one cycle behind pair 127 of the same line
  logic       late_pending;
  logic [2:0] late_line_next;
  logic       late_slot_next;
  logic       late_cfg_next;
  logic [1:0] late_top_index;
  logic [1:0] late_center_index;
  logic [1:0] late_bottom_index;
  logic       late_west_from_center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_pending          <= 1'b0;
      late_line_next        <= '0;
      late_slot_next        <= 1'b0;
      late_cfg_next         <= 1'b0;
      late_top_index        <= '0;
      late_center_index     <= '0;
      late_bottom_index     <= '0;
      late_west_from_center <= 1'b0;
    end else begin
      late_pending <= pair_label & (pair_context.col == 7'd127) & ~clear;
      if (pair_label && pair_context.col == 7'd127) begin
        late_line_next        <= pair_context.line;
        late_slot_next        <= pair_context.slot;
        late_cfg_next         <= pair_context.cfg;
        late_top_index        <= pair_context.top;
        late_center_index     <= pair_context.center;
        late_bottom_index     <= pair_context.bottom;
        late_west_from_center <= pair_context.west_center;
      end
    end
  end

  // Rows top, center, bottom of columns -1, 0 and 1
  logic [7:0]  late_window [3][3];
  logic [23:0] late_int_th;

  always_comb begin
    late_window[0][1] = records[late_top_index].ref0;
    late_window[0][2] = records[late_top_index].ref1;
    late_window[1][1] = records[late_center_index].ref0;
    late_window[1][2] = records[late_center_index].ref1;
    late_window[2][1] = records[late_bottom_index].ref0;
    late_window[2][2] = records[late_bottom_index].ref1;
    late_window[0][0] = records[late_top_index].west;
    late_window[1][0] = records[late_center_index].west;
    // The bottom line of an internal line never delivered its west guard
    late_window[2][0] = late_west_from_center ? records[late_center_index].west :
                                                records[late_bottom_index].west;
    if (edge_west) begin
      for (int row = 0; row < 3; row++) begin
        late_window[row][0] = late_window[row][1];
      end
    end
  end

  assign late_int_th = sets[late_cfg_next][23:0];

  logic       late_grad_valid;
  logic [2:0] late_grad_line;
  logic       late_grad_slot;
  logic       late_grad_cfg;
  partial_t   late_grad_pixel;
  logic [7:0] late_grad_ref;
  logic [7:0] late_grad_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_grad_valid <= 1'b0;
      late_grad_line  <= '0;
      late_grad_slot  <= 1'b0;
      late_grad_cfg   <= 1'b0;
      late_grad_pixel <= '0;
      late_grad_ref   <= '0;
      late_grad_test  <= '0;
    end else begin
      late_grad_valid <= late_pending & ~clear;
      if (late_pending) begin
        late_grad_line  <= late_line_next;
        late_grad_slot  <= late_slot_next;
        late_grad_cfg   <= late_cfg_next;
        late_grad_pixel <= sobel(late_window[0][0], late_window[0][1], late_window[0][2],
                                 late_window[1][0], late_window[1][1], late_window[1][2],
                                 late_window[2][0], late_window[2][1], late_window[2][2], late_int_th);
        late_grad_ref   <= late_window[1][1];
        late_grad_test  <= records[late_center_index].test0;
      end
    end
  end

  logic [10:0] late_grad_th;

  assign late_grad_th = sets[late_grad_cfg][34:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_slot  <= 1'b0;
      late_line  <= '0;
      late_label <= '0;
      late_ref   <= '0;
      late_test  <= '0;
    end else begin
      late_valid <= late_grad_valid & ~clear;
      if (late_grad_valid) begin
        late_slot  <= late_grad_slot;
        late_line  <= late_grad_line;
        late_label <= classify(late_grad_pixel, late_grad_th);
        late_ref   <= late_grad_ref;
        late_test  <= late_grad_test;
      end
    end
  end

  // Strip labelled after the late pixel of its line 7
  logic late_cfg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_cfg <= 1'b0;
    end else if (late_grad_valid) begin
      late_cfg <= late_grad_cfg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_labelled <= 1'b0;
      strip_slot     <= 1'b0;
      strip_flat_th  <= '0;
    end else begin
      strip_labelled <= late_valid & (late_line == 3'd7) & ~clear;
      if (late_valid && late_line == 3'd7) begin
        strip_slot    <= late_slot;
        strip_flat_th <= sets[late_cfg][50:35];
      end
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  // The strip word joins its labels at a fixed distance, so within a line the label stream
  // must bring the pairs in consecutive cycles. Only a cut line may leave a pair behind.
  assert property (@(posedge clk) disable iff (!checks_on)
                  !(newest_valid && read_valid && newest_context.col != 7'd127) ||
                  read_context.col == newest_context.col + 7'd1 || read_context.col == 7'd0)
    else $error("glm_classifier: label stream out of order");

endmodule

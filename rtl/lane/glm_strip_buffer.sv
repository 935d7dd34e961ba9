// Strip buffer: four single-port 512x32 memories holding two strips of reference and test
// bytes. Word (line n, pair j) of a strip goes to memory (n + j + r) mod 4, so the write of
// line n and the moment read of line n-1 in the same column always use neighbouring memories.
// The corrector stream is fetched ahead into a 16-word reorder buffer, up to two words a cycle
// from the two memories left free, oldest first within the window, and leaves at one word a
// cycle on a fixed schedule after each completed strip.
module glm_strip_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  // write stream
  input  logic              wr_valid,
  input  logic [6:0]        wr_col,
  input  logic [2:0]        wr_line,
  input  logic              wr_slot,
  input  logic [1:0]        wr_mem,
  input  logic [31:0]       wr_data,

  // moment reads of the label stream
  input  logic              lab_valid,
  input  logic [6:2]        lab_col,
  input  logic [2:0]        lab_line,
  input  logic              lab_slot,
  input  logic [1:0]        lab_mem,
  output logic [31:0]       moment_word,

  // completed strips
  input  logic              done_valid,
  input  logic              done_slot,
  input  logic [1:0]        done_rot,
  input  logic              done_cfg,
  input  logic              done_sof,
  input  logic [1:0][114:0] sets,

  // corrector feed
  output logic              corr_start,
  output logic              corr_slot,
  output logic [63:0]       corr_res_th,
  output logic              corr_sof,
  output logic              corr_valid,
  output logic [2:0]        corr_line,
  output logic [6:0]        corr_col,
  output logic              corr_eol,
  output logic [31:0]       corr_data,

  // memory BIST
  input  logic              bist_mode,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic              bist_data,
  input  logic [8:0]        bist_addr,
  input  logic              bist_clear,
  output logic [3:0]        bist_fail
);

  // Beat 0 of a completed strip reaches the corrector 1503 cycles after the strip's first
  // beat entered the port register, which is 479 cycles after its last write beat, and
  // corr_start leads it by 32.
  localparam logic [8:0] BEAT0_DELAY = 9'd477;
  localparam logic [8:0] START_LEAD  = 9'd32;

  // Strips waiting for or being read by the corrector
  logic       strip_valid [2];
  logic       strip_slot  [2];
  logic [1:0] strip_rot   [2];
  logic       strip_cfg   [2];
  logic       strip_sof   [2];
  logic [8:0] strip_delay [2];
  logic       head;
  logic [9:0] word;
  logic [5:0] word_next_group;
  logic       word_last_group;

  // Reorder buffer, entry b holds the stream word that is b modulo 16
  logic [31:0] buffer  [16];
  logic [15:0] issued;
  logic [15:0] landed;

  // Memory use of the write and the moment read
  logic [1:0] write_mem;
  logic [1:0] moment_mem;
  logic [3:0] busy;
  logic [8:0] write_addr;
  logic [8:0] moment_addr;

  assign write_mem   = wr_mem;
  assign moment_mem  = lab_mem;
  assign write_addr  = {wr_slot, wr_line, wr_col[6:2]};
  assign moment_addr = {lab_slot, lab_line, lab_col[6:2]};

  always_comb begin
    busy = '0;
    if (wr_valid) begin
      busy[write_mem] = 1'b1;
    end
    if (lab_valid) begin
      busy[moment_mem] = 1'b1;
    end
  end

  // Fetch candidates: the sixteen stream words from the next one due
  logic [15:0] candidate_ok;
  logic [1:0]  candidate_mem  [16];
  logic [8:0]  candidate_addr [16];
  logic [15:0] candidate_older;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic       later;
      logic       wrapped;
      logic       entry;
      logic [5:0] upper;
      later  = (4'(b) < word[3:0]);
      wrapped = later && word_last_group;
      entry   = head ^ wrapped;
      upper   = later ? word_next_group : word[9:4];
      candidate_ok[b]    = strip_valid[entry] && !issued[b];
      candidate_mem[b]   = upper[4:3] + 2'(b) + strip_rot[entry];
      candidate_addr[b]  = {strip_slot[entry], upper, 2'(b >> 2)};
      candidate_older[b] = !later;
    end
  end

  // Oldest eligible word of each memory parity. Two busy memories are always neighbours, so
  // the two free ones differ in parity and one pick per parity loses nothing.
  function automatic logic [3:0] oldest(input logic [15:0] eligible, input logic [15:0] older);
    logic [31:0] ordered;
    logic [3:0]  result;
    ordered = {eligible & ~older, eligible & older};
    result  = '0;
    for (int i = 31; i >= 0; i--) begin
      if (ordered[i]) begin
        result = 4'(i % 16);
      end
    end
    return result;
  endfunction

  logic [15:0] eligible_even;
  logic [15:0] eligible_odd;
  logic        pick_even;
  logic        pick_odd;
  logic [3:0]  pick_even_entry;
  logic [3:0]  pick_odd_entry;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      eligible_even[b] = candidate_ok[b] && !busy[candidate_mem[b]] && !candidate_mem[b][0];
      eligible_odd[b]  = candidate_ok[b] && !busy[candidate_mem[b]] && candidate_mem[b][0];
    end
  end

  assign pick_even       = |eligible_even;
  assign pick_odd        = |eligible_odd;
  assign pick_even_entry = oldest(eligible_even, candidate_older);
  assign pick_odd_entry  = oldest(eligible_odd, candidate_older);

  // Memory requests
  logic [3:0] write_hit;
  logic [3:0] moment_hit;
  logic [3:0] fetch_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_hit[m]  = wr_valid && (write_mem == 2'(m));
      moment_hit[m] = lab_valid && (moment_mem == 2'(m));
      if (m % 2 == 0) begin
        fetch_hit[m] = pick_even && (candidate_mem[pick_even_entry] == 2'(m));
      end else begin
        fetch_hit[m] = pick_odd && (candidate_mem[pick_odd_entry] == 2'(m));
      end
    end
  end

  logic        request     [4];
  logic        request_write [4];
  logic [8:0]  request_addr  [4];
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        request[m]       <= 1'b0;
        request_write[m] <= 1'b0;
        request_addr[m]  <= '0;
      end
      request_data <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        request[m]       <= (write_hit[m] | moment_hit[m] | fetch_hit[m]) & ~clear;
        request_write[m] <= write_hit[m];
        if (write_hit[m]) begin
          request_addr[m] <= write_addr;
        end else if (moment_hit[m]) begin
          request_addr[m] <= moment_addr;
        end else if (fetch_hit[m]) begin
          request_addr[m] <= candidate_addr[(m % 2 == 0) ? pick_even_entry : pick_odd_entry];
        end
      end
      if (wr_valid) begin
        request_data <= wr_data;
      end
    end
  end

  // Memories and their BIST collars
  logic [31:0] read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_memory
    logic        test_req;
    logic        test_write;
    logic [8:0]  test_addr;
    logic [31:0] test_wdata;

    glm_bist_check #(
      .WIDTH        (32),
      .ADDR_BITS    (9),
      .READ_LATENCY (2)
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
      .sram_rdata (read_data[m]),
      .fail       (bist_fail[m])
    );

    glm_sram_1p512x32 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request      (request[m]),
      .write        (request_write[m]),
      .addr         (request_addr[m]),
      .wdata        (request_data),
      .rdata        (read_data[m]),
      .bist_mode    (bist_mode),
      .bist_request (test_req),
      .bist_write   (test_write),
      .bist_addr    (test_addr),
      .bist_wdata   (test_wdata)
    );
  end

  // Read routing, carried to the capture register two cycles after the access
  typedef struct packed {
    logic       moment;
    logic [1:0] moment_mem;
    logic       even;
    logic [1:0] even_mem;
    logic [3:0] even_entry;
    logic       odd;
    logic [1:0] odd_mem;
    logic [3:0] odd_entry;
  } route_t;

  route_t route [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        route[i] <= '0;
      end
    end else begin
      route[0] <= '{moment: lab_valid & ~clear, moment_mem: moment_mem,
                    even: pick_even & ~clear, even_mem: candidate_mem[pick_even_entry],
                    even_entry: pick_even_entry,
                    odd: pick_odd & ~clear, odd_mem: candidate_mem[pick_odd_entry],
                    odd_entry: pick_odd_entry};
      route[1] <= route[0];
      route[2] <= route[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_word <= '0;
    end else if (route[2].moment) begin
      moment_word <= read_data[route[2].moment_mem];
    end
  end

  // Buffer words need no reset, because a word is delivered only after its landed flag is set
  always_ff @(posedge clk) begin
    if (route[2].even) begin
      buffer[route[2].even_entry] <= read_data[route[2].even_mem];
    end
    if (route[2].odd) begin
      buffer[route[2].odd_entry] <= read_data[route[2].odd_mem];
    end
  end

  // Corrector schedule
  logic deliver;
  logic last_word;
  logic tail;
  logic start_hit [2];

  assign deliver   = strip_valid[head] && (strip_delay[head] == '0);
  assign last_word = (word == 10'd1023);
  assign tail      = strip_valid[head] ? ~head : head;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      start_hit[e] = strip_valid[e] && (strip_delay[e] == START_LEAD);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        strip_valid[e] <= 1'b0;
        strip_slot[e]  <= 1'b0;
        strip_rot[e]   <= '0;
        strip_cfg[e]   <= 1'b0;
        strip_sof[e]   <= 1'b0;
        strip_delay[e] <= '0;
      end
      head            <= 1'b0;
      word            <= '0;
      word_next_group <= 6'd1;
      word_last_group <= 1'b0;
    end else if (clear) begin
      for (int e = 0; e < 2; e++) begin
        strip_valid[e] <= 1'b0;
      end
      head            <= 1'b0;
      word            <= '0;
      word_next_group <= 6'd1;
      word_last_group <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (strip_valid[e] && strip_delay[e] != '0) begin
          strip_delay[e] <= strip_delay[e] - 9'd1;
        end
      end
      if (deliver) begin
        word <= word + 10'd1;
        if (word[3:0] == 4'hf) begin
          word_next_group <= word_next_group + 6'd1;
          word_last_group <= (word_next_group == 6'd63);
        end
        if (last_word) begin
          strip_valid[head] <= 1'b0;
          head              <= ~head;
        end
      end
      if (done_valid) begin
        strip_valid[tail] <= 1'b1;
        strip_slot[tail]  <= done_slot;
        strip_rot[tail]   <= done_rot;
        strip_cfg[tail]   <= done_cfg;
        strip_sof[tail]   <= done_sof;
        strip_delay[tail] <= BEAT0_DELAY;
      end
    end
  end

  // Fetch state of the buffer entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      landed <= '0;
    end else if (clear) begin
      issued <= '0;
      landed <= '0;
    end else begin
      if (pick_even) begin
        issued[pick_even_entry] <= 1'b1;
      end
      if (pick_odd) begin
        issued[pick_odd_entry] <= 1'b1;
      end
      if (route[2].even) begin
        landed[route[2].even_entry] <= 1'b1;
      end
      if (route[2].odd) begin
        landed[route[2].odd_entry] <= 1'b1;
      end
      if (deliver) begin
        issued[word[3:0]] <= 1'b0;
        landed[word[3:0]] <= 1'b0;
      end
    end
  end

  // Corrector outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start  <= 1'b0;
      corr_slot   <= 1'b0;
      corr_res_th <= '0;
      corr_sof    <= 1'b0;
      corr_valid  <= 1'b0;
      corr_line   <= '0;
      corr_col    <= '0;
      corr_eol    <= 1'b0;
      corr_data   <= '0;
    end else begin
      corr_start <= (start_hit[0] | start_hit[1]) & ~clear;
      if (start_hit[0] || start_hit[1]) begin
        corr_slot   <= start_hit[0] ? strip_slot[0] : strip_slot[1];
        corr_sof    <= start_hit[0] ? strip_sof[0] : strip_sof[1];
        corr_res_th <= sets[start_hit[0] ? strip_cfg[0] : strip_cfg[1]][114:51];
      end
      corr_valid <= deliver & ~clear;
      if (deliver) begin
        corr_line <= word[9:7];
        corr_col  <= word[6:0];
        corr_eol  <= (word[6:0] == 7'd127);
        corr_data <= buffer[word[3:0]];
      end
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  for (genvar m = 0; m < 4; m++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on)
                    2'(write_hit[m]) + 2'(moment_hit[m]) + 2'(fetch_hit[m]) <= 2'd1)
      else $error("glm_strip_buffer: two accesses to memory %0d in one cycle", m);
  end

  assert property (@(posedge clk) disable iff (!checks_on)
                  !deliver || landed[word[3:0]])
    else $error("glm_strip_buffer: corrector word %0d not fetched when due", word);

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(done_valid && strip_valid[0] && strip_valid[1]))
    else $error("glm_strip_buffer: third completed strip before the corrector finished one");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(strip_valid[head] && strip_valid[~head] && strip_delay[~head] == '0))
    else $error("glm_strip_buffer: next strip due while the corrector still reads one");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(wr_valid && strip_valid[head] && strip_slot[head] == wr_slot &&
                    {wr_line, wr_col} >= word))
    else $error("glm_strip_buffer: strip overwritten before the corrector read it");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(wr_valid && strip_valid[~head] && strip_slot[~head] == wr_slot))
    else $error("glm_strip_buffer: queued strip overwritten");

endmodule

// Moment unit: per-region sums of each 64-column group, kept in the two moment banks. Two
// pre-add stages merge a same-label pair into one addend, so each region accumulator takes at
// most one addition per cycle. At the last pair of a group the sums move to a snapshot that is
// flushed into the bank entries (written on line 0, added on lines 1 to 7) while the next
// group accumulates. The banks also hold two strips of labels for the corrector, and one
// arbiter serves every access, a read-modify-write read reserving the slot three cycles later.
module glm_moment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // moment stream
  input  logic        mom_valid,
  input  logic        mom_slot,
  input  logic [2:0]  mom_line,
  input  logic [6:0]  mom_col,
  input  logic [2:0]  mom_label0,
  input  logic [7:0]  mom_ref0,
  input  logic [7:0]  mom_test0,
  input  logic [2:0]  mom_label1,
  input  logic [7:0]  mom_ref1,
  input  logic [7:0]  mom_test1,

  // late column 0
  input  logic        late_valid,
  input  logic        late_slot,
  input  logic [2:0]  late_line,
  input  logic [2:0]  late_label,
  input  logic [7:0]  late_ref,
  input  logic [7:0]  late_test,

  // corrector beats, for the label fetch
  input  logic        corr_start,
  input  logic        corr_slot,
  input  logic        corr_valid,
  input  logic [2:0]  corr_line,
  input  logic [6:0]  corr_col,
  output logic [2:0]  beat_label0,
  output logic [2:0]  beat_label1,

  // fit engine entry reads
  input  logic        fit_read_req,
  input  logic [5:0]  fit_read_addr,
  output logic        fit_read_grant,
  output logic        fit_read_valid,
  output logic [93:0] fit_read_data,
  output logic [1:0]  slot_busy,

  // memory BIST
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam int REGIONS = 8;

  // Bank entry {n 10, Sr 17, St 17, Srr 25, Srt 25}, low field first
  typedef struct packed {
    logic [1:0]  pad;
    logic [24:0] sum_ref_test;
    logic [24:0] sum_ref_ref;
    logic [16:0] sum_test;
    logic [16:0] sum_ref;
    logic [9:0]  count;
  } entry_t;

  // Sums of one region over one line of a group
  typedef struct packed {
    logic [21:0] sum_ref_test;
    logic [21:0] sum_ref_ref;
    logic [13:0] sum_test;
    logic [13:0] sum_ref;
    logic [6:0]  count;
  } group_sum_t;

  // Contribution of up to two pixels
  typedef struct packed {
    logic [16:0] sum_ref_test;
    logic [16:0] sum_ref_ref;
    logic [8:0]  sum_test;
    logic [8:0]  sum_ref;
    logic [1:0]  count;
  } addend_t;

  // Bank access kinds, carried to the read data
  typedef enum logic [1:0] {
    ACCESS_FLUSH = 2'd0,
    ACCESS_LATE  = 2'd1,
    ACCESS_LABEL = 2'd2,
    ACCESS_FIT   = 2'd3
  } access_t;

  typedef struct packed {
    logic       valid;
    logic       modify;
    access_t    kind;
    logic [2:0] region;
    logic [7:0] addr;
  } access_tag_t;

  logic clear;

  assign clear = bist_mode;

  // Pre-add stage 1: squares and cross products
  logic        pre_valid;
  logic        pre_slot;
  logic [2:0]  pre_line;
  logic [6:0]  pre_col;
  logic        pre_use0;
  logic [2:0]  pre_label0;
  logic [2:0]  pre_label1;
  logic [7:0]  pre_ref0;
  logic [7:0]  pre_test0;
  logic [15:0] pre_ref_ref0;
  logic [15:0] pre_ref_test0;
  logic [7:0]  pre_ref1;
  logic [7:0]  pre_test1;
  logic [15:0] pre_ref_ref1;
  logic [15:0] pre_ref_test1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid     <= 1'b0;
      pre_slot      <= 1'b0;
      pre_line      <= '0;
      pre_col       <= '0;
      pre_use0      <= 1'b0;
      pre_label0    <= '0;
      pre_label1    <= '0;
      pre_ref0      <= '0;
      pre_test0     <= '0;
      pre_ref_ref0  <= '0;
      pre_ref_test0 <= '0;
      pre_ref1      <= '0;
      pre_test1     <= '0;
      pre_ref_ref1  <= '0;
      pre_ref_test1 <= '0;
    end else begin
      pre_valid <= mom_valid & ~clear;
      if (mom_valid) begin
        pre_slot      <= mom_slot;
        pre_line      <= mom_line;
        pre_col       <= mom_col;
        pre_use0      <= (mom_col != 7'd0);
        pre_label0    <= mom_label0;
        pre_label1    <= mom_label1;
        pre_ref0      <= mom_ref0;
        pre_test0     <= mom_test0;
        pre_ref_ref0  <= 16'(mom_ref0) * 16'(mom_ref0);
        pre_ref_test0 <= 16'(mom_ref0) * 16'(mom_test0);
        pre_ref1      <= mom_ref1;
        pre_test1     <= mom_test1;
        pre_ref_ref1  <= 16'(mom_ref1) * 16'(mom_ref1);
        pre_ref_test1 <= 16'(mom_ref1) * 16'(mom_test1);
      end
    end
  end

  // Pre-add stage 2: merge a same-label pair
  addend_t pixel0;
  addend_t pixel1;
  logic    same_label;

  assign pixel0 = '{sum_ref_test: 17'(pre_ref_test0), sum_ref_ref: 17'(pre_ref_ref0),
                    sum_test: 9'(pre_test0), sum_ref: 9'(pre_ref0), count: 2'd1};
  assign pixel1 = '{sum_ref_test: 17'(pre_ref_test1), sum_ref_ref: 17'(pre_ref_ref1),
                    sum_test: 9'(pre_test1), sum_ref: 9'(pre_ref1), count: 2'd1};
  assign same_label = pre_use0 && (pre_label0 == pre_label1);

  logic       add_valid;
  logic       add_slot;
  logic [2:0] add_line;
  logic [6:0] add_col;
  logic [2:0] add_label_a;
  addend_t    add_value_a;
  logic       add_use_b;
  logic [2:0] add_label_b;
  addend_t    add_value_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid   <= 1'b0;
      add_slot    <= 1'b0;
      add_line    <= '0;
      add_col     <= '0;
      add_label_a <= '0;
      add_value_a <= '0;
      add_use_b   <= 1'b0;
      add_label_b <= '0;
      add_value_b <= '0;
    end else begin
      add_valid <= pre_valid & ~clear;
      if (pre_valid) begin
        add_slot    <= pre_slot;
        add_line    <= pre_line;
        add_col     <= pre_col;
        add_use_b   <= pre_use0 && !same_label;
        add_label_b <= pre_label1;
        add_value_b <= pixel1;
        if (!pre_use0) begin
          add_label_a <= pre_label1;
          add_value_a <= pixel1;
        end else if (same_label) begin
          add_label_a <= pre_label0;
          add_value_a <= '{sum_ref_test: pixel0.sum_ref_test + pixel1.sum_ref_test,
                           sum_ref_ref:  pixel0.sum_ref_ref + pixel1.sum_ref_ref,
                           sum_test:     pixel0.sum_test + pixel1.sum_test,
                           sum_ref:      pixel0.sum_ref + pixel1.sum_ref,
                           count:        2'd2};
        end else begin
          add_label_a <= pre_label0;
          add_value_a <= pixel0;
        end
      end
    end
  end

  // Accumulators, one adder per region and field
  group_sum_t accumulator [REGIONS];
  group_sum_t accumulated [REGIONS];
  group_sum_t snapshot [REGIONS];
  logic       group_first;
  logic       group_last;

  assign group_first = (add_col[4:0] == 5'd0);
  assign group_last  = (add_col[4:0] == 5'd31);

  always_comb begin
    for (int k = 0; k < REGIONS; k++) begin
      addend_t    term;
      group_sum_t base;
      if (add_label_a == 3'(k)) begin
        term = add_value_a;
      end else if (add_use_b && add_label_b == 3'(k)) begin
        term = add_value_b;
      end else begin
        term = '0;
      end
      base = group_first ? '0 : accumulator[k];
      accumulated[k].count        = base.count + 7'(term.count);
      accumulated[k].sum_ref      = base.sum_ref + 14'(term.sum_ref);
      accumulated[k].sum_test     = base.sum_test + 14'(term.sum_test);
      accumulated[k].sum_ref_ref  = base.sum_ref_ref + 22'(term.sum_ref_ref);
      accumulated[k].sum_ref_test = base.sum_ref_test + 22'(term.sum_ref_test);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < REGIONS; k++) begin
        accumulator[k] <= '0;
      end
    end else if (add_valid) begin
      for (int k = 0; k < REGIONS; k++) begin
        accumulator[k] <= accumulated[k];
      end
    end
  end

  // Group flush state
  logic       flush_pending;
  logic       flush_slot;
  logic       flush_first_line;
  logic [1:0] flush_group;
  logic [3:0] flush_read_index;
  logic [3:0] flush_write_index;
  logic       snapshot_load;

  assign snapshot_load = add_valid && group_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < REGIONS; k++) begin
        snapshot[k] <= '0;
      end
    end else if (snapshot_load) begin
      for (int k = 0; k < REGIONS; k++) begin
        snapshot[k] <= accumulated[k];
      end
    end
  end

  // Late column 0
  logic        late_pending;
  logic        late_read_issued;
  logic        late_entry_slot;
  logic [2:0]  late_entry_label;
  addend_t     late_addend;
  logic [2:0]  column0_label [2][8];

  // Label word assembly, 16 column pairs per 96-bit word
  logic [89:0] label_word;
  logic        label_write_pending;
  logic [95:0] label_write_data;
  logic [7:0]  label_write_addr;
  logic        label_word_done;

  assign label_word_done = pre_valid && (pre_col[3:0] == 4'hf);

  // Corrector label fetch
  logic        fetch_active;
  logic        fetch_slot;
  logic [5:0]  fetch_word;
  logic        fetch_queued;
  logic        fetch_queued_slot;
  logic [1:0]  fetch_outstanding;
  logic [1:0]  label_count;
  logic [95:0] label_buffer [2];
  logic        fetch_request;
  logic        label_pop;
  logic        label_push;

  // Bank command and read return
  access_tag_t tag_issue;
  access_tag_t tag_command;
  access_tag_t tag_memory;
  access_tag_t tag_return;
  logic        command_req;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [95:0] command_wdata;
  logic [95:0] bank_rdata;
  logic [95:0] read_data;

  // Arbiter requests
  logic        forced_write;
  logic        late_read_request;
  logic        flush_write_request;
  logic        flush_read_request;
  logic [7:0]  late_addr;
  logic [7:0]  flush_addr;
  logic [7:0]  fit_addr;
  logic [7:0]  fetch_addr;

  logic        grant_label_write;
  logic        grant_label_read;
  logic        grant_late;
  logic        grant_flush_write;
  logic        grant_flush_read;
  logic        grant_fit;

  function automatic logic pending_write(input logic [7:0] addr, input logic valid,
                                         input logic modify, input logic [7:0] tag_addr);
    return valid && modify && (tag_addr == addr);
  endfunction

  function automatic entry_t entry_add(input logic [93:0] entry, input group_sum_t term);
    entry_t result;
    result.pad          = 2'b00;
    result.count        = entry[9:0] + 10'(term.count);
    result.sum_ref      = entry[26:10] + 17'(term.sum_ref);
    result.sum_test     = entry[43:27] + 17'(term.sum_test);
    result.sum_ref_ref  = entry[68:44] + 25'(term.sum_ref_ref);
    result.sum_ref_test = entry[93:69] + 25'(term.sum_ref_test);
    return result;
  endfunction

  function automatic group_sum_t widen_addend(input addend_t term);
    group_sum_t result;
    result.count        = 7'(term.count);
    result.sum_ref      = 14'(term.sum_ref);
    result.sum_test     = 14'(term.sum_test);
    result.sum_ref_ref  = 22'(term.sum_ref_ref);
    result.sum_ref_test = 22'(term.sum_ref_test);
    return result;
  endfunction

  assign forced_write = tag_return.valid && tag_return.modify;

  assign late_addr  = {2'b00, late_entry_slot, 2'b00, late_entry_label};
  assign flush_addr = {2'b00, flush_slot, flush_group,
                       flush_first_line ? flush_write_index[2:0] : flush_read_index[2:0]};
  assign fit_addr   = {2'b00, fit_read_addr};
  assign fetch_addr = 8'd64 + {1'b0, fetch_slot, fetch_word};

  assign late_read_request   = late_pending && !late_read_issued &&
                               !pending_write(late_addr, tag_command.valid, tag_command.modify, tag_command.addr) &&
                               !pending_write(late_addr, tag_memory.valid, tag_memory.modify, tag_memory.addr) &&
                               !pending_write(late_addr, tag_return.valid, tag_return.modify, tag_return.addr);
  assign flush_write_request = flush_pending && flush_first_line && flush_write_index != 4'd8 &&
                               !pending_write(flush_addr, tag_command.valid, tag_command.modify, tag_command.addr) &&
                               !pending_write(flush_addr, tag_memory.valid, tag_memory.modify, tag_memory.addr) &&
                               !pending_write(flush_addr, tag_return.valid, tag_return.modify, tag_return.addr);
  assign flush_read_request  = flush_pending && !flush_first_line && flush_read_index != 4'd8 &&
                               !pending_write(flush_addr, tag_command.valid, tag_command.modify, tag_command.addr) &&
                               !pending_write(flush_addr, tag_memory.valid, tag_memory.modify, tag_memory.addr) &&
                               !pending_write(flush_addr, tag_return.valid, tag_return.modify, tag_return.addr);

  // Fixed priority behind the reserved write slots
  always_comb begin
    grant_label_write = 1'b0;
    grant_label_read  = 1'b0;
    grant_late        = 1'b0;
    grant_flush_write = 1'b0;
    grant_flush_read  = 1'b0;
    grant_fit         = 1'b0;
    if (!forced_write && !clear) begin
      if (label_write_pending) begin
        grant_label_write = 1'b1;
      end else if (fetch_request) begin
        grant_label_read = 1'b1;
      end else if (late_read_request) begin
        grant_late = 1'b1;
      end else if (flush_write_request) begin
        grant_flush_write = 1'b1;
      end else if (flush_read_request) begin
        grant_flush_read = 1'b1;
      end else if (fit_read_req) begin
        grant_fit = 1'b1;
      end
    end
  end

  assign fit_read_grant = grant_fit;

  always_comb begin
    tag_issue = '0;
    if (grant_label_read) begin
      tag_issue = '{valid: 1'b1, modify: 1'b0, kind: ACCESS_LABEL, region: 3'd0, addr: fetch_addr};
    end else if (grant_late) begin
      tag_issue = '{valid: 1'b1, modify: 1'b1, kind: ACCESS_LATE, region: 3'd0, addr: late_addr};
    end else if (grant_flush_read) begin
      tag_issue = '{valid: 1'b1, modify: 1'b1, kind: ACCESS_FLUSH, region: flush_read_index[2:0],
                    addr: flush_addr};
    end else if (grant_fit) begin
      tag_issue = '{valid: 1'b1, modify: 1'b0, kind: ACCESS_FIT, region: 3'd0, addr: fit_addr};
    end
  end

  // Command register beside the banks
  entry_t modify_sum;

  assign modify_sum = entry_add(read_data[93:0],
                                (tag_return.kind == ACCESS_LATE) ? widen_addend(late_addend)
                                                                 : snapshot[tag_return.region]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_req   <= 1'b0;
      command_write <= 1'b0;
      command_addr  <= '0;
      command_wdata <= '0;
    end else begin
      command_req   <= !clear && (forced_write || grant_label_write || grant_label_read ||
                                  grant_late || grant_flush_write || grant_flush_read || grant_fit);
      command_write <= forced_write || grant_label_write || grant_flush_write;
      if (forced_write) begin
        command_addr  <= tag_return.addr;
        command_wdata <= modify_sum;
      end else if (grant_label_write) begin
        command_addr  <= label_write_addr;
        command_wdata <= label_write_data;
      end else if (grant_flush_write) begin
        command_addr  <= flush_addr;
        command_wdata <= entry_add('0, snapshot[flush_write_index[2:0]]);
      end else begin
        command_addr  <= tag_issue.addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_command <= '0;
      tag_memory  <= '0;
      tag_return  <= '0;
    end else if (clear) begin
      tag_command <= '0;
      tag_memory  <= '0;
      tag_return  <= '0;
    end else begin
      tag_command <= tag_issue;
      tag_memory  <= tag_command;
      tag_return  <= tag_memory;
    end
  end

  glm_moment_bank u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (command_req),
    .write      (command_write),
    .addr       (command_addr),
    .wdata      (command_wdata),
    .rdata      (bank_rdata),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // Read data capture, no logic ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= bank_rdata;
    end
  end

  assign fit_read_valid = tag_return.valid && (tag_return.kind == ACCESS_FIT);
  assign fit_read_data  = read_data[93:0];

  // Flush sequencing
  logic flush_write_done;

  assign flush_write_done = (flush_first_line && grant_flush_write) ||
                            (forced_write && tag_return.kind == ACCESS_FLUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending     <= 1'b0;
      flush_slot        <= 1'b0;
      flush_first_line  <= 1'b0;
      flush_group       <= '0;
      flush_read_index  <= '0;
      flush_write_index <= '0;
    end else if (clear) begin
      flush_pending <= 1'b0;
    end else if (snapshot_load) begin
      flush_pending     <= 1'b1;
      flush_slot        <= add_slot;
      flush_first_line  <= (add_line == 3'd0);
      flush_group       <= add_col[6:5];
      flush_read_index  <= '0;
      flush_write_index <= '0;
    end else begin
      if (grant_flush_read) begin
        flush_read_index <= flush_read_index + 4'd1;
      end
      if (flush_write_done) begin
        flush_write_index <= flush_write_index + 4'd1;
        if (flush_write_index == 4'd7) begin
          flush_pending <= 1'b0;
        end
      end
    end
  end

  // Late column 0 read-modify-write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_pending     <= 1'b0;
      late_read_issued <= 1'b0;
      late_entry_slot  <= 1'b0;
      late_entry_label <= '0;
      late_addend      <= '0;
    end else if (clear) begin
      late_pending <= 1'b0;
    end else if (late_valid) begin
      late_pending     <= 1'b1;
      late_read_issued <= 1'b0;
      late_entry_slot  <= late_slot;
      late_entry_label <= late_label;
      late_addend      <= '{sum_ref_test: 17'(16'(late_ref) * 16'(late_test)),
                            sum_ref_ref:  17'(16'(late_ref) * 16'(late_ref)),
                            sum_test:     9'(late_test),
                            sum_ref:      9'(late_ref),
                            count:        2'd1};
    end else begin
      if (grant_late) begin
        late_read_issued <= 1'b1;
      end
      if (forced_write && tag_return.kind == ACCESS_LATE) begin
        late_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < 8; l++) begin
          column0_label[s][l] <= '0;
        end
      end
    end else if (late_valid) begin
      column0_label[late_slot][late_line] <= late_label;
    end
  end

  // Label words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_word          <= '0;
      label_write_pending <= 1'b0;
      label_write_data    <= '0;
      label_write_addr    <= '0;
    end else if (clear) begin
      label_write_pending <= 1'b0;
    end else begin
      // Constant slices, so that every reader of the RTL decodes the column alike
      for (int pair = 0; pair < 15; pair++) begin
        if (pre_valid && !label_word_done && pre_col[3:0] == 4'(pair)) begin
          label_word[6*pair +: 6] <= {pre_label1, pre_label0};
        end
      end
      if (label_word_done) begin
        label_write_pending <= 1'b1;
        label_write_data    <= {pre_label1, pre_label0, label_word};
        label_write_addr    <= 8'd64 + {1'b0, pre_slot, pre_line, pre_col[6:4]};
      end else if (grant_label_write) begin
        label_write_pending <= 1'b0;
      end
    end
  end

  // Label fetch ahead of the corrector
  assign fetch_request = fetch_active && ({1'b0, fetch_outstanding} + {1'b0, label_count} < 3'd2);
  assign label_pop     = corr_valid && (corr_col[3:0] == 4'hf);
  assign label_push    = tag_return.valid && (tag_return.kind == ACCESS_LABEL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active      <= 1'b0;
      fetch_slot        <= 1'b0;
      fetch_word        <= '0;
      fetch_queued      <= 1'b0;
      fetch_queued_slot <= 1'b0;
    end else if (clear) begin
      fetch_active <= 1'b0;
      fetch_queued <= 1'b0;
    end else begin
      if (grant_label_read) begin
        fetch_word <= fetch_word + 6'd1;
      end
      if (grant_label_read && fetch_word == 6'd63) begin
        fetch_active <= fetch_queued || corr_start;
        fetch_slot   <= fetch_queued ? fetch_queued_slot : corr_slot;
        fetch_queued <= fetch_queued && corr_start;
        if (fetch_queued && corr_start) begin
          fetch_queued_slot <= corr_slot;
        end
      end else if (corr_start) begin
        if (fetch_active) begin
          fetch_queued      <= 1'b1;
          fetch_queued_slot <= corr_slot;
        end else begin
          fetch_active <= 1'b1;
          fetch_slot   <= corr_slot;
          fetch_word   <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_outstanding <= '0;
      label_count       <= '0;
      label_buffer[0]   <= '0;
      label_buffer[1]   <= '0;
    end else if (clear) begin
      fetch_outstanding <= '0;
      label_count       <= '0;
    end else begin
      fetch_outstanding <= fetch_outstanding + 2'(grant_label_read) - 2'(label_push);
      label_count       <= label_count + 2'(label_push) - 2'(label_pop);
      if (label_pop) begin
        label_buffer[0] <= (label_push && label_count == 2'd1) ? read_data : label_buffer[1];
      end else if (label_push && label_count == 2'd0) begin
        label_buffer[0] <= read_data;
      end
      if (label_push && ((label_count == 2'd1 && !label_pop) || (label_count == 2'd2 && label_pop))) begin
        label_buffer[1] <= read_data;
      end
    end
  end

  // Labels of the current corrector beat
  logic beat_slot;
  logic beat_slot_next;
  logic beat_first;

  assign beat_first = corr_valid && (corr_line == 3'd0) && (corr_col == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_slot      <= 1'b0;
      beat_slot_next <= 1'b0;
    end else begin
      if (corr_start) begin
        beat_slot_next <= corr_slot;
      end
      if (beat_first) begin
        beat_slot <= beat_slot_next;
      end
    end
  end

  always_comb begin
    logic [5:0] pair_labels;
    pair_labels = label_buffer[0][6*corr_col[3:0] +: 6];
    beat_label1 = pair_labels[5:3];
    if (corr_col == 7'd0) begin
      beat_label0 = column0_label[beat_first ? beat_slot_next : beat_slot][corr_line];
    end else begin
      beat_label0 = pair_labels[2:0];
    end
  end

  // Slots with sums still on their way into the banks
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = (pre_valid && pre_slot == 1'(s)) ||
                     (add_valid && add_slot == 1'(s)) ||
                     (flush_pending && flush_slot == 1'(s)) ||
                     (late_pending && late_entry_slot == 1'(s));
    end
  end

  // Nothing may be lost or reordered
  logic [6:0] last_col;
  logic       last_col_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_col       <= '0;
      last_col_valid <= 1'b0;
    end else if (clear) begin
      last_col_valid <= 1'b0;
    end else if (mom_valid) begin
      last_col       <= mom_col;
      last_col_valid <= 1'b1;
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on)
                  !mom_valid || mom_col == 7'd0 || (last_col_valid && mom_col == last_col + 7'd1))
    else $error("glm_moment: column pairs out of order");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !snapshot_load || !flush_pending || (flush_write_done && flush_write_index == 4'd7))
    else $error("glm_moment: group snapshot overwritten before its flush finished");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !label_word_done || !label_write_pending || grant_label_write)
    else $error("glm_moment: label word overwritten before it was written");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !grant_late || !flush_pending || flush_slot != late_entry_slot || flush_group != 2'd0)
    else $error("glm_moment: late column 0 ahead of its group flush");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !late_valid || !late_pending)
    else $error("glm_moment: late column 0 arrived while the previous one is pending");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !corr_valid || label_count != 2'd0)
    else $error("glm_moment: corrector beat without its label word");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !label_push || label_count != 2'd2 || label_pop)
    else $error("glm_moment: label buffer overflow");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(corr_start && fetch_queued))
    else $error("glm_moment: third strip queued for the label fetch");

endmodule

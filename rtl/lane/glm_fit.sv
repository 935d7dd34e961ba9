// Fit engine: gain and offset per group and region of a labelled strip, pooled over the
// group and its neighbours along the swath. We read the edge groups 0 and 3 first, send them
// to the stripe neighbours, then read groups 1 and 2 region by region and fit the interior
// groups while the neighbour sums arrive, and fit groups 0 and 3 last. Results go into a
// table of 32 gain and offset pairs per strip slot, which the corrector looks up.
module glm_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        edge_west,
  input  logic        edge_east,

  // strip events
  input  logic        strip_labelled,
  input  logic        strip_slot,
  input  logic [15:0] strip_flat_th,
  input  logic        corr_start,
  input  logic        corr_slot,

  // entry reads through the moment unit
  output logic        fit_read_req,
  output logic [5:0]  fit_read_addr,
  input  logic        fit_read_grant,
  input  logic        fit_read_valid,
  input  logic [93:0] fit_read_data,
  input  logic [1:0]  slot_busy,

  // stripe neighbours
  output logic        nbr_w_out_valid,
  output logic [23:0] nbr_w_out_data,
  output logic        nbr_e_out_valid,
  output logic [23:0] nbr_e_out_data,
  input  logic        nbr_w_in_valid,
  input  logic [23:0] nbr_w_in_data,
  input  logic        nbr_e_in_valid,
  input  logic [23:0] nbr_e_in_data,

  // fit table lookup
  input  logic        lookup_slot,
  input  logic [1:0]  lookup_group,
  input  logic [2:0]  lookup_label0,
  input  logic [2:0]  lookup_label1,
  output logic [15:0] lookup_gain0,
  output logic [15:0] lookup_offset0,
  output logic [15:0] lookup_gain1,
  output logic [15:0] lookup_offset1
);

  localparam int REGIONS    = 8;
  localparam int POOL_DEPTH = 4;

  // Sums of one to three groups
  typedef struct packed {
    logic [26:0] sum_ref_test;
    logic [26:0] sum_ref_ref;
    logic [18:0] sum_test;
    logic [18:0] sum_ref;
    logic [10:0] count;
  } pooled_t;

  typedef struct packed {
    logic       slot;
    logic [1:0] group;
    logic [2:0] region;
  } fit_tag_t;

  function automatic pooled_t from_entry(input logic [93:0] entry);
    pooled_t result;
    result.count        = 11'(entry[9:0]);
    result.sum_ref      = 19'(entry[26:10]);
    result.sum_test     = 19'(entry[43:27]);
    result.sum_ref_ref  = 27'(entry[68:44]);
    result.sum_ref_test = 27'(entry[93:69]);
    return result;
  endfunction

  function automatic logic [95:0] to_entry(input pooled_t sums);
    return {2'b00, sums.sum_ref_test[24:0], sums.sum_ref_ref[24:0], sums.sum_test[16:0],
            sums.sum_ref[16:0], sums.count[9:0]};
  endfunction

  function automatic pooled_t pooled_add(input pooled_t first, input pooled_t second);
    pooled_t result;
    result.count        = first.count + second.count;
    result.sum_ref      = first.sum_ref + second.sum_ref;
    result.sum_test     = first.sum_test + second.sum_test;
    result.sum_ref_ref  = first.sum_ref_ref + second.sum_ref_ref;
    result.sum_ref_test = first.sum_ref_test + second.sum_ref_test;
    return result;
  endfunction

  logic clear;

  assign clear = bist_mode;

  // Job control
  logic        job_queued_slot;
  logic [15:0] job_queued_flat_th;
  logic        job_waiting;
  logic        job_active;
  logic        job_slot;
  logic [15:0] job_flat_th;
  logic [5:0]  read_index;
  logic [5:0]  return_index;
  logic [5:0]  sent_beats;
  logic        interior_in_flight;
  logic [4:0]  edge_index;
  logic [5:0]  written;
  logic [1:0]  table_ready;
  logic        solve_valid;
  logic [15:0] solve_gain;
  logic [15:0] solve_offset;
  logic        job_start;
  logic        job_done;

  assign job_start = job_waiting && !job_active && !slot_busy[job_queued_slot];
  assign job_done  = job_active && (written == 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_queued_slot    <= 1'b0;
      job_queued_flat_th <= '0;
      job_waiting        <= 1'b0;
    end else if (clear) begin
      job_waiting <= 1'b0;
    end else if (strip_labelled) begin
      job_waiting        <= 1'b1;
      job_queued_slot    <= strip_slot;
      job_queued_flat_th <= strip_flat_th;
    end else if (job_start) begin
      job_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active  <= 1'b0;
      job_slot    <= 1'b0;
      job_flat_th <= '0;
      table_ready <= '0;
    end else if (clear) begin
      job_active  <= 1'b0;
      table_ready <= '0;
    end else if (job_start) begin
      job_active              <= 1'b1;
      job_slot                <= job_queued_slot;
      job_flat_th             <= job_queued_flat_th;
      table_ready[job_queued_slot] <= 1'b0;
    end else if (job_done) begin
      job_active            <= 1'b0;
      table_ready[job_slot] <= 1'b1;
    end
  end

  // Entry reads: groups 0 and 3 first, then groups 1 and 2 region by region
  logic [2:0]  read_region;
  logic [1:0]  read_group;
  logic        read_allowed;
  logic [2:0]  pool_count;

  always_comb begin
    if (!read_index[4]) begin
      read_region = read_index[3:1];
      read_group  = read_index[0] ? 2'd3 : 2'd0;
    end else begin
      read_region = read_index[3:1];
      read_group  = read_index[0] ? 2'd2 : 2'd1;
    end
  end

  // An interior region starts only after its edge sums have left and the queue has room
  always_comb begin
    if (read_index[5]) begin
      read_allowed = 1'b0;
    end else if (!read_index[4]) begin
      read_allowed = 1'b1;
    end else if (read_index[0]) begin
      read_allowed = 1'b1;
    end else begin
      read_allowed = !interior_in_flight && (pool_count <= 3'(POOL_DEPTH - 2)) &&
                     (sent_beats >= {1'b0, read_region, 2'b00} + 6'd4);
    end
  end

  assign fit_read_req  = job_active && read_allowed;
  assign fit_read_addr = {job_slot, read_group, read_region};

  // Edge and pooled sums
  pooled_t     west_side [REGIONS];
  pooled_t     east_side [REGIONS];
  logic [93:0] interior_first;
  logic [2:0]  return_region;
  logic        pair_second_pending;
  logic [2:0]  pair_region;
  pooled_t     return_sums;

  assign return_region = return_index[3:1];
  assign return_sums   = from_entry(fit_read_data);

  // Neighbour buffers
  logic [95:0]        west_input [REGIONS];
  logic [95:0]        east_input [REGIONS];
  logic [REGIONS-1:0] west_have;
  logic [REGIONS-1:0] east_have;
  logic [4:0]         west_beat;
  logic [4:0]         east_beat;

  // Pooled queue towards the solver
  pooled_t  pool_sums [POOL_DEPTH];
  fit_tag_t pool_tag [POOL_DEPTH];
  logic     pool_push;
  pooled_t  push_sums;
  fit_tag_t push_tag;
  logic     pool_pop;
  logic     edge_ready;
  logic     edge_west_half;
  logic [2:0] edge_region;

  assign edge_west_half = !edge_index[3];
  assign edge_region    = edge_index[2:0];
  assign edge_ready     = job_active && (return_index == 6'd32) && !pair_second_pending &&
                          !interior_in_flight && (edge_index != 5'd16) && (pool_count < 3'(POOL_DEPTH)) &&
                          (edge_west_half ? (edge_west || west_have[edge_region])
                                          : (edge_east || east_have[edge_region]));

  // Pool adder: one new fit per cycle at most
  always_comb begin
    pool_push = 1'b0;
    push_sums = '0;
    push_tag  = '0;
    if (fit_read_valid && return_index[4] && return_index[0]) begin
      pool_push = 1'b1;
      push_sums = pooled_add(west_side[return_region], return_sums);
      push_tag  = '{slot: job_slot, group: 2'd1, region: return_region};
    end else if (pair_second_pending) begin
      pool_push = 1'b1;
      push_sums = pooled_add(east_side[pair_region], from_entry(interior_first));
      push_tag  = '{slot: job_slot, group: 2'd2, region: pair_region};
    end else if (edge_ready) begin
      pool_push = 1'b1;
      if (edge_west_half) begin
        push_sums = pooled_add(west_side[edge_region],
                               edge_west ? '0 : from_entry(west_input[edge_region][93:0]));
        push_tag  = '{slot: job_slot, group: 2'd0, region: edge_region};
      end else begin
        push_sums = pooled_add(east_side[edge_region],
                               edge_east ? '0 : from_entry(east_input[edge_region][93:0]));
        push_tag  = '{slot: job_slot, group: 2'd3, region: edge_region};
      end
    end
  end

  // Read returns and the update adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < REGIONS; k++) begin
        west_side[k] <= '0;
        east_side[k] <= '0;
      end
      interior_first      <= '0;
      pair_second_pending <= 1'b0;
      pair_region         <= '0;
    end else if (clear) begin
      pair_second_pending <= 1'b0;
    end else begin
      pair_second_pending <= 1'b0;
      if (fit_read_valid) begin
        if (!return_index[4]) begin
          if (return_index[0]) begin
            east_side[return_region] <= return_sums;
          end else begin
            west_side[return_region] <= return_sums;
          end
        end else if (!return_index[0]) begin
          west_side[return_region] <= pooled_add(west_side[return_region], return_sums);
          interior_first           <= fit_read_data;
        end else begin
          east_side[return_region] <= pooled_add(east_side[return_region], return_sums);
          pair_second_pending      <= 1'b1;
          pair_region              <= return_region;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index         <= '0;
      return_index       <= '0;
      interior_in_flight <= 1'b0;
      edge_index         <= '0;
      written            <= '0;
    end else if (clear || job_start) begin
      read_index         <= '0;
      return_index       <= '0;
      interior_in_flight <= 1'b0;
      edge_index         <= '0;
      written            <= '0;
    end else begin
      if (fit_read_grant) begin
        read_index <= read_index + 6'd1;
      end
      if (fit_read_valid) begin
        return_index <= return_index + 6'd1;
      end
      if (fit_read_grant && read_index[4] && !read_index[0]) begin
        interior_in_flight <= 1'b1;
      end else if (pair_second_pending) begin
        interior_in_flight <= 1'b0;
      end
      if (edge_ready && !pair_second_pending && !(fit_read_valid && return_index[4] && return_index[0])) begin
        edge_index <= edge_index + 5'd1;
      end
      if (solve_valid) begin
        written <= written + 6'd1;
      end
    end
  end

  // Edge sums to the neighbours, 32 beats back to back
  logic        sending;
  logic [95:0] west_word;
  logic [95:0] east_word;

  assign sending   = job_active && (return_index >= 6'd16) && (sent_beats != 6'd32);
  assign west_word = to_entry(west_side[sent_beats[4:2]]);
  assign east_word = to_entry(east_side[sent_beats[4:2]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_beats      <= '0;
      nbr_w_out_valid <= 1'b0;
      nbr_w_out_data  <= '0;
      nbr_e_out_valid <= 1'b0;
      nbr_e_out_data  <= '0;
    end else if (clear || job_start) begin
      sent_beats      <= '0;
      nbr_w_out_valid <= 1'b0;
      nbr_e_out_valid <= 1'b0;
    end else begin
      nbr_w_out_valid <= sending && !edge_west;
      nbr_e_out_valid <= sending && !edge_east;
      if (sending) begin
        sent_beats     <= sent_beats + 6'd1;
        nbr_w_out_data <= west_word[24*sent_beats[1:0] +: 24];
        nbr_e_out_data <= east_word[24*sent_beats[1:0] +: 24];
      end
    end
  end

  // Neighbour sums in, four beats per region
  logic edge_consume_west;
  logic edge_consume_east;

  assign edge_consume_west = edge_ready && edge_west_half && !pair_second_pending &&
                             !(fit_read_valid && return_index[4] && return_index[0]);
  assign edge_consume_east = edge_ready && !edge_west_half && !pair_second_pending &&
                             !(fit_read_valid && return_index[4] && return_index[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < REGIONS; k++) begin
        west_input[k] <= '0;
        east_input[k] <= '0;
      end
      west_have <= '0;
      east_have <= '0;
      west_beat <= '0;
      east_beat <= '0;
    end else if (clear) begin
      west_have <= '0;
      east_have <= '0;
      west_beat <= '0;
      east_beat <= '0;
    end else begin
      if (nbr_w_in_valid && !edge_west) begin
        west_input[west_beat[4:2]][24*west_beat[1:0] +: 24] <= nbr_w_in_data;
        west_beat <= west_beat + 5'd1;
      end
      if (nbr_e_in_valid && !edge_east) begin
        east_input[east_beat[4:2]][24*east_beat[1:0] +: 24] <= nbr_e_in_data;
        east_beat <= east_beat + 5'd1;
      end
      for (int k = 0; k < REGIONS; k++) begin
        if (nbr_w_in_valid && !edge_west && west_beat == {3'(k), 2'd3}) begin
          west_have[k] <= 1'b1;
        end else if (edge_consume_west && edge_region == 3'(k)) begin
          west_have[k] <= 1'b0;
        end
        if (nbr_e_in_valid && !edge_east && east_beat == {3'(k), 2'd3}) begin
          east_have[k] <= 1'b1;
        end else if (edge_consume_east && edge_region == 3'(k)) begin
          east_have[k] <= 1'b0;
        end
      end
    end
  end

  // Pooled queue
  logic [1:0] pool_head;
  logic [1:0] pool_tail;
  logic [1:0] since_issue;

  assign pool_pop = (pool_count != 3'd0) && (since_issue == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        pool_sums[i] <= '0;
        pool_tag[i]  <= '0;
      end
      pool_head   <= '0;
      pool_tail   <= '0;
      pool_count  <= '0;
      since_issue <= 2'd2;
    end else if (clear) begin
      pool_head   <= '0;
      pool_tail   <= '0;
      pool_count  <= '0;
      since_issue <= 2'd2;
    end else begin
      if (pool_push) begin
        pool_sums[pool_tail] <= push_sums;
        pool_tag[pool_tail]  <= push_tag;
        pool_tail            <= pool_tail + 2'd1;
      end
      if (pool_pop) begin
        pool_head <= pool_head + 2'd1;
      end
      pool_count <= pool_count + 3'(pool_push) - 3'(pool_pop);
      if (pool_pop) begin
        since_issue <= 2'd0;
      end else if (since_issue != 2'd2) begin
        since_issue <= since_issue + 2'd1;
      end
    end
  end

  // Solver
  fit_tag_t    solve_tag;
  pooled_t     head_sums;

  assign head_sums = pool_sums[pool_head];

  glm_fit_solve u_solve (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .in_valid        (pool_pop),
    .in_count        (head_sums.count),
    .in_sum_ref      (head_sums.sum_ref),
    .in_sum_test     (head_sums.sum_test),
    .in_sum_ref_ref  (head_sums.sum_ref_ref),
    .in_sum_ref_test (head_sums.sum_ref_test),
    .in_flat_th      (job_flat_th),
    .in_tag          (pool_tag[pool_head]),
    .out_valid       (solve_valid),
    .out_gain        (solve_gain),
    .out_offset      (solve_offset),
    .out_tag         (solve_tag)
  );

  // Fit table, one half per strip slot
  logic [31:0] fit_table [2][4][REGIONS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int g = 0; g < 4; g++) begin
          for (int k = 0; k < REGIONS; k++) begin
            fit_table[s][g][k] <= '0;
          end
        end
      end
    end else if (solve_valid) begin
      fit_table[solve_tag.slot][solve_tag.group][solve_tag.region] <= {solve_offset, solve_gain};
    end
  end

  assign {lookup_offset0, lookup_gain0} = fit_table[lookup_slot][lookup_group][lookup_label0];
  assign {lookup_offset1, lookup_gain1} = fit_table[lookup_slot][lookup_group][lookup_label1];

  // Every fit must be in the table when beat 0 of its strip reaches the corrector
  logic [5:0] corr_lead;
  logic       corr_lead_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_lead      <= '0;
      corr_lead_slot <= 1'b0;
    end else if (clear) begin
      corr_lead <= '0;
    end else if (corr_start) begin
      corr_lead      <= 6'd32;
      corr_lead_slot <= corr_slot;
    end else if (corr_lead != '0) begin
      corr_lead <= corr_lead - 6'd1;
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on)
                  corr_lead != 6'd1 || table_ready[corr_lead_slot])
    else $error("glm_fit: fits of the strip not written when its beat 0 reaches the corrector");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !strip_labelled || !job_waiting)
    else $error("glm_fit: strip labelled while another strip waits for its fits");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !pool_push || pool_count != 3'(POOL_DEPTH) || pool_pop)
    else $error("glm_fit: pooled queue overflow");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(nbr_w_in_valid && !edge_west && west_have[west_beat[4:2]]))
    else $error("glm_fit: west neighbour sums overwritten before use");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(nbr_e_in_valid && !edge_east && east_have[east_beat[4:2]]))
    else $error("glm_fit: east neighbour sums overwritten before use");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(pair_second_pending && fit_read_valid && return_index[4] && return_index[0]))
    else $error("glm_fit: two pooled sums in one cycle");

endmodule

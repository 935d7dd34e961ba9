// Fit engine: gain and offset per group and region of a labelled strip, pooled over the group and
// its neighbours along the swath. Regions go in order: group 1 reads g0, g1 and g2 into one
// accumulator and group 2 reads g3, g2 and g1, each leaving its partial pool (g0 + g1 or g2 + g3)
// in a short queue, and their first reads send g0 west and g3 east. Groups 0 and 3 then add that
// partial pool to the neighbour's edge sums, which wait in arrival order, and every sum reaches the
// solver through an operand register that is loaded at the end of a four-cycle frame.
module glm_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  localparam int FITS = 32;

  // Sums of one to three groups
  typedef struct packed {
    logic [26:0] sum_ref_test;
    logic [26:0] sum_ref_ref;
    logic [18:0] sum_test;
    logic [18:0] sum_ref;
    logic [10:0] count;
  } pooled_t;

  // A partial pool of two groups, at its own widths
  typedef struct packed {
    logic [25:0] sum_ref_test;
    logic [25:0] sum_ref_ref;
    logic [17:0] sum_test;
    logic [17:0] sum_ref;
    logic [10:0] count;
  } partial_t;

  // What a granted read does when its data lands, three cycles later
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       push_west;
    logic       push_east;
    logic       send_west;
    logic       send_east;
    logic [4:0] tag;
  } landing_t;

  function automatic pooled_t widen(input logic [93:0] entry);
    pooled_t result;
    result.count        = 11'(entry[9:0]);
    result.sum_ref      = 19'(entry[26:10]);
    result.sum_test     = 19'(entry[43:27]);
    result.sum_ref_ref  = 27'(entry[68:44]);
    result.sum_ref_test = 27'(entry[93:69]);
    return result;
  endfunction

  function automatic pooled_t widen_partial(input partial_t partial);
    pooled_t result;
    result.count        = partial.count;
    result.sum_ref      = 19'(partial.sum_ref);
    result.sum_test     = 19'(partial.sum_test);
    result.sum_ref_ref  = 27'(partial.sum_ref_ref);
    result.sum_ref_test = 27'(partial.sum_ref_test);
    return result;
  endfunction

  // The sums of two groups fit the partial widths, so the top bits are always zero here
  function automatic partial_t narrow_partial(input pooled_t sums);
    partial_t result;
    result.count        = sums.count;
    result.sum_ref      = sums.sum_ref[17:0];
    result.sum_test     = sums.sum_test[17:0];
    result.sum_ref_ref  = sums.sum_ref_ref[25:0];
    result.sum_ref_test = sums.sum_ref_test[25:0];
    return result;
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

  // Beats 1 to 3 of an entry from its bits 93 to 24
  function automatic logic [23:0] send_beat(input logic [69:0] rest, input logic [1:0] beat);
    case (beat)
      2'd1:    return rest[23:0];
      2'd2:    return rest[47:24];
      default: return {2'b00, rest[69:48]};
    endcase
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
  logic [5:0]  written;
  logic        job_start;
  logic        job_done;
  logic        offset_valid;

  assign job_start = job_waiting && !job_active && !slot_busy[job_queued_slot];
  assign job_done  = job_active && (written == 6'(FITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_queued_slot <= 1'b0;
      job_waiting     <= 1'b0;
    end else if (clear) begin
      job_waiting <= 1'b0;
    end else if (strip_labelled) begin
      job_waiting     <= 1'b1;
      job_queued_slot <= strip_slot;
    end else if (job_start) begin
      job_waiting <= 1'b0;
    end
  end

  glm_fit_register #(
    .WIDTH (16)
  ) u_queued_flat_th (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (strip_labelled),
    .data    (strip_flat_th),
    .q       (job_queued_flat_th)
  );

  glm_fit_register #(
    .WIDTH (16)
  ) u_flat_th (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (job_start),
    .data    (job_queued_flat_th),
    .q       (job_flat_th)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_slot   <= 1'b0;
      written    <= '0;
    end else if (clear) begin
      job_active <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_slot   <= job_queued_slot;
      written    <= '0;
    end else begin
      if (job_done) begin
        job_active <= 1'b0;
      end
      if (offset_valid) begin
        written <= written + 6'd1;
      end
    end
  end

  // Solver frames of four cycles, alternately even and odd
  logic [2:0] phase;
  logic       frame_end;

  assign frame_end = (phase[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Neighbour sums in
  logic        west_ready;
  logic        east_ready;
  logic        west_filling;
  logic        east_filling;
  logic [93:0] west_word;
  logic [93:0] east_word;
  logic        west_pop;
  logic        east_pop;

  glm_fit_link #(
    .WORDS (3)
  ) u_west_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .beat_valid (nbr_w_in_valid && !edge_west),
    .beat_data  (nbr_w_in_data),
    .pop        (west_pop),
    .ready      (west_ready),
    .filling    (west_filling),
    .word       (west_word)
  );

  glm_fit_link #(
    .WORDS (3)
  ) u_east_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .beat_valid (nbr_e_in_valid && !edge_east),
    .beat_data  (nbr_e_in_data),
    .pop        (east_pop),
    .ready      (east_ready),
    .filling    (east_filling),
    .word       (east_word)
  );

  // Partial pools g0 + g1 and g2 + g3 of each region, kept until group 0 or 3 is fitted
  logic     west_push;
  logic     east_push;
  logic     west_partial_pop;
  logic     east_partial_pop;
  partial_t west_partial;
  partial_t east_partial;
  partial_t partial_in;
  logic [1:0] west_partials;
  logic [1:0] east_partials;

  glm_fit_queue u_west_partials (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear || job_start),
    .push    (west_push),
    .data    (partial_in),
    .pop     (west_partial_pop),
    .count   (west_partials),
    .head    (west_partial)
  );

  glm_fit_queue u_east_partials (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear || job_start),
    .push    (east_push),
    .data    (partial_in),
    .pop     (east_partial_pop),
    .count   (east_partials),
    .head    (east_partial)
  );

  // Reads land three cycles after their grant, like the moment unit's read data
  landing_t landing [3];
  landing_t granted;
  logic     landing_now;

  assign landing_now = landing[2].valid;

  // Own fits in region order, group 1 then group 2, three reads each. A fit reserves a place for
  // the partial pool that it leaves and waits while both places of its queue are taken. The next
  // fit is chosen in the cycle of the last read.
  logic       own_active;
  logic       own_east;
  logic [2:0] own_region;
  logic [1:0] own_grants;
  logic [4:0] own_next;
  logic [1:0] west_reserved;
  logic [1:0] east_reserved;
  logic       first_read;
  logic       last_read;
  logic       select;

  assign first_read = (own_grants == 2'd0);
  assign last_read  = (own_grants == 2'd2);
  assign select     = job_active && (!own_active || (fit_read_grant && last_read)) && !own_next[4] &&
                      (own_next[0] ? (east_reserved != 2'd2) : (west_reserved != 2'd2));

  // Groups 0 and 3 in region order, each once its partial pool and the neighbour's sums are there,
  // taking turns when both wait. They fill the frames that the reads leave, and become urgent when
  // the next neighbour word is already arriving or their partial pools hold up the own fits.
  logic [3:0] west_next;
  logic [3:0] east_next;
  logic       west_due;
  logic       east_due;
  logic       combine_due;
  logic       combine_urgent;
  logic       combine;
  logic       combine_east;
  logic       prefer_east;

  assign west_due       = job_active && !west_next[3] && (west_partials != 2'd0) && (edge_west || west_ready);
  assign east_due       = job_active && !east_next[3] && (east_partials != 2'd0) && (edge_east || east_ready);
  assign combine_due    = west_due || east_due;
  assign combine_urgent = (west_due && (west_filling || west_reserved == 2'd2)) ||
                          (east_due && (east_filling || east_reserved == 2'd2));
  assign combine_east   = east_due && (!west_due || prefer_east);

  // A fit's first read either starts from a quiet accumulator, or lands at or after the end of the
  // current frame while the previous sum is complete before that end, and then claims the move of
  // that sum to the operand register. It does not claim while a group 0 or 3 is urgent.
  logic acc_done;
  logic acc_quiet;
  logic in_time;
  logic claim;
  logic claimed;

  assign acc_quiet = !acc_done && !landing[0].valid && !landing[1].valid && !landing[2].valid;

  // The previous fit's last landing, up to two cycles ahead, has to come before the frame's end
  always_comb begin
    case (phase[1:0])
      2'd0:    in_time = 1'b1;
      2'd1:    in_time = !landing[0].last;
      2'd2:    in_time = !landing[0].last && !landing[1].last;
      default: in_time = !landing[0].last && !landing[1].last && !landing[2].last;
    endcase
  end

  assign fit_read_req  = own_active && (!first_read || acc_quiet || (in_time && !combine_urgent));
  assign fit_read_addr = {job_slot, own_east ? 2'd3 - own_grants : own_grants, own_region};
  assign claim         = fit_read_grant && first_read && !acc_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_active    <= 1'b0;
      own_east      <= 1'b0;
      own_region    <= '0;
      own_grants    <= '0;
      own_next      <= '0;
      west_next     <= '0;
      east_next     <= '0;
      west_reserved <= '0;
      east_reserved <= '0;
      prefer_east   <= 1'b0;
    end else if (clear || job_start) begin
      own_active    <= 1'b0;
      own_next      <= '0;
      west_next     <= '0;
      east_next     <= '0;
      west_reserved <= '0;
      east_reserved <= '0;
    end else begin
      west_reserved <= west_reserved + 2'(select && !own_next[0]) - 2'(combine && !combine_east);
      east_reserved <= east_reserved + 2'(select && own_next[0]) - 2'(combine && combine_east);
      if (combine) begin
        prefer_east <= !combine_east;
        if (combine_east) begin
          east_next <= east_next + 4'd1;
        end else begin
          west_next <= west_next + 4'd1;
        end
      end
      if (select) begin
        own_active <= 1'b1;
        own_east   <= own_next[0];
        own_region <= own_next[3:1];
        own_grants <= '0;
        own_next   <= own_next + 5'd1;
      end else if (fit_read_grant) begin
        own_grants <= own_grants + 2'd1;
        if (last_read) begin
          own_active <= 1'b0;
        end
      end
    end
  end

  assign granted = '{valid:     1'b1,
                     first:     first_read,
                     last:      last_read,
                     push_west: last_read && !own_east,
                     push_east: last_read && own_east,
                     send_west: first_read && !own_east && !edge_west,
                     send_east: first_read && own_east && !edge_east,
                     tag:       {own_east ? 2'd2 : 2'd1, own_region}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        landing[i] <= '0;
      end
    end else if (clear) begin
      for (int i = 0; i < 3; i++) begin
        landing[i] <= '0;
      end
    end else begin
      landing[0] <= fit_read_grant ? granted : '0;
      landing[1] <= landing[0];
      landing[2] <= landing[1];
    end
  end

  // Accumulator: a landing adds its entry to the sum, or starts a new one, and the last landing
  // leaves the partial pool before it in its queue
  pooled_t    accumulator;
  logic [4:0] acc_tag;

  assign west_push  = landing_now && landing[2].push_west;
  assign east_push  = landing_now && landing[2].push_east;
  assign partial_in = narrow_partial(accumulator);

  glm_fit_register #(
    .WIDTH ($bits(pooled_t))
  ) u_accumulator (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (landing_now),
    .data    (pooled_add(landing[2].first ? '0 : accumulator, widen(fit_read_data))),
    .q       (accumulator)
  );

  // Group 0 or 3: its partial pool and the neighbour's sums (none at a swath edge)
  pooled_t combined;

  assign west_partial_pop = combine && !combine_east;
  assign east_partial_pop = combine && combine_east;
  assign west_pop         = west_partial_pop && !edge_west;
  assign east_pop         = east_partial_pop && !edge_east;
  assign combined         = combine_east ? pooled_add(widen_partial(east_partial), edge_east ? '0 : widen(east_word))
                                         : pooled_add(widen_partial(west_partial), edge_west ? '0 : widen(west_word));

  // Operand register of the solver, loaded at the end of a frame and read in the next: the
  // accumulator's sum if claimed or if no group 0 or 3 is urgent, else a waiting group 0 or 3
  pooled_t    operand;
  logic [4:0] operand_tag;
  logic       operand_valid;
  logic       transfer;

  assign transfer = frame_end && acc_done && (claimed || !combine_urgent);
  assign combine  = frame_end && !transfer && combine_due;

  glm_fit_register #(
    .WIDTH ($bits(pooled_t) + 5)
  ) u_operand (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (transfer || combine),
    .data    (transfer ? {accumulator, acc_tag}
                       : {combined, combine_east ? {2'd3, east_next[2:0]} : {2'd0, west_next[2:0]}}),
    .q       ({operand, operand_tag})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done      <= 1'b0;
      acc_tag       <= '0;
      claimed       <= 1'b0;
      operand_valid <= 1'b0;
    end else if (clear) begin
      acc_done      <= 1'b0;
      claimed       <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      if (claim && !transfer) begin
        claimed <= 1'b1;
      end else if (transfer) begin
        claimed <= 1'b0;
      end
      if (landing_now && landing[2].last) begin
        acc_done <= 1'b1;
        acc_tag  <= landing[2].tag;
      end else if (transfer) begin
        acc_done <= 1'b0;
      end
      if (frame_end) begin
        operand_valid <= transfer || combine;
      end
    end
  end

  // Edge sums out: beat 0 straight from the read data, beats 1 to 3 from a register shared by
  // both directions, since group 1 and group 2 start at least four cycles apart
  logic [69:0] send_rest;
  logic [1:0]  west_beat;
  logic [1:0]  east_beat;

  glm_fit_register #(
    .WIDTH (70)
  ) u_send_rest (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (landing_now && (landing[2].send_west || landing[2].send_east)),
    .data    (fit_read_data[93:24]),
    .q       (send_rest)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_beat       <= '0;
      east_beat       <= '0;
      nbr_w_out_valid <= 1'b0;
      nbr_e_out_valid <= 1'b0;
    end else if (clear) begin
      west_beat       <= '0;
      east_beat       <= '0;
      nbr_w_out_valid <= 1'b0;
      nbr_e_out_valid <= 1'b0;
    end else begin
      nbr_w_out_valid <= (landing_now && landing[2].send_west) || (west_beat != 2'd0);
      nbr_e_out_valid <= (landing_now && landing[2].send_east) || (east_beat != 2'd0);
      if (landing_now && landing[2].send_west) begin
        west_beat <= 2'd1;
      end else if (west_beat != 2'd0) begin
        west_beat <= west_beat + 2'd1;
      end
      if (landing_now && landing[2].send_east) begin
        east_beat <= 2'd1;
      end else if (east_beat != 2'd0) begin
        east_beat <= east_beat + 2'd1;
      end
    end
  end

  // The data registers load in every cycle, since valid alone marks a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nbr_w_out_data <= '0;
      nbr_e_out_data <= '0;
    end else begin
      nbr_w_out_data <= (west_beat == 2'd0) ? fit_read_data[23:0] : send_beat(send_rest, west_beat);
      nbr_e_out_data <= (east_beat == 2'd0) ? fit_read_data[23:0] : send_beat(send_rest, east_beat);
    end
  end

  // Solver
  logic        gain_valid;
  logic [4:0]  gain_tag;
  logic [15:0] gain_value;
  logic [4:0]  offset_tag;
  logic [15:0] offset_value;

  glm_fit_solve u_solve (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .phase           (phase),
    .flat_th         (job_flat_th),
    .in_valid        (operand_valid && phase[1:0] == 2'd0),
    .in_tag          (operand_tag),
    .in_count        (operand.count),
    .in_sum_ref      (operand.sum_ref),
    .in_sum_test     (operand.sum_test),
    .in_sum_ref_ref  (operand.sum_ref_ref),
    .in_sum_ref_test (operand.sum_ref_test),
    .gain_valid      (gain_valid),
    .gain_tag        (gain_tag),
    .gain_value      (gain_value),
    .offset_valid    (offset_valid),
    .offset_tag      (offset_tag),
    .offset_value    (offset_value)
  );

  // The corrector takes the fits of a strip at the edge that brings its beat 0, 32 cycles after corr_start
  logic [5:0] corr_lead;
  logic       corr_lead_slot;
  logic       take;

  assign take = (corr_lead == 6'd1);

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

  glm_fit_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gain_write     (gain_valid),
    .gain_tag       (gain_tag),
    .gain_value     (gain_value),
    .offset_write   (offset_valid),
    .offset_tag     (offset_tag),
    .offset_value   (offset_value),
    .take           (take),
    .lookup_group   (lookup_group),
    .lookup_label0  (lookup_label0),
    .lookup_label1  (lookup_label1),
    .lookup_gain0   (lookup_gain0),
    .lookup_offset0 (lookup_offset0),
    .lookup_gain1   (lookup_gain1),
    .lookup_offset1 (lookup_offset1)
  );

  // Fit bank state, for the checks below
  logic bank_full;
  logic bank_slot;
  logic taken_now;
  logic taken_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full  <= 1'b0;
      bank_slot  <= 1'b0;
      taken_now  <= 1'b0;
      taken_slot <= 1'b0;
    end else if (clear) begin
      bank_full <= 1'b0;
      taken_now <= 1'b0;
    end else begin
      if (job_done) begin
        bank_full <= 1'b1;
        bank_slot <= job_slot;
      end else if (take) begin
        bank_full <= 1'b0;
      end
      taken_now  <= take;
      taken_slot <= corr_lead_slot;
    end
  end

  // Checks, off in reset and while the lane clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on)
                  !take || (bank_full && bank_slot == corr_lead_slot))
    else $error("glm_fit: fits of the strip not written when its beat 0 reaches the corrector");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !taken_now || lookup_slot == taken_slot)
    else $error("glm_fit: the corrector's first beat of a strip looks up another slot");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(gain_valid && bank_full))
    else $error("glm_fit: fits of a strip overwritten before the corrector took them");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !strip_labelled || !job_waiting)
    else $error("glm_fit: strip labelled while another strip waits for its fits");

  assert property (@(posedge clk) disable iff (!checks_on)
                  fit_read_valid == landing_now)
    else $error("glm_fit: entry read data out of step with its grant");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(landing_now && landing[2].first && acc_done && !transfer))
    else $error("glm_fit: accumulator written before the solver took its sum");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(landing_now && (landing[2].send_west || landing[2].send_east) &&
                    (west_beat == 2'd1 || west_beat == 2'd2 || east_beat == 2'd1 || east_beat == 2'd2)))
    else $error("glm_fit: edge sums sent while the previous ones are still going out");

  assert property (@(posedge clk) disable iff (!checks_on)
                  !(job_start && (acc_done || operand_valid || landing[0].valid || landing[1].valid ||
                                  landing[2].valid)))
    else $error("glm_fit: strip started while the previous one still reads");

endmodule

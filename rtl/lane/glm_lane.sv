// One 256-column stripe of the swath: classifier, moment unit, fit engine and corrector.
module glm_lane (
  input  logic        clk_pix,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched into the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out,
  input  logic        edge_west,
  input  logic        edge_east,

  // distribution chain, upstream side
  input  logic        dist_in_valid,
  input  logic        dist_in_sof,
  input  logic        dist_in_eol,
  input  logic        dist_in_eof,
  input  logic        dist_in_abort,
  input  logic [63:0] dist_in_data,
  input  logic [31:0] dist_in_guard,
  input  logic        dist_in_cfg_valid,
  input  logic [15:0] dist_in_cfg_data,
  input  logic        dist_in_bist_mode,
  input  logic        dist_in_bist_valid,
  input  logic        dist_in_bist_write,
  input  logic        dist_in_bist_data,
  input  logic [8:0]  dist_in_bist_addr,
  input  logic        dist_in_bist_clear,

  // distribution chain, downstream side
  output logic        dist_out_valid,
  output logic        dist_out_sof,
  output logic        dist_out_eol,
  output logic        dist_out_eof,
  output logic        dist_out_abort,
  output logic [31:0] dist_out_data,
  output logic [15:0] dist_out_guard,
  output logic        dist_out_cfg_valid,
  output logic [15:0] dist_out_cfg_data,
  output logic        dist_out_bist_mode,
  output logic        dist_out_bist_valid,
  output logic        dist_out_bist_write,
  output logic        dist_out_bist_data,
  output logic [8:0]  dist_out_bist_addr,
  output logic        dist_out_bist_clear,

  // result chain
  input  logic [19:0] res_in_data,
  input  logic [6:0]  res_in_bist_fail,
  output logic        res_out_valid,
  output logic        res_out_sof,
  output logic        res_out_eol,
  output logic [39:0] res_out_data,
  output logic [13:0] res_out_bist_fail,

  // stripe neighbours
  input  logic        nbr_w_in_valid,
  input  logic [23:0] nbr_w_in_data,
  output logic        nbr_w_out_valid,
  output logic [23:0] nbr_w_out_data,
  input  logic        nbr_e_in_valid,
  input  logic [23:0] nbr_e_in_data,
  output logic        nbr_e_out_valid,
  output logic [23:0] nbr_e_out_data
);

  // Reset release
  // The top's reset pipeline ends here, so the lane's whole reset tree hangs on one register of its
  // own and is timed inside the lane. The pin also asserts the tree through an AND gate. The gate never
  // releases the tree, because the register is low whenever the pin rises (checked below, except at time
  // zero, where a simulator settles its initial values), so its rising path is a false path in the
  // constraints, which name its kept output net. In test mode the pin drives the tree directly.
  logic reset_release;
  logic lane_reset_n;

  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      reset_release <= 1'b0;
    end else begin
      reset_release <= 1'b1;
    end
  end

  (* keep *) logic gated_reset_n;

  assign gated_reset_n = reset_release & rst_n;

  assign lane_reset_n = test_mode ? rst_n : gated_reset_n;

  assert property (@(posedge rst_n) $time == 0 || !reset_release)
    else $error("lane reset released by its pin");

  // Distribution port register, passed on to the next lane unchanged
  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic        in_eof;
  logic        in_abort;
  logic [63:0] in_data;
  logic [31:0] in_guard;
  logic        in_cfg_valid;
  logic [15:0] in_cfg_data;
  logic        bist_mode;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_data;
  logic [8:0]  bist_addr;
  logic        bist_clear;

  always_ff @(posedge clk_pix or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      in_valid     <= 1'b0;
      in_sof       <= 1'b0;
      in_eol       <= 1'b0;
      in_eof       <= 1'b0;
      in_abort     <= 1'b0;
      in_data      <= '0;
      in_guard     <= '0;
      in_cfg_valid <= 1'b0;
      in_cfg_data  <= '0;
      bist_mode    <= 1'b0;
      bist_valid   <= 1'b0;
      bist_write   <= 1'b0;
      bist_data    <= 1'b0;
      bist_addr    <= '0;
      bist_clear   <= 1'b0;
    end else begin
      in_valid     <= dist_in_valid;
      in_sof       <= dist_in_sof;
      in_eol       <= dist_in_eol;
      in_eof       <= dist_in_eof;
      in_abort     <= dist_in_abort;
      in_data      <= dist_in_data;
      in_guard     <= dist_in_guard;
      in_cfg_valid <= dist_in_cfg_valid;
      in_cfg_data  <= dist_in_cfg_data;
      bist_mode    <= dist_in_bist_mode;
      bist_valid   <= dist_in_bist_valid;
      bist_write   <= dist_in_bist_write;
      bist_data    <= dist_in_bist_data;
      bist_addr    <= dist_in_bist_addr;
      bist_clear   <= dist_in_bist_clear;
    end
  end

  assign dist_out_valid      = in_valid;
  assign dist_out_sof        = in_sof;
  assign dist_out_eol        = in_eol;
  assign dist_out_eof        = in_eof;
  assign dist_out_abort      = in_abort;
  assign dist_out_data       = in_data[63:32];
  assign dist_out_guard      = in_guard[31:16];
  assign dist_out_cfg_valid  = in_cfg_valid;
  assign dist_out_cfg_data   = in_cfg_data;
  assign dist_out_bist_mode  = bist_mode;
  assign dist_out_bist_valid = bist_valid;
  assign dist_out_bist_write = bist_write;
  assign dist_out_bist_data  = bist_data;
  assign dist_out_bist_addr  = bist_addr;
  assign dist_out_bist_clear = bist_clear;

  // Strip state is held clear for the whole memory test, so it restarts clean when the test ends
  logic clear;

  assign clear = bist_mode;

  // Neighbour port registers
  logic        nbr_w_valid;
  logic [23:0] nbr_w_data;
  logic        nbr_e_valid;
  logic [23:0] nbr_e_data;

  always_ff @(posedge clk_pix or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      nbr_w_valid <= 1'b0;
      nbr_w_data  <= '0;
      nbr_e_valid <= 1'b0;
      nbr_e_data  <= '0;
    end else begin
      nbr_w_valid <= nbr_w_in_valid;
      nbr_w_data  <= nbr_w_in_data;
      nbr_e_valid <= nbr_e_in_valid;
      nbr_e_data  <= nbr_e_in_data;
    end
  end

  // Sequencer
  logic        cfg_start;
  logic        cfg_entry;
  logic        wr_valid;
  logic [6:0]  wr_col;
  logic [2:0]  wr_line;
  logic        wr_slot;
  logic        wr_half;
  logic [1:0]  wr_mem;
  logic        wr_first;
  logic [1:0]  wr_record;
  logic [31:0] wr_data;
  logic [15:0] wr_guard;
  logic        done_valid;
  logic        done_slot;
  logic [1:0]  done_rot;
  logic        done_cfg;
  logic        done_sof;
  logic        lab_valid;
  logic        lab_internal;
  logic [6:0]  lab_col;
  logic [2:0]  lab_line;
  logic        lab_slot;
  logic        lab_half;
  logic [1:0]  lab_mem;
  logic        lab_cfg;
  logic [1:0]  lab_top;
  logic [1:0]  lab_center;
  logic [1:0]  lab_bottom;
  logic        lab_west_center;

  glm_lane_sequencer u_sequencer (
    .clk             (clk_pix),
    .rst_n                  (lane_reset_n),
    .clear           (clear),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_eol          (in_eol),
    .in_eof          (in_eof),
    .in_abort        (in_abort),
    .in_data         (in_data[31:0]),
    .in_guard        (in_guard[15:0]),
    .cfg_start       (cfg_start),
    .cfg_entry       (cfg_entry),
    .wr_valid        (wr_valid),
    .wr_col          (wr_col),
    .wr_line         (wr_line),
    .wr_slot         (wr_slot),
    .wr_half         (wr_half),
    .wr_mem          (wr_mem),
    .wr_first        (wr_first),
    .wr_record       (wr_record),
    .wr_data         (wr_data),
    .wr_guard        (wr_guard),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_rot        (done_rot),
    .done_cfg        (done_cfg),
    .done_sof        (done_sof),
    .lab_valid       (lab_valid),
    .lab_internal    (lab_internal),
    .lab_col         (lab_col),
    .lab_line        (lab_line),
    .lab_slot        (lab_slot),
    .lab_half        (lab_half),
    .lab_mem         (lab_mem),
    .lab_cfg         (lab_cfg),
    .lab_top         (lab_top),
    .lab_center      (lab_center),
    .lab_bottom      (lab_bottom),
    .lab_west_center (lab_west_center)
  );

  // Frame configuration
  logic [1:0][114:0] sets;

  glm_lane_config u_config (
    .clk         (clk_pix),
    .rst_n              (lane_reset_n),
    .clear       (clear),
    .start       (cfg_start),
    .start_entry (cfg_entry),
    .word_valid  (in_cfg_valid),
    .word_data   (in_cfg_data),
    .sets        (sets)
  );

  // Classifier
  logic [31:0] moment_word;
  logic        mom_valid;
  logic        mom_slot;
  logic [2:0]  mom_line;
  logic [6:0]  mom_col;
  logic [2:0]  mom_label0;
  logic [7:0]  mom_ref0;
  logic [7:0]  mom_test0;
  logic [2:0]  mom_label1;
  logic [7:0]  mom_ref1;
  logic [7:0]  mom_test1;
  logic        late_valid;
  logic        late_slot;
  logic [2:0]  late_line;
  logic [2:0]  late_label;
  logic [7:0]  late_ref;
  logic [7:0]  late_test;
  logic        strip_labelled;
  logic        strip_slot;
  logic [15:0] strip_flat_th;
  logic [6:0]  own_fail;

  glm_classifier u_classifier (
    .clk             (clk_pix),
    .rst_n                  (lane_reset_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .edge_west       (edge_west),
    .edge_east       (edge_east),
    .wr_valid        (wr_valid),
    .wr_col          (wr_col),
    .wr_half         (wr_half),
    .wr_first        (wr_first),
    .wr_record       (wr_record),
    .wr_ref          ({wr_data[23:16], wr_data[7:0]}),
    .wr_guard        (wr_guard),
    .lab_valid       (lab_valid),
    .lab_internal    (lab_internal),
    .lab_col         (lab_col),
    .lab_line        (lab_line),
    .lab_slot        (lab_slot),
    .lab_half        (lab_half),
    .lab_cfg         (lab_cfg),
    .lab_top         (lab_top),
    .lab_center      (lab_center),
    .lab_bottom      (lab_bottom),
    .lab_west_center (lab_west_center),
    .moment_word     (moment_word),
    .sets            (sets),
    .mom_valid       (mom_valid),
    .mom_slot        (mom_slot),
    .mom_line        (mom_line),
    .mom_col         (mom_col),
    .mom_label0      (mom_label0),
    .mom_ref0        (mom_ref0),
    .mom_test0       (mom_test0),
    .mom_label1      (mom_label1),
    .mom_ref1        (mom_ref1),
    .mom_test1       (mom_test1),
    .late_valid      (late_valid),
    .late_slot       (late_slot),
    .late_line       (late_line),
    .late_label      (late_label),
    .late_ref        (late_ref),
    .late_test       (late_test),
    .strip_labelled  (strip_labelled),
    .strip_slot      (strip_slot),
    .strip_flat_th   (strip_flat_th),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_clear      (bist_clear),
    .bist_fail       (own_fail[0])
  );

  // Strip buffer and corrector feed
  logic        corr_start;
  logic        corr_slot;
  logic [63:0] corr_res_th;
  logic        corr_sof;
  logic        corr_valid;
  logic [2:0]  corr_line;
  logic [6:0]  corr_col;
  logic        corr_eol;
  logic [31:0] corr_data;

  glm_strip_buffer u_strip_buffer (
    .clk         (clk_pix),
    .rst_n              (lane_reset_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .wr_valid    (wr_valid),
    .wr_col      (wr_col),
    .wr_line     (wr_line),
    .wr_slot     (wr_slot),
    .wr_mem      (wr_mem),
    .wr_data     (wr_data),
    .lab_valid   (lab_valid),
    .lab_col     (lab_col[6:2]),
    .lab_line    (lab_line),
    .lab_slot    (lab_slot),
    .lab_mem     (lab_mem),
    .moment_word (moment_word),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_rot    (done_rot),
    .done_cfg    (done_cfg),
    .done_sof    (done_sof),
    .sets        (sets),
    .corr_start  (corr_start),
    .corr_slot   (corr_slot),
    .corr_res_th (corr_res_th),
    .corr_sof    (corr_sof),
    .corr_valid  (corr_valid),
    .corr_line   (corr_line),
    .corr_col    (corr_col),
    .corr_eol    (corr_eol),
    .corr_data   (corr_data),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (own_fail[6:3])
  );

  // Moment unit
  logic [2:0]  beat_label0;
  logic [2:0]  beat_label1;
  logic        fit_read_req;
  logic [5:0]  fit_read_addr;
  logic        fit_read_grant;
  logic        fit_read_valid;
  logic [93:0] fit_read_data;
  logic [1:0]  slot_busy;

  glm_moment u_moment (
    .clk            (clk_pix),
    .rst_n                 (lane_reset_n),
    .scan_en        (scan_en),
    .mom_valid      (mom_valid),
    .mom_slot       (mom_slot),
    .mom_line       (mom_line),
    .mom_col        (mom_col),
    .mom_label0     (mom_label0),
    .mom_ref0       (mom_ref0),
    .mom_test0      (mom_test0),
    .mom_label1     (mom_label1),
    .mom_ref1       (mom_ref1),
    .mom_test1      (mom_test1),
    .late_valid     (late_valid),
    .late_slot      (late_slot),
    .late_line      (late_line),
    .late_label     (late_label),
    .late_ref       (late_ref),
    .late_test      (late_test),
    .corr_start     (corr_start),
    .corr_slot      (corr_slot),
    .corr_valid     (corr_valid),
    .corr_line      (corr_line),
    .corr_col       (corr_col),
    .beat_label0    (beat_label0),
    .beat_label1    (beat_label1),
    .fit_read_req   (fit_read_req),
    .fit_read_addr  (fit_read_addr),
    .fit_read_grant (fit_read_grant),
    .fit_read_valid (fit_read_valid),
    .fit_read_data  (fit_read_data),
    .slot_busy      (slot_busy),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_data      (bist_data),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (own_fail[2:1])
  );

  // Fit engine
  logic        lookup_slot;
  logic [1:0]  lookup_group;
  logic [2:0]  lookup_label0;
  logic [2:0]  lookup_label1;
  logic [15:0] lookup_gain0;
  logic [15:0] lookup_offset0;
  logic [15:0] lookup_gain1;
  logic [15:0] lookup_offset1;

  glm_fit u_fit (
    .clk             (clk_pix),
    .rst_n                  (lane_reset_n),
    .scan_en         (scan_en),
    .bist_mode       (bist_mode),
    .edge_west       (edge_west),
    .edge_east       (edge_east),
    .strip_labelled  (strip_labelled),
    .strip_slot      (strip_slot),
    .strip_flat_th   (strip_flat_th),
    .corr_start      (corr_start),
    .corr_slot       (corr_slot),
    .fit_read_req    (fit_read_req),
    .fit_read_addr   (fit_read_addr),
    .fit_read_grant  (fit_read_grant),
    .fit_read_valid  (fit_read_valid),
    .fit_read_data   (fit_read_data),
    .slot_busy       (slot_busy),
    .nbr_w_out_valid (nbr_w_out_valid),
    .nbr_w_out_data  (nbr_w_out_data),
    .nbr_e_out_valid (nbr_e_out_valid),
    .nbr_e_out_data  (nbr_e_out_data),
    .nbr_w_in_valid  (nbr_w_valid),
    .nbr_w_in_data   (nbr_w_data),
    .nbr_e_in_valid  (nbr_e_valid),
    .nbr_e_in_data   (nbr_e_data),
    .lookup_slot     (lookup_slot),
    .lookup_group    (lookup_group),
    .lookup_label0   (lookup_label0),
    .lookup_label1   (lookup_label1),
    .lookup_gain0    (lookup_gain0),
    .lookup_offset0  (lookup_offset0),
    .lookup_gain1    (lookup_gain1),
    .lookup_offset1  (lookup_offset1)
  );

  // Corrector
  logic        own_valid;
  logic        own_sof;
  logic        own_eol;
  logic [19:0] own_data;

  glm_corrector u_corrector (
    .clk            (clk_pix),
    .rst_n                 (lane_reset_n),
    .bist_mode      (bist_mode),
    .corr_start     (corr_start),
    .corr_slot      (corr_slot),
    .corr_res_th    (corr_res_th),
    .corr_sof       (corr_sof),
    .corr_valid     (corr_valid),
    .corr_line      (corr_line),
    .corr_col       (corr_col),
    .corr_eol       (corr_eol),
    .corr_data      (corr_data),
    .beat_label0    (beat_label0),
    .beat_label1    (beat_label1),
    .lookup_slot    (lookup_slot),
    .lookup_group   (lookup_group),
    .lookup_label0  (lookup_label0),
    .lookup_label1  (lookup_label1),
    .lookup_gain0   (lookup_gain0),
    .lookup_offset0 (lookup_offset0),
    .lookup_gain1   (lookup_gain1),
    .lookup_offset1 (lookup_offset1),
    .own_valid      (own_valid),
    .own_sof        (own_sof),
    .own_eol        (own_eol),
    .own_data       (own_data)
  );

  // Result chain. The register takes the upstream lane's results straight from the pins;
  // they left that lane one cycle ahead of ours, as its beats did.
  always_ff @(posedge clk_pix or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      res_out_valid     <= 1'b0;
      res_out_sof       <= 1'b0;
      res_out_eol       <= 1'b0;
      res_out_data      <= '0;
      res_out_bist_fail <= '0;
    end else begin
      res_out_valid     <= own_valid;
      res_out_sof       <= own_sof;
      res_out_eol       <= own_eol;
      res_out_data      <= {res_in_data, own_data};
      res_out_bist_fail <= {res_in_bist_fail, own_fail};
    end
  end

  // The flow stitches the scan chains into the netlist
  assign scan_out = '0;

  // Checks, off in reset and while the lane clears.
  // Every lane takes a beat one cycle after its upstream neighbour, so the two result
  // streams line up in res_out only while the beat-to-result delay is the same constant in
  // every lane. The strip buffer starts each strip a fixed time after its last beat, and the
  // corrector must add a fixed delay too.
  localparam int CORRECTOR_DELAY = 5;

  logic checks_on;

  assign checks_on = lane_reset_n && !clear;

  assert property (@(posedge clk_pix) disable iff (!checks_on)
                  !own_valid || ($past(corr_valid, CORRECTOR_DELAY) && own_eol == $past(corr_eol, CORRECTOR_DELAY)))
    else $error("glm_lane: own result without a corrector beat");

  // Cycles before the first clock edge have no history, so only a known beat is checked. A reset or a
  // clear empties the corrector, so a beat that came before one within the last five edges is not due.
  assert property (@(posedge clk_pix) disable iff (!checks_on)
                  $past(corr_valid, CORRECTOR_DELAY) !== 1'b1 || own_valid ||
                  !($past(checks_on, 1) && $past(checks_on, 2) && $past(checks_on, 3) && $past(checks_on, 4) &&
                    $past(checks_on, CORRECTOR_DELAY)))
    else $error("glm_lane: own result off the corrector schedule");

endmodule

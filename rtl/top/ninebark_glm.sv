// Gray-level matching unit: stream split, lanes, result merge, registers, memory BIST and TAP.
module ninebark_glm #(
  parameter int LANES = 4
) (
  // pixel stream
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic [127:0] s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,

  // results
  output logic [79:0]  m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  output logic         m_axis_res_tuser,

  // register bus
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Configuration reset values: RES_TH_HI, RES_TH_LO, FLAT_TH, GRAD_TH, INT_TH
  localparam logic [114:0] CONFIG_RESET = {32'h1010_1010, 32'h1010_1010, 16'h0010, 11'h100, 24'hC0_8040};

  // Pipeline depths. The distribution chains take DIST_STAGES flops from the
  // input stage to u_lane1 and u_lane3. A lane's reset release must reach it
  // one cycle before the first beat can, and u_lane0 and u_lane2 see every
  // beat one cycle after the first lane of their chain. Each lane adds one
  // release register of its own behind these stages.
  localparam int DIST_STAGES        = 2;
  localparam int FIRST_RESET_STAGES = DIST_STAGES;
  localparam int NEXT_RESET_STAGES  = DIST_STAGES + 1;
  localparam int CHAIN_WIDTH        = 132;
  localparam int SLOT_WIDTH         = 84;
  localparam int LINK_WIDTH         = 25;

  // The burst and protection attributes are ignored, and the top's own scan
  // chains are stitched by the flow.
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_in[23:20]};

  // Inputs of stripes beyond LANES are ignored
  if (LANES < 4) begin : g_fewer_lanes
    logic unused_stripes;
    assign unused_stripes = ^{s_axis_pix_tdata[127:32*LANES], scan_in[19:5*LANES]};
  end

  // Input stage
  logic         commit_pending;
  logic         commit_taken;
  logic [8:0]   shadow_strips_m1;
  logic [114:0] shadow_set;
  logic         clear_errors;
  logic         clear_discards;
  logic         clear_frames;
  logic [15:0]  error_count;
  logic [31:0]  discard_count;
  logic [15:0]  frame_count;
  logic         stream_error;
  logic         frame_starting;
  logic         frame_active;
  logic         beat_accepted;

  logic         chain_valid;
  logic         chain_sof;
  logic         chain_eol;
  logic         chain_eof;
  logic         chain_abort;
  logic [63:0]  north_data;
  logic [31:0]  north_guard;
  logic [63:0]  south_data;
  logic [31:0]  south_guard;
  logic         chain_cfg_valid;
  logic [15:0]  chain_cfg_data;

  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_refused;
  logic [27:0]  bist_fail_bits;
  logic         bist_done_event;
  logic         bist_refused_event;
  logic         register_bist_start;
  logic         tap_start_request;
  logic         tap_start_acknowledge;
  logic         bist_mode;
  logic         bist_valid;
  logic         bist_write;
  logic         bist_data;
  logic [8:0]   bist_addr;
  logic         bist_clear;
  logic [27:0]  lane_fail_bits;

  glm_input_stage #(
    .LANES     (LANES),
    .SET_RESET (CONFIG_RESET)
  ) u_input_stage (
    .clk              (clk_pix),
    .rst_n            (rst_pix_n),
    .pix_data         (s_axis_pix_tdata[32*LANES-1:0]),
    .pix_valid        (s_axis_pix_tvalid),
    .pix_last         (s_axis_pix_tlast),
    .pix_user         (s_axis_pix_tuser),
    .shadow_strips_m1 (shadow_strips_m1),
    .shadow_set       (shadow_set),
    .commit_pending   (commit_pending),
    .commit_taken     (commit_taken),
    .clear_errors     (clear_errors),
    .clear_discards   (clear_discards),
    .clear_frames     (clear_frames),
    .error_count      (error_count),
    .discard_count    (discard_count),
    .frame_count      (frame_count),
    .stream_error     (stream_error),
    .bist_busy        (bist_busy),
    .frame_starting   (frame_starting),
    .frame_active     (frame_active),
    .beat_accepted    (beat_accepted),
    .chain_valid      (chain_valid),
    .chain_sof        (chain_sof),
    .chain_eol        (chain_eol),
    .chain_eof        (chain_eof),
    .chain_abort      (chain_abort),
    .north_data       (north_data),
    .north_guard      (north_guard),
    .south_data       (south_data),
    .south_guard      (south_guard),
    .chain_cfg_valid  (chain_cfg_valid),
    .chain_cfg_data   (chain_cfg_data)
  );

  // Memory BIST controller
  glm_bist_ctrl u_bist_ctrl (
    .clk             (clk_pix),
    .rst_n           (rst_pix_n),
    .register_start  (register_bist_start),
    .tap_request     (tap_start_request),
    .tap_acknowledge (tap_start_acknowledge),
    .frame_active    (frame_active),
    .frame_starting  (frame_starting),
    .beat_accepted   (beat_accepted),
    .lane_fail_bits  (lane_fail_bits),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .refused         (bist_refused),
    .fail_bits       (bist_fail_bits),
    .done_event      (bist_done_event),
    .refused_event   (bist_refused_event),
    .bist_mode       (bist_mode),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_clear      (bist_clear)
  );

  // Pixel-domain registers and register handshake
  logic         register_request;
  logic [3:0]   held_index;
  logic         held_write;
  logic [31:0]  held_wdata;
  logic         register_acknowledge;
  logic [31:0]  register_read_data;
  logic         pixel_ready;
  logic         pixel_arm_request;
  logic         pixel_arm_acknowledge;

  glm_regfile #(
    .SET_RESET (CONFIG_RESET)
  ) u_regfile (
    .clk              (clk_pix),
    .rst_n            (rst_pix_n),
    .request          (register_request),
    .held_index       (held_index),
    .held_write       (held_write),
    .held_wdata       (held_wdata),
    .acknowledge      (register_acknowledge),
    .read_data        (register_read_data),
    .ready            (pixel_ready),
    .arm_request      (pixel_arm_request),
    .arm_acknowledge  (pixel_arm_acknowledge),
    .shadow_strips_m1 (shadow_strips_m1),
    .shadow_set       (shadow_set),
    .commit_pending   (commit_pending),
    .commit_taken     (commit_taken),
    .error_count      (error_count),
    .discard_count    (discard_count),
    .frame_count      (frame_count),
    .clear_errors     (clear_errors),
    .clear_discards   (clear_discards),
    .clear_frames     (clear_frames),
    .bist_start       (register_bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_refused     (bist_refused),
    .bist_fail_bits   (bist_fail_bits)
  );

  // Status events, pixel side
  logic         pixel_alive;
  logic [2:0]   pixel_event_request;
  logic [2:0]   pixel_event_acknowledge;
  logic         pixel_reset_seen;

  glm_pixel_events u_pixel_events (
    .clk               (clk_pix),
    .rst_n             (rst_pix_n),
    .reset_seen        (pixel_reset_seen),
    .event_pulse       ({bist_refused_event, bist_done_event, stream_error}),
    .event_acknowledge (pixel_event_acknowledge),
    .alive             (pixel_alive),
    .event_request     (pixel_event_request)
  );

  // Status events, bus side
  logic         event_stream_error;
  logic         event_pixel_reset;
  logic         event_bist_done;
  logic         event_bist_refused;
  logic         status_frame_active;
  logic         status_bist_busy;
  logic         status_bist_fail;

  glm_status_sync u_status_sync (
    .clk               (hclk),
    .rst_n             (hresetn),
    .pix_alive         (pixel_alive),
    .pix_event_request (pixel_event_request),
    .pix_frame_active  (frame_active),
    .pix_bist_busy     (bist_busy),
    .pix_bist_fail     (bist_fail),
    .reset_seen        (pixel_reset_seen),
    .event_acknowledge (pixel_event_acknowledge),
    .stream_error      (event_stream_error),
    .pixel_reset       (event_pixel_reset),
    .bist_done         (event_bist_done),
    .bist_refused      (event_bist_refused),
    .frame_active      (status_frame_active),
    .bist_busy         (status_bist_busy),
    .bist_fail         (status_bist_fail)
  );

  // Register bus
  glm_ahb_slave u_ahb_slave (
    .clk                (hclk),
    .rst_n              (hresetn),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hrdata             (ahb_hrdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .irq                (irq),
    .request            (register_request),
    .held_index         (held_index),
    .held_write         (held_write),
    .held_wdata         (held_wdata),
    .pix_acknowledge    (register_acknowledge),
    .pix_read_data      (register_read_data),
    .pix_ready          (pixel_ready),
    .pix_arm_request    (pixel_arm_request),
    .arm_acknowledge    (pixel_arm_acknowledge),
    .event_stream_error (event_stream_error),
    .event_pixel_reset  (event_pixel_reset),
    .event_bist_done    (event_bist_done),
    .event_bist_refused (event_bist_refused),
    .frame_active       (status_frame_active),
    .bist_busy          (status_bist_busy),
    .bist_fail          (status_bist_fail)
  );

  // Test access port
  glm_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_status       ({bist_fail_bits, bist_refused, bist_fail, bist_done, bist_busy}),
    .start_request     (tap_start_request),
    .start_acknowledge (tap_start_acknowledge)
  );

  // Distribution chain pipelines, east arm
  logic [CHAIN_WIDTH-1:0] north_chain [DIST_STAGES+1];
  logic [CHAIN_WIDTH-1:0] south_chain [DIST_STAGES+1];

  assign north_chain[0] = {chain_valid, chain_sof, chain_eol, chain_eof, chain_abort,
                           north_data, north_guard, chain_cfg_valid, chain_cfg_data,
                           bist_mode, bist_valid, bist_write, bist_data, bist_addr, bist_clear};
  assign south_chain[0] = {chain_valid, chain_sof, chain_eol, chain_eof, chain_abort,
                           south_data, south_guard, chain_cfg_valid, chain_cfg_data,
                           bist_mode, bist_valid, bist_write, bist_data, bist_addr, bist_clear};

  for (genvar i = 0; i < DIST_STAGES; i++) begin : g_north_pipe
    glm_pipe #(
      .WIDTH (CHAIN_WIDTH)
    ) u_stage (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (north_chain[i]),
      .out_data (north_chain[i+1])
    );
  end

  // The south chain needs a third lane
  for (genvar i = 0; i < DIST_STAGES; i++) begin : g_south_pipe
    if (LANES >= 3) begin : g_stage
      glm_pipe #(
        .WIDTH (CHAIN_WIDTH)
      ) u_stage (
        .clk      (clk_pix),
        .rst_n    (rst_pix_n),
        .in_data  (south_chain[i]),
        .out_data (south_chain[i+1])
      );
    end else begin : g_none
      assign south_chain[i+1] = '0;
    end
  end

  // Lane ports, indexed by stripe. The pass-through, result and neighbour
  // outputs at the far end of each chain lead nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        lane_rst_n          [4];
  logic        dist_in_valid       [4];
  logic        dist_in_sof         [4];
  logic        dist_in_eol         [4];
  logic        dist_in_eof         [4];
  logic        dist_in_abort       [4];
  logic [63:0] dist_in_data        [4];
  logic [31:0] dist_in_guard       [4];
  logic        dist_in_cfg_valid   [4];
  logic [15:0] dist_in_cfg_data    [4];
  logic        dist_in_bist_mode   [4];
  logic        dist_in_bist_valid  [4];
  logic        dist_in_bist_write  [4];
  logic        dist_in_bist_data   [4];
  logic [8:0]  dist_in_bist_addr   [4];
  logic        dist_in_bist_clear  [4];
  logic [SLOT_WIDTH-1:0] dist_out  [4];
  logic [19:0] res_in_data         [4];
  logic [6:0]  res_in_bist_fail    [4];
  logic        res_out_valid       [4];
  logic        res_out_sof         [4];
  logic        res_out_eol         [4];
  logic [39:0] res_out_data        [4];
  logic [13:0] res_out_bist_fail   [4];
  logic [LINK_WIDTH-1:0] nbr_w_in  [4];
  logic [LINK_WIDTH-1:0] nbr_w_out [4];
  logic [LINK_WIDTH-1:0] nbr_e_in  [4];
  logic [LINK_WIDTH-1:0] nbr_e_out [4];
  logic [4:0]  lane_scan_out       [4];
  logic [SLOT_WIDTH-1:0] south_second;
  /* verilator lint_on UNUSEDSIGNAL */

  // Chain inputs. The first lane of a chain takes the pipeline's output;
  // the second takes the first lane's pass-through slot.
  assign {dist_in_valid[1], dist_in_sof[1], dist_in_eol[1], dist_in_eof[1], dist_in_abort[1],
          dist_in_data[1], dist_in_guard[1], dist_in_cfg_valid[1], dist_in_cfg_data[1],
          dist_in_bist_mode[1], dist_in_bist_valid[1], dist_in_bist_write[1], dist_in_bist_data[1],
          dist_in_bist_addr[1], dist_in_bist_clear[1]} = north_chain[DIST_STAGES];

  assign {dist_in_valid[3], dist_in_sof[3], dist_in_eol[3], dist_in_eof[3], dist_in_abort[3],
          dist_in_data[3], dist_in_guard[3], dist_in_cfg_valid[3], dist_in_cfg_data[3],
          dist_in_bist_mode[3], dist_in_bist_valid[3], dist_in_bist_write[3], dist_in_bist_data[3],
          dist_in_bist_addr[3], dist_in_bist_clear[3]} = south_chain[DIST_STAGES];

  assign {dist_in_valid[0], dist_in_sof[0], dist_in_eol[0], dist_in_eof[0], dist_in_abort[0],
          dist_in_data[0][31:0], dist_in_guard[0][15:0], dist_in_cfg_valid[0], dist_in_cfg_data[0],
          dist_in_bist_mode[0], dist_in_bist_valid[0], dist_in_bist_write[0], dist_in_bist_data[0],
          dist_in_bist_addr[0], dist_in_bist_clear[0]} = dist_out[1];
  assign dist_in_data[0][63:32]  = '0;
  assign dist_in_guard[0][31:16] = '0;

  assign {dist_in_valid[2], dist_in_sof[2], dist_in_eol[2], dist_in_eof[2], dist_in_abort[2],
          dist_in_data[2][31:0], dist_in_guard[2][15:0], dist_in_cfg_valid[2], dist_in_cfg_data[2],
          dist_in_bist_mode[2], dist_in_bist_valid[2], dist_in_bist_write[2], dist_in_bist_data[2],
          dist_in_bist_addr[2], dist_in_bist_clear[2]} = south_second;
  assign dist_in_data[2][63:32]  = '0;
  assign dist_in_guard[2][31:16] = '0;

  // Result chain inputs. The first lane of a chain keeps its own results in
  // the low slot of res_out_data.
  assign res_in_data[1]      = '0;
  assign res_in_bist_fail[1] = '0;
  assign res_in_data[3]      = '0;
  assign res_in_bist_fail[3] = '0;
  assign res_in_data[0]      = res_out_data[1][19:0];
  assign res_in_bist_fail[0] = res_out_bist_fail[1][6:0];
  assign res_in_data[2]      = (LANES == 4) ? res_out_data[3][19:0] : '0;
  assign res_in_bist_fail[2] = (LANES == 4) ? res_out_bist_fail[3][6:0] : '0;

  // Neighbour links. Stripes 0 and 1, and 2 and 3, face each other across
  // a channel and connect directly. The swath edges stay open.
  assign nbr_w_in[0] = '0;
  assign nbr_e_in[0] = nbr_w_out[1];
  assign nbr_w_in[1] = nbr_e_out[0];
  assign nbr_e_in[3] = '0;
  assign nbr_w_in[3] = nbr_e_out[2];
  assign nbr_e_in[2] = (LANES == 4) ? nbr_w_out[3] : '0;

  // Lanes, one per stripe. Stripes 0 and 1 are always present.
  glm_reset_pipe #(
    .STAGES (NEXT_RESET_STAGES)
  ) u_reset_pipe0 (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n[0])
  );

  glm_lane u_lane0 (
    .clk_pix             (clk_pix),
    .rst_n               (lane_rst_n[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[4:0]),
    .scan_out            (lane_scan_out[0]),
    .edge_west           (1'b1),
    .edge_east           (1'b0),
    .dist_in_valid       (dist_in_valid[0]),
    .dist_in_sof         (dist_in_sof[0]),
    .dist_in_eol         (dist_in_eol[0]),
    .dist_in_eof         (dist_in_eof[0]),
    .dist_in_abort       (dist_in_abort[0]),
    .dist_in_data        (dist_in_data[0]),
    .dist_in_guard       (dist_in_guard[0]),
    .dist_in_cfg_valid   (dist_in_cfg_valid[0]),
    .dist_in_cfg_data    (dist_in_cfg_data[0]),
    .dist_in_bist_mode   (dist_in_bist_mode[0]),
    .dist_in_bist_valid  (dist_in_bist_valid[0]),
    .dist_in_bist_write  (dist_in_bist_write[0]),
    .dist_in_bist_data   (dist_in_bist_data[0]),
    .dist_in_bist_addr   (dist_in_bist_addr[0]),
    .dist_in_bist_clear  (dist_in_bist_clear[0]),
    .dist_out_valid      (dist_out[0][83]),
    .dist_out_sof        (dist_out[0][82]),
    .dist_out_eol        (dist_out[0][81]),
    .dist_out_eof        (dist_out[0][80]),
    .dist_out_abort      (dist_out[0][79]),
    .dist_out_data       (dist_out[0][78:47]),
    .dist_out_guard      (dist_out[0][46:31]),
    .dist_out_cfg_valid  (dist_out[0][30]),
    .dist_out_cfg_data   (dist_out[0][29:14]),
    .dist_out_bist_mode  (dist_out[0][13]),
    .dist_out_bist_valid (dist_out[0][12]),
    .dist_out_bist_write (dist_out[0][11]),
    .dist_out_bist_data  (dist_out[0][10]),
    .dist_out_bist_addr  (dist_out[0][9:1]),
    .dist_out_bist_clear (dist_out[0][0]),
    .res_in_data         (res_in_data[0]),
    .res_in_bist_fail    (res_in_bist_fail[0]),
    .res_out_valid       (res_out_valid[0]),
    .res_out_sof         (res_out_sof[0]),
    .res_out_eol         (res_out_eol[0]),
    .res_out_data        (res_out_data[0]),
    .res_out_bist_fail   (res_out_bist_fail[0]),
    .nbr_w_in_valid      (nbr_w_in[0][24]),
    .nbr_w_in_data       (nbr_w_in[0][23:0]),
    .nbr_w_out_valid     (nbr_w_out[0][24]),
    .nbr_w_out_data      (nbr_w_out[0][23:0]),
    .nbr_e_in_valid      (nbr_e_in[0][24]),
    .nbr_e_in_data       (nbr_e_in[0][23:0]),
    .nbr_e_out_valid     (nbr_e_out[0][24]),
    .nbr_e_out_data      (nbr_e_out[0][23:0])
  );

  glm_reset_pipe #(
    .STAGES (FIRST_RESET_STAGES)
  ) u_reset_pipe1 (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n[1])
  );

  glm_lane u_lane1 (
    .clk_pix             (clk_pix),
    .rst_n               (lane_rst_n[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[9:5]),
    .scan_out            (lane_scan_out[1]),
    .edge_west           (1'b0),
    .edge_east           (LANES == 2),
    .dist_in_valid       (dist_in_valid[1]),
    .dist_in_sof         (dist_in_sof[1]),
    .dist_in_eol         (dist_in_eol[1]),
    .dist_in_eof         (dist_in_eof[1]),
    .dist_in_abort       (dist_in_abort[1]),
    .dist_in_data        (dist_in_data[1]),
    .dist_in_guard       (dist_in_guard[1]),
    .dist_in_cfg_valid   (dist_in_cfg_valid[1]),
    .dist_in_cfg_data    (dist_in_cfg_data[1]),
    .dist_in_bist_mode   (dist_in_bist_mode[1]),
    .dist_in_bist_valid  (dist_in_bist_valid[1]),
    .dist_in_bist_write  (dist_in_bist_write[1]),
    .dist_in_bist_data   (dist_in_bist_data[1]),
    .dist_in_bist_addr   (dist_in_bist_addr[1]),
    .dist_in_bist_clear  (dist_in_bist_clear[1]),
    .dist_out_valid      (dist_out[1][83]),
    .dist_out_sof        (dist_out[1][82]),
    .dist_out_eol        (dist_out[1][81]),
    .dist_out_eof        (dist_out[1][80]),
    .dist_out_abort      (dist_out[1][79]),
    .dist_out_data       (dist_out[1][78:47]),
    .dist_out_guard      (dist_out[1][46:31]),
    .dist_out_cfg_valid  (dist_out[1][30]),
    .dist_out_cfg_data   (dist_out[1][29:14]),
    .dist_out_bist_mode  (dist_out[1][13]),
    .dist_out_bist_valid (dist_out[1][12]),
    .dist_out_bist_write (dist_out[1][11]),
    .dist_out_bist_data  (dist_out[1][10]),
    .dist_out_bist_addr  (dist_out[1][9:1]),
    .dist_out_bist_clear (dist_out[1][0]),
    .res_in_data         (res_in_data[1]),
    .res_in_bist_fail    (res_in_bist_fail[1]),
    .res_out_valid       (res_out_valid[1]),
    .res_out_sof         (res_out_sof[1]),
    .res_out_eol         (res_out_eol[1]),
    .res_out_data        (res_out_data[1]),
    .res_out_bist_fail   (res_out_bist_fail[1]),
    .nbr_w_in_valid      (nbr_w_in[1][24]),
    .nbr_w_in_data       (nbr_w_in[1][23:0]),
    .nbr_w_out_valid     (nbr_w_out[1][24]),
    .nbr_w_out_data      (nbr_w_out[1][23:0]),
    .nbr_e_in_valid      (nbr_e_in[1][24]),
    .nbr_e_in_data       (nbr_e_in[1][23:0]),
    .nbr_e_out_valid     (nbr_e_out[1][24]),
    .nbr_e_out_data      (nbr_e_out[1][23:0])
  );

  if (LANES > 2) begin : g_stripe2
    glm_reset_pipe #(
      .STAGES (NEXT_RESET_STAGES)
    ) u_reset_pipe2 (
      .clk        (clk_pix),
      .rst_n      (rst_pix_n),
      .test_mode  (test_mode),
      .lane_rst_n (lane_rst_n[2])
    );

    glm_lane u_lane2 (
      .clk_pix             (clk_pix),
      .rst_n               (lane_rst_n[2]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             (scan_in[14:10]),
      .scan_out            (lane_scan_out[2]),
      .edge_west           (1'b0),
      .edge_east           (LANES == 3),
      .dist_in_valid       (dist_in_valid[2]),
      .dist_in_sof         (dist_in_sof[2]),
      .dist_in_eol         (dist_in_eol[2]),
      .dist_in_eof         (dist_in_eof[2]),
      .dist_in_abort       (dist_in_abort[2]),
      .dist_in_data        (dist_in_data[2]),
      .dist_in_guard       (dist_in_guard[2]),
      .dist_in_cfg_valid   (dist_in_cfg_valid[2]),
      .dist_in_cfg_data    (dist_in_cfg_data[2]),
      .dist_in_bist_mode   (dist_in_bist_mode[2]),
      .dist_in_bist_valid  (dist_in_bist_valid[2]),
      .dist_in_bist_write  (dist_in_bist_write[2]),
      .dist_in_bist_data   (dist_in_bist_data[2]),
      .dist_in_bist_addr   (dist_in_bist_addr[2]),
      .dist_in_bist_clear  (dist_in_bist_clear[2]),
      .dist_out_valid      (dist_out[2][83]),
      .dist_out_sof        (dist_out[2][82]),
      .dist_out_eol        (dist_out[2][81]),
      .dist_out_eof        (dist_out[2][80]),
      .dist_out_abort      (dist_out[2][79]),
      .dist_out_data       (dist_out[2][78:47]),
      .dist_out_guard      (dist_out[2][46:31]),
      .dist_out_cfg_valid  (dist_out[2][30]),
      .dist_out_cfg_data   (dist_out[2][29:14]),
      .dist_out_bist_mode  (dist_out[2][13]),
      .dist_out_bist_valid (dist_out[2][12]),
      .dist_out_bist_write (dist_out[2][11]),
      .dist_out_bist_data  (dist_out[2][10]),
      .dist_out_bist_addr  (dist_out[2][9:1]),
      .dist_out_bist_clear (dist_out[2][0]),
      .res_in_data         (res_in_data[2]),
      .res_in_bist_fail    (res_in_bist_fail[2]),
      .res_out_valid       (res_out_valid[2]),
      .res_out_sof         (res_out_sof[2]),
      .res_out_eol         (res_out_eol[2]),
      .res_out_data        (res_out_data[2]),
      .res_out_bist_fail   (res_out_bist_fail[2]),
      .nbr_w_in_valid      (nbr_w_in[2][24]),
      .nbr_w_in_data       (nbr_w_in[2][23:0]),
      .nbr_w_out_valid     (nbr_w_out[2][24]),
      .nbr_w_out_data      (nbr_w_out[2][23:0]),
      .nbr_e_in_valid      (nbr_e_in[2][24]),
      .nbr_e_in_data       (nbr_e_in[2][23:0]),
      .nbr_e_out_valid     (nbr_e_out[2][24]),
      .nbr_e_out_data      (nbr_e_out[2][23:0])
    );
  end else begin : g_no_stripe2
    assign lane_rst_n[2]        = 1'b0;
    assign dist_out[2]          = '0;
    assign res_out_valid[2]     = 1'b0;
    assign res_out_sof[2]       = 1'b0;
    assign res_out_eol[2]       = 1'b0;
    assign res_out_data[2]      = '0;
    assign res_out_bist_fail[2] = '0;
    assign nbr_w_out[2]         = '0;
    assign nbr_e_out[2]         = '0;
    assign lane_scan_out[2]     = '0;
  end

  if (LANES > 3) begin : g_stripe3
    glm_reset_pipe #(
      .STAGES (FIRST_RESET_STAGES)
    ) u_reset_pipe3 (
      .clk        (clk_pix),
      .rst_n      (rst_pix_n),
      .test_mode  (test_mode),
      .lane_rst_n (lane_rst_n[3])
    );

    glm_lane u_lane3 (
      .clk_pix             (clk_pix),
      .rst_n               (lane_rst_n[3]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             (scan_in[19:15]),
      .scan_out            (lane_scan_out[3]),
      .edge_west           (1'b0),
      .edge_east           (1'b1),
      .dist_in_valid       (dist_in_valid[3]),
      .dist_in_sof         (dist_in_sof[3]),
      .dist_in_eol         (dist_in_eol[3]),
      .dist_in_eof         (dist_in_eof[3]),
      .dist_in_abort       (dist_in_abort[3]),
      .dist_in_data        (dist_in_data[3]),
      .dist_in_guard       (dist_in_guard[3]),
      .dist_in_cfg_valid   (dist_in_cfg_valid[3]),
      .dist_in_cfg_data    (dist_in_cfg_data[3]),
      .dist_in_bist_mode   (dist_in_bist_mode[3]),
      .dist_in_bist_valid  (dist_in_bist_valid[3]),
      .dist_in_bist_write  (dist_in_bist_write[3]),
      .dist_in_bist_data   (dist_in_bist_data[3]),
      .dist_in_bist_addr   (dist_in_bist_addr[3]),
      .dist_in_bist_clear  (dist_in_bist_clear[3]),
      .dist_out_valid      (dist_out[3][83]),
      .dist_out_sof        (dist_out[3][82]),
      .dist_out_eol        (dist_out[3][81]),
      .dist_out_eof        (dist_out[3][80]),
      .dist_out_abort      (dist_out[3][79]),
      .dist_out_data       (dist_out[3][78:47]),
      .dist_out_guard      (dist_out[3][46:31]),
      .dist_out_cfg_valid  (dist_out[3][30]),
      .dist_out_cfg_data   (dist_out[3][29:14]),
      .dist_out_bist_mode  (dist_out[3][13]),
      .dist_out_bist_valid (dist_out[3][12]),
      .dist_out_bist_write (dist_out[3][11]),
      .dist_out_bist_data  (dist_out[3][10]),
      .dist_out_bist_addr  (dist_out[3][9:1]),
      .dist_out_bist_clear (dist_out[3][0]),
      .res_in_data         (res_in_data[3]),
      .res_in_bist_fail    (res_in_bist_fail[3]),
      .res_out_valid       (res_out_valid[3]),
      .res_out_sof         (res_out_sof[3]),
      .res_out_eol         (res_out_eol[3]),
      .res_out_data        (res_out_data[3]),
      .res_out_bist_fail   (res_out_bist_fail[3]),
      .nbr_w_in_valid      (nbr_w_in[3][24]),
      .nbr_w_in_data       (nbr_w_in[3][23:0]),
      .nbr_w_out_valid     (nbr_w_out[3][24]),
      .nbr_w_out_data      (nbr_w_out[3][23:0]),
      .nbr_e_in_valid      (nbr_e_in[3][24]),
      .nbr_e_in_data       (nbr_e_in[3][23:0]),
      .nbr_e_out_valid     (nbr_e_out[3][24]),
      .nbr_e_out_data      (nbr_e_out[3][23:0])
    );
  end else begin : g_no_stripe3
    assign lane_rst_n[3]        = 1'b0;
    assign dist_out[3]          = '0;
    assign res_out_valid[3]     = 1'b0;
    assign res_out_sof[3]       = 1'b0;
    assign res_out_eol[3]       = 1'b0;
    assign res_out_data[3]      = '0;
    assign res_out_bist_fail[3] = '0;
    assign nbr_w_out[3]         = '0;
    assign nbr_e_out[3]         = '0;
    assign lane_scan_out[3]     = '0;
  end

  // With three lanes the south chain has no first lane, so this register
  // stands in for its one cycle of pass-through and keeps u_lane2 in step
  // with u_lane0.
  if (LANES == 4) begin : g_south_lane
    assign south_second = dist_out[3];
  end else if (LANES == 3) begin : g_south_step
    glm_pipe #(
      .WIDTH (SLOT_WIDTH)
    ) u_stage (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  ({south_chain[DIST_STAGES][131:127], south_chain[DIST_STAGES][126:95],
                  south_chain[DIST_STAGES][62:47], south_chain[DIST_STAGES][30:0]}),
      .out_data (south_second)
    );
  end else begin : g_south_none
    assign south_second = '0;
  end

  // Link between stripes 1 and 2, down the east arm and along the channel
  // to the west strip. Each stage is its own instance so that the floorplan
  // can spread them along the route.
  if (LANES >= 3) begin : g_link_12
    logic [LINK_WIDTH-1:0] eastward [5];
    logic [LINK_WIDTH-1:0] westward [5];

    assign eastward[0] = nbr_e_out[1];
    assign nbr_w_in[2] = eastward[4];
    assign westward[0] = nbr_w_out[2];
    assign nbr_e_in[1] = westward[4];

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_arm0_eastward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (eastward[0]),
      .out_data (eastward[1])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_arm1_eastward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (eastward[1]),
      .out_data (eastward[2])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_west0_eastward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (eastward[2]),
      .out_data (eastward[3])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_west1_eastward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (eastward[3]),
      .out_data (eastward[4])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_west1_westward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (westward[0]),
      .out_data (westward[1])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_west0_westward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (westward[1]),
      .out_data (westward[2])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_arm1_westward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (westward[2]),
      .out_data (westward[3])
    );

    glm_pipe #(
      .WIDTH (LINK_WIDTH)
    ) u_arm0_westward (
      .clk      (clk_pix),
      .rst_n    (rst_pix_n),
      .in_data  (westward[3]),
      .out_data (westward[4])
    );
  end else begin : g_link_12_open
    assign nbr_w_in[2] = '0;
    assign nbr_e_in[1] = '0;
  end

  // BIST fail bits back to the east arm, and the BIST state to the merge
  logic [27:0] west_fail_bits;
  logic        arm_bist_active;
  logic        west_bist_active;

  glm_pipe #(
    .WIDTH (28)
  ) u_fail_west (
    .clk      (clk_pix),
    .rst_n    (rst_pix_n),
    .in_data  ({res_out_bist_fail[2], res_out_bist_fail[0]}),
    .out_data (west_fail_bits)
  );

  glm_pipe #(
    .WIDTH (28)
  ) u_fail_arm (
    .clk      (clk_pix),
    .rst_n    (rst_pix_n),
    .in_data  (west_fail_bits),
    .out_data (lane_fail_bits)
  );

  glm_pipe #(
    .WIDTH (1)
  ) u_bist_active_arm (
    .clk      (clk_pix),
    .rst_n    (rst_pix_n),
    .in_data  (bist_busy),
    .out_data (arm_bist_active)
  );

  glm_pipe #(
    .WIDTH (1)
  ) u_bist_active_west (
    .clk      (clk_pix),
    .rst_n    (rst_pix_n),
    .in_data  (arm_bist_active),
    .out_data (west_bist_active)
  );

  // Result merge, west strip
  glm_result_merge #(
    .SOUTH (LANES >= 3)
  ) u_result_merge (
    .clk         (clk_pix),
    .rst_n       (rst_pix_n),
    .bist_active (west_bist_active),
    .north_valid (res_out_valid[0]),
    .north_sof   (res_out_sof[0]),
    .north_eol   (res_out_eol[0]),
    .north_data  (res_out_data[0]),
    .south_valid (res_out_valid[2]),
    .south_sof   (res_out_sof[2]),
    .south_eol   (res_out_eol[2]),
    .south_data  (res_out_data[2]),
    .res_data    (m_axis_res_tdata),
    .res_valid   (m_axis_res_tvalid),
    .res_last    (m_axis_res_tlast),
    .res_user    (m_axis_res_tuser)
  );

  // Scan
  assign scan_out = {4'b0000, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule

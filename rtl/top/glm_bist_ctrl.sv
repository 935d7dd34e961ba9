// Memory BIST controller. A start from the register file or the TAP is taken only while no test
// runs, no frame is in progress and no beat has been accepted for 2,048 cycles; otherwise it is
// refused. A test clears the lanes' fail bits, raises bist_mode, runs March C- over addresses 0
// to 511 on every SRAM at once through the distribution chains, waits for the last compare to
// come back and captures the fail bits, then lowers bist_mode. bist_mode changes only with at
// least MODE_WAIT idle cycles on both sides.
module glm_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // start requests
  input  logic        register_start,
  input  logic        tap_request,
  output logic        tap_acknowledge,

  // input stage
  input  logic        frame_active,
  input  logic        frame_starting,
  input  logic        beat_accepted,

  // status
  input  logic [27:0] lane_fail_bits,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic        refused,
  output logic [27:0] fail_bits,
  output logic        done_event,
  output logic        refused_event,

  // March commands
  output logic        bist_mode,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_data,
  output logic [8:0]  bist_addr,
  output logic        bist_clear
);

  // MODE_WAIT covers the lanes' rule of four idle cycles. DRAIN_WAIT covers
  // the chain, the lane's read and compare pipeline and the fail-bit return
  // path, with margin.
  localparam logic [6:0] MODE_WAIT  = 7'd7;
  localparam logic [6:0] DRAIN_WAIT = 7'd63;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MODE_ON,
    MARCH,
    DRAIN,
    MODE_OFF
  } phase_t;

  phase_t     phase;
  logic [6:0] wait_count;
  logic [11:0] quiet;
  logic       drained;
  logic       tap_sync;
  logic       tap_start;
  logic       start;
  logic       accept;

  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       two_op;
  logic       down;
  logic       last_address;
  logic       last_op;

  // TAP request
  glm_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_tap_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_request),
    .sync_out (tap_sync)
  );

  // The acknowledge follows the request level and resets to 1, so a
  // request left high across a pixel reset is closed without a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_acknowledge <= 1'b1;
    end else begin
      tap_acknowledge <= tap_sync;
    end
  end

  assign tap_start = tap_sync & ~tap_acknowledge;

  // Drain tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 12'd2048;
    end else if (beat_accepted) begin
      quiet <= '0;
    end else if (!quiet[11]) begin
      quiet <= quiet + 12'd1;
    end
  end

  assign drained = quiet[11];

  // Start rules
  assign start         = register_start | tap_start;
  assign accept        = start & ~busy & ~frame_active & ~frame_starting & drained;
  assign refused_event = start & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      fail      <= 1'b0;
      refused   <= 1'b0;
      fail_bits <= '0;
    end else if (accept) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      fail      <= 1'b0;
      refused   <= 1'b0;
      fail_bits <= '0;
    end else begin
      if (refused_event) begin
        refused <= 1'b1;
      end
      if (phase == DRAIN && wait_count == '0) begin
        fail_bits <= lane_fail_bits;
        fail      <= |lane_fail_bits;
      end
      if (done_event) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign done_event = (phase == MODE_OFF) & (wait_count == '0);

  // March C- order
  assign two_op       = (element != 3'd0) & (element != 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign last_address = down ? (address == 9'd0) : (address == 9'd511);
  assign last_op      = (element == 3'd5) & last_address;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      bist_mode  <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_data  <= 1'b0;
      bist_addr  <= '0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      if (wait_count != '0) begin
        wait_count <= wait_count - 7'd1;
      end
      case (phase)
        IDLE: begin
          if (accept) begin
            phase      <= SETUP;
            wait_count <= MODE_WAIT;
            bist_clear <= 1'b1;
          end
        end
        SETUP: begin
          if (wait_count == '0) begin
            phase      <= MODE_ON;
            wait_count <= MODE_WAIT;
            bist_mode  <= 1'b1;
            element    <= '0;
            address    <= '0;
            second     <= 1'b0;
          end
        end
        MODE_ON: begin
          if (wait_count == '0) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          bist_valid <= 1'b1;
          bist_write <= two_op ? second : (element == 3'd0);
          bist_data  <= two_op & (second ^ ((element == 3'd2) | (element == 3'd4)));
          bist_addr  <= address;
          if (two_op && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_op) begin
              phase      <= DRAIN;
              wait_count <= DRAIN_WAIT;
            end else if (last_address) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        DRAIN: begin
          if (wait_count == '0) begin
            phase      <= MODE_OFF;
            wait_count <= MODE_WAIT;
            bist_mode  <= 1'b0;
          end
        end
        MODE_OFF: begin
          if (wait_count == '0) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule

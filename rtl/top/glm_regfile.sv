// Pixel-domain registers and the pixel side of the register handshake. A request from the bus
// side is executed once, on the first cycle that its synchronized level is seen high, and the
// acknowledge then follows the request level. After a reset the unit stays not ready until the
// bus side has acknowledged an arm request of its own, which the bus side does only once it has
// seen the unit not ready and has dropped its request, so a request raised before the reset is
// never executed.
module glm_regfile #(
  parameter logic [114:0] SET_RESET = '0
) (
  input  logic         clk,
  input  logic         rst_n,

  // register handshake
  input  logic         request,
  input  logic [3:0]   held_index,
  input  logic         held_write,
  input  logic [31:0]  held_wdata,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  output logic         ready,
  output logic         arm_request,
  input  logic         arm_acknowledge,

  // configuration
  output logic [8:0]   shadow_strips_m1,
  output logic [114:0] shadow_set,
  output logic         commit_pending,
  input  logic         commit_taken,

  // counters
  input  logic [15:0]  error_count,
  input  logic [31:0]  discard_count,
  input  logic [15:0]  frame_count,
  output logic         clear_errors,
  output logic         clear_discards,
  output logic         clear_frames,

  // memory BIST
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_refused,
  input  logic [27:0]  bist_fail_bits
);

  localparam logic [3:0] CTRL          = 4'd1;
  localparam logic [3:0] HEIGHT        = 4'd4;
  localparam logic [3:0] INT_TH        = 4'd5;
  localparam logic [3:0] GRAD_TH       = 4'd6;
  localparam logic [3:0] FLAT_TH       = 4'd7;
  localparam logic [3:0] RES_TH_LO     = 4'd8;
  localparam logic [3:0] RES_TH_HI     = 4'd9;
  localparam logic [3:0] ERR_COUNT     = 4'd10;
  localparam logic [3:0] DISCARD_COUNT = 4'd11;
  localparam logic [3:0] FRAME_COUNT   = 4'd12;
  localparam logic [3:0] BIST_CTRL     = 4'd13;
  localparam logic [3:0] BIST_FAIL     = 4'd14;

  logic        request_sync;
  logic        arm_acknowledge_sync;
  logic        arm;
  logic        execute;
  logic        write;
  logic [31:0] read_value;

  // The synchronizer resets to 1 so that a request still high after a
  // reset reads as old, not as a new rising edge.
  glm_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The acknowledge of an arm request left over from before the reset
  // must fall before a new arm request rises, so it resets to 1 too.
  glm_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_arm_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (arm_acknowledge),
    .sync_out (arm_acknowledge_sync)
  );

  // Arming after a reset
  assign arm = arm_request & arm_acknowledge_sync & ~request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      ready       <= ready | arm;
      arm_request <= (arm_request | (~ready & ~arm_acknowledge_sync)) & ~arm;
    end
  end

  // Handshake
  assign execute = ready & request_sync & ~acknowledge;
  assign write   = execute & held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= ready & request_sync;
    end
  end

  // Shadow registers and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_strips_m1 <= '0;
      shadow_set       <= SET_RESET;
      commit_pending   <= 1'b0;
    end else begin
      if (write && held_index == CTRL) begin
        commit_pending <= held_wdata[0];
      end else if (commit_taken) begin
        commit_pending <= 1'b0;
      end
      if (write) begin
        case (held_index)
          HEIGHT:    shadow_strips_m1  <= held_wdata[8:0];
          INT_TH:    shadow_set[23:0]  <= held_wdata[23:0];
          GRAD_TH:   shadow_set[34:24] <= held_wdata[10:0];
          FLAT_TH:   shadow_set[50:35] <= held_wdata[15:0];
          RES_TH_LO: shadow_set[82:51] <= held_wdata;
          RES_TH_HI: shadow_set[114:83] <= held_wdata;
          default:   ;
        endcase
      end
    end
  end

  // Writes with side effects
  assign clear_errors   = write & (held_index == ERR_COUNT);
  assign clear_discards = write & (held_index == DISCARD_COUNT);
  assign clear_frames   = write & (held_index == FRAME_COUNT);
  assign bist_start     = write & (held_index == BIST_CTRL) & held_wdata[0];

  // Read-back
  always_comb begin
    read_value = '0;
    case (held_index)
      CTRL:          read_value[0]     = commit_pending;
      HEIGHT:        read_value[8:0]   = shadow_strips_m1;
      INT_TH:        read_value[23:0]  = shadow_set[23:0];
      GRAD_TH:       read_value[10:0]  = shadow_set[34:24];
      FLAT_TH:       read_value[15:0]  = shadow_set[50:35];
      RES_TH_LO:     read_value        = shadow_set[82:51];
      RES_TH_HI:     read_value        = shadow_set[114:83];
      ERR_COUNT:     read_value[15:0]  = error_count;
      DISCARD_COUNT: read_value        = discard_count;
      FRAME_COUNT:   read_value[15:0]  = frame_count;
      BIST_CTRL:     read_value[3:0]   = {bist_refused, bist_fail, bist_done, bist_busy};
      BIST_FAIL:     read_value[27:0]  = bist_fail_bits;
      default:       read_value        = '0;
    endcase
  end

  // The read data has no reset, so that a read whose acknowledge is already
  // crossing when rst_pix_n is asserted still returns the value it read.
  // It changes only at an execute, which waits for the next request.
  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= read_value;
    end
  end

endmodule

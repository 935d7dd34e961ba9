// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST data register. The BIST register
// captures the BIST status synchronized into tck, and an update with bit 0 set raises a start
// request towards the pixel domain through a request and acknowledge handshake.
module glm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST
  input  logic [31:0] bist_status,
  output logic        start_request,
  input  logic        start_acknowledge
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14E4_7001;
  localparam logic [3:0]  IDCODE       = 4'b0010;
  localparam logic [3:0]  BIST         = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        bypass;
  logic        wide_dr;
  logic [31:0] status_sync;
  logic        acknowledge_sync;
  logic        start_pending;
  logic        start_update;
  logic        raise;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      ir_shift    <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Data registers
  assign wide_dr = (instruction == IDCODE) | (instruction == BIST);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bypass   <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          dr_shift <= (instruction == BIST) ? status_sync : IDCODE_VALUE;
          bypass   <= 1'b0;
        end
        SHIFT_DR: begin
          if (wide_dr) begin
            dr_shift <= {tdi, dr_shift[31:1]};
          end else begin
            bypass <= tdi;
          end
        end
        default: ;
      endcase
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= wide_dr ? dr_shift[0] : bypass;
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST status
  for (genvar i = 0; i < 32; i++) begin : g_status
    glm_sync_bit u_status_sync (
      .clk      (tck),
      .rst_n    (trst_n),
      .async_in (bist_status[i]),
      .sync_out (status_sync[i])
    );
  end

  // Start request
  glm_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (start_acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign start_update = (state == UPDATE_DR) & (instruction == BIST) & dr_shift[0];
  assign raise        = ~start_request & ~acknowledge_sync & (start_pending | start_update);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_pending <= (start_pending | start_update) & ~raise;
      if (raise) begin
        start_request <= 1'b1;
      end else if (acknowledge_sync) begin
        start_request <= 1'b0;
      end
    end
  end

endmodule

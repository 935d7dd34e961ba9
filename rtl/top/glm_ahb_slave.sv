// AHB-Lite subordinate with the bus-clock registers and the bus side of the register handshake.
// ID, STATUS and IRQ_EN answer without wait states. An access to a pixel-domain register holds
// its index and data in flops that no reset clears, raises the request, and waits with hreadyout
// low for the synchronized acknowledge. A new request is raised only once the acknowledge of the
// previous one is seen low, and the synchronizer of the acknowledge resets to 1 so that a
// handshake cut by hresetn is always closed first. After a pixel reset the pixel side asks to be
// armed, and the arm acknowledge is given only once the pixel side is seen not ready and no
// request is up.
module glm_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // bus
  input  logic        hsel,
  input  logic [11:0] haddr,
  // IDLE and BUSY get the same answer, so only bit 1 is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // register handshake
  output logic        request,
  output logic [3:0]  held_index,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        pix_acknowledge,
  input  logic [31:0] pix_read_data,
  input  logic        pix_ready,
  input  logic        pix_arm_request,
  output logic        arm_acknowledge,

  // status from the pixel domain
  input  logic        event_stream_error,
  input  logic        event_pixel_reset,
  input  logic        event_bist_done,
  input  logic        event_bist_refused,
  input  logic        frame_active,
  input  logic        bist_busy,
  input  logic        bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4E47_0100;

  localparam logic [3:0] ID     = 4'd0;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] IRQ_EN = 4'd3;

  typedef enum logic [2:0] {
    IDLE,
    PIX_START,
    PIX_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        arm_sync;
  logic        arm_seen;

  logic        transfer;
  logic [3:0]  index;
  logic        bus_register;
  logic        legal;

  logic [3:0]  access_index;
  logic        access_write;
  logic        bus_access;
  logic        pixel_read;
  logic [31:0] pixel_data;
  logic [3:0]  sticky;
  logic [3:0]  irq_enable;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [31:0] bus_read;

  // Handshake synchronizers
  glm_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_acknowledge),
    .sync_out (acknowledge_sync)
  );

  glm_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_ready),
    .sync_out (ready_sync)
  );

  glm_sync_bit u_arm_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pix_arm_request),
    .sync_out (arm_sync)
  );

  // Arm acknowledge
  // The arm request is taken one cycle later than the ready level, so the
  // not-ready sample that gives the acknowledge was taken after the arm
  // request rose, and cannot be one from before a second pixel reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen        <= 1'b0;
      arm_acknowledge <= 1'b0;
    end else begin
      arm_seen        <= arm_sync;
      arm_acknowledge <= arm_seen & (arm_acknowledge | (~ready_sync & ~request));
    end
  end

  // Address phase decode
  assign transfer     = hsel & hready & htrans[1] & ((state == IDLE) | (state == ERROR_SECOND));
  assign index        = haddr[5:2];
  assign bus_register = (index == ID) | (index == STATUS) | (index == IRQ_EN);
  assign legal        = (hsize == 3'b010) & (haddr[11:6] == '0) & (haddr[1:0] == 2'b00) & (index != 4'd15);

  // Transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      request      <= 1'b0;
      access_index <= '0;
      access_write <= 1'b0;
      bus_access   <= 1'b0;
      pixel_read   <= 1'b0;
      pixel_data   <= '0;
    end else begin
      bus_access <= 1'b0;
      pixel_read <= 1'b0;
      case (state)
        PIX_START: begin
          if (!acknowledge_sync) begin
            if (ready_sync) begin
              request <= 1'b1;
              state   <= PIX_WAIT;
            end else begin
              state <= ERROR_FIRST;
            end
          end
        end
        PIX_WAIT: begin
          if (!ready_sync) begin
            request <= 1'b0;
            state   <= ERROR_FIRST;
          end else if (acknowledge_sync) begin
            request    <= 1'b0;
            pixel_read <= ~access_write;
            pixel_data <= pix_read_data;
            state      <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
          if (transfer) begin
            access_index <= index;
            access_write <= hwrite;
            if (!legal) begin
              state <= ERROR_FIRST;
            end else if (bus_register) begin
              bus_access <= 1'b1;
            end else begin
              state <= PIX_START;
            end
          end
        end
      endcase
    end
  end

  // These flops have no reset on purpose: a pixel-domain write cut by
  // hresetn must keep its index and data until the pixel side has seen the
  // request fall, so the write lands whole or not at all.
  always_ff @(posedge clk) begin
    if (state == PIX_START && !acknowledge_sync && ready_sync) begin
      held_index <= access_index;
      held_write <= access_write;
      held_wdata <= hwdata;
    end
  end

  // Response
  assign hreadyout = (state == IDLE) | (state == ERROR_SECOND);
  assign hresp     = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  // Bus-clock registers
  assign sticky_set   = {event_bist_refused, event_bist_done, event_pixel_reset, event_stream_error};
  assign sticky_clear = (bus_access && access_write && access_index == STATUS) ? hwdata[3:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky     <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (bus_access && access_write && access_index == IRQ_EN) begin
        irq_enable <= hwdata[3:0];
      end
      irq <= |(sticky & irq_enable);
    end
  end

  // Read data
  always_comb begin
    bus_read = '0;
    case (access_index)
      ID:      bus_read = ID_VALUE;
      STATUS:  bus_read = {20'd0, bist_fail, bist_busy, frame_active, ready_sync, 4'd0, sticky};
      IRQ_EN:  bus_read[3:0] = irq_enable;
      default: bus_read = '0;
    endcase
  end

  assign hrdata = pixel_read ? pixel_data : (bus_access ? bus_read : 32'd0);

endmodule

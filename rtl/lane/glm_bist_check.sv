// BIST collar of one SRAM: drives its BIST port from the March command and keeps a sticky fail bit.
module glm_bist_check #(
  parameter int WIDTH        = 32,
  parameter int ADDR_BITS    = 8,
  parameter int READ_LATENCY = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic                 bist_data,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_clear,
  output logic                 sram_req,
  output logic                 sram_write,
  output logic [ADDR_BITS-1:0] sram_addr,
  output logic [WIDTH-1:0]     sram_wdata,
  input  logic [WIDTH-1:0]     sram_rdata,
  output logic                 fail
);

  localparam int GROUPS = (WIDTH + 7) / 8;

  logic                    in_range;
  logic                    pattern;
  logic [READ_LATENCY-1:0] read_pending;
  logic [READ_LATENCY-1:0] expect_pending;
  logic [WIDTH-1:0]        expected;
  logic [GROUPS-1:0]       group_mismatch;
  logic [GROUPS-1:0]       mismatch;
  logic                    compare;

  // Address range
  if (ADDR_BITS == 9) begin : g_full
    assign in_range = 1'b1;
  end else begin : g_half
    assign in_range = ~bist_addr[8];
  end

  // Command register beside the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req   <= 1'b0;
      sram_write <= 1'b0;
      sram_addr  <= '0;
      pattern    <= 1'b0;
    end else begin
      sram_req   <= bist_mode & bist_valid & in_range;
      sram_write <= bist_write;
      sram_addr  <= bist_addr[ADDR_BITS-1:0];
      pattern    <= bist_data;
    end
  end

  assign sram_wdata = {WIDTH{pattern}};

  // Read tracking
  if (READ_LATENCY == 1) begin : g_latency_one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending   <= '0;
        expect_pending <= '0;
      end else begin
        read_pending   <= sram_req & ~sram_write;
        expect_pending <= pattern;
      end
    end
  end else begin : g_latency_more
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending   <= '0;
        expect_pending <= '0;
      end else begin
        read_pending   <= {read_pending[READ_LATENCY-2:0], sram_req & ~sram_write};
        expect_pending <= {expect_pending[READ_LATENCY-2:0], pattern};
      end
    end
  end

  assign expected = {WIDTH{expect_pending[READ_LATENCY-1]}};

  // Compare by byte, then reduce
  always_comb begin
    group_mismatch = '0;
    for (int i = 0; i < WIDTH; i++) begin
      group_mismatch[i / 8] = group_mismatch[i / 8] | (sram_rdata[i] ^ expected[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
      compare  <= 1'b0;
    end else begin
      mismatch <= group_mismatch;
      compare  <= read_pending[READ_LATENCY-1];
    end
  end

  // Sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare && (|mismatch)) begin
      fail <= 1'b1;
    end
  end

endmodule

// The two 256x48 moment banks as one 96-bit memory, with their BIST collars.
module glm_moment_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        test_req;
    logic        test_write;
    logic [7:0]  test_addr;
    logic [47:0] test_wdata;
    logic [47:0] bank_rdata;

    glm_bist_check #(
      .WIDTH        (48),
      .ADDR_BITS    (8),
      .READ_LATENCY (1)
    ) u_bist_check (
      .clk        (clk),
      .rst_n      (rst_n),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_data  (bist_data),
      .bist_addr  (bist_addr),
      .bist_clear (bist_clear),
      .sram_req   (test_req),
      .sram_write (test_write),
      .sram_addr  (test_addr),
      .sram_wdata (test_wdata),
      .sram_rdata (bank_rdata),
      .fail       (bist_fail[b])
    );

    glm_sram_1p256x48 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .request      (req),
      .write        (write),
      .addr         (addr),
      .wdata        (wdata[48*b +: 48]),
      .rdata        (bank_rdata),
      .bist_mode    (bist_mode),
      .bist_request (test_req),
      .bist_write   (test_write),
      .bist_addr    (test_addr),
      .bist_wdata   (test_wdata)
    );

    assign rdata[48*b +: 48] = bank_rdata;
  end

endmodule

// Four-state reset check of ninebark_glm: no control output is unknown after any reset
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime PIX_HALF = 4.0;
  localparam realtime BUS_HALF = 10.0;
  localparam realtime TAP_HALF = 50.0;
  localparam int LINE_BEATS = 128;
  localparam int FRAME_LINES = 8;

  logic         clk_pix = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic [127:0] s_axis_pix_tdata = '0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tlast = 1'b0;
  logic         s_axis_pix_tuser = 1'b0;
  logic [79:0]  m_axis_res_tdata;
  logic         m_axis_res_tvalid;
  logic         m_axis_res_tlast;
  logic         m_axis_res_tuser;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  ninebark_glm dut (.*);

  // Clocks, asynchronous to each other
  initial forever #PIX_HALF clk_pix = ~clk_pix;
  initial begin #3.3; forever #BUS_HALF hclk = ~hclk; end
  initial begin #17.1; forever #TAP_HALF tck = ~tck; end

  // Checks
  // Each output is sampled half a period away from its own clock's rising edge.
  string phase = "power-on";
  int    samples [string];
  int    unknown [string];
  int    result_beats = 0;
  int    read_beats = 0;
  bit    read_phase = 1'b0;
  logic [11:0] read_address;

  task automatic count(input string signal, input bit is_unknown);
    string key = {phase, ": ", signal};
    if (!samples.exists(key)) begin
      samples[key] = 0;
      unknown[key] = 0;
    end
    samples[key]++;
    if (is_unknown) begin
      if (unknown[key] < 3) $error("%s is unknown at %t during %s", signal, $realtime, phase);
      unknown[key]++;
    end
  endtask

  always @(negedge clk_pix) begin
    count("m_axis_res_tvalid", $isunknown(m_axis_res_tvalid));
    count("m_axis_res_tlast", $isunknown(m_axis_res_tlast));
    count("m_axis_res_tuser", $isunknown(m_axis_res_tuser));
    if (m_axis_res_tvalid === 1'b1) begin
      count("m_axis_res_tdata", $isunknown(m_axis_res_tdata));
      result_beats++;
    end
    if (scan_en === 1'b0) count("scan_out", $isunknown(scan_out));
  end

  always @(negedge hclk) begin
    count("ahb_hreadyout", $isunknown(ahb_hreadyout));
    count("ahb_hresp", $isunknown(ahb_hresp));
    count("irq", $isunknown(irq));
    if (read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      if ($isunknown(ahb_hrdata)) $display("reset_x: read of 0x%03h gave %h", read_address, ahb_hrdata);
      count("ahb_hrdata", $isunknown(ahb_hrdata));
      read_beats++;
    end
  end

  // tdo changes on the falling edge, so it is sampled on the rising one.
  always @(posedge tck) count("tdo", $isunknown(tdo));

  // Register bus
  // A read data phase follows an address phase that reads, and ends with hreadyout high.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) read_phase <= 1'b0;
    else if (ahb_hreadyout) begin
      read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hready;
      read_address <= ahb_haddr;
    end
  end

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && hresetn) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && hresetn) @(posedge hclk);
  endtask

  // TAP
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
  endtask

  task automatic tap_shift_dr(input int bits);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < bits; bit_index++) tap_step(bit_index == bits - 1, $urandom_range(1));
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) tap_step(bit_index == 3, code[bit_index]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Pixel stream
  // Frames of one strip, with tvalid high from the first beat to the last.
  bit stream_on = 1'b0;
  int beat = 0;
  always @(posedge clk_pix) begin
    if (stream_on) begin
      s_axis_pix_tvalid <= 1'b1;
      s_axis_pix_tuser <= beat == 0;
      s_axis_pix_tlast <= beat % LINE_BEATS == LINE_BEATS - 1;
      s_axis_pix_tdata <= {$urandom, $urandom, $urandom, $urandom};
      beat <= (beat + 1) % (LINE_BEATS * FRAME_LINES);
    end else begin
      s_axis_pix_tvalid <= 1'b0;
      s_axis_pix_tuser <= 1'b0;
      s_axis_pix_tlast <= 1'b0;
      beat <= 0;
    end
  end

  // Reset release in step with a clock, a little after its rising edge
  task automatic release_pix();
    @(posedge clk_pix);
    #0.5 rst_pix_n = 1'b1;
  endtask

  task automatic release_bus();
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
  endtask

  task automatic release_tap();
    @(posedge tck);
    #0.5 trst_n = 1'b1;
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Power-on: all three resets asserted together on an unknown state, before the first clock edge
    #1;
    rst_pix_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #40;
    fork
      release_pix();
      release_bus();
      release_tap();
    join
    repeat (20) @(posedge hclk);

    // Traffic on every interface
    phase = "traffic";
    bus_transfer(1'b1, 12'h00C, 32'h0000_000F);
    bus_transfer(1'b1, 12'h010, 32'h0000_0000);
    bus_transfer(1'b0, 12'h000, 32'h0);
    bus_transfer(1'b0, 12'h010, 32'h0);
    @(posedge clk_pix);
    stream_on = 1'b1;
    fork
      tap_shift_ir(4'b0010);
      repeat (300) @(posedge clk_pix);
    join

    // Pixel reset alone, in mid-frame, with beats still arriving
    phase = "pixel reset";
    #1.7 rst_pix_n = 1'b0;
    fork
      bus_transfer(1'b0, 12'h014, 32'h0);
      repeat (12) @(posedge clk_pix);
    join
    stream_on = 1'b0;
    release_pix();
    stream_on = 1'b1;
    bus_transfer(1'b0, 12'h008, 32'h0);
    bus_transfer(1'b1, 12'h008, 32'h0000_000F);
    repeat (LINE_BEATS * FRAME_LINES + 1700) @(posedge clk_pix);

    // Bus reset alone, in the middle of a pixel-domain access
    phase = "bus reset";
    fork
      bus_transfer(1'b0, 12'h014, 32'h0);
      begin
        repeat (2) @(posedge hclk);
        #4.1 hresetn = 1'b0;
      end
    join
    repeat (3) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    release_bus();
    bus_transfer(1'b0, 12'h000, 32'h0);
    bus_transfer(1'b0, 12'h014, 32'h0);
    repeat (20) @(posedge hclk);

    // TAP reset alone, in the middle of a data register shift
    phase = "TAP reset";
    fork
      tap_shift_dr(32);
      begin
        repeat (10) @(posedge tck);
        #23.0 trst_n = 1'b0;
      end
    join
    tms = 1'b1;
    repeat (2) @(posedge tck);
    release_tap();
    tap_step(1'b0, 1'b0);
    tap_shift_ir(4'b0010);
    tap_shift_dr(32);
    repeat (20) @(posedge tck);

    // Summary
    foreach (samples[key]) $display("reset_x: %s: %0d samples, %0d unknown", key, samples[key], unknown[key]);
    $display("reset_x: %0d result beats and %0d read data phases checked", result_beats, read_beats);
    if (result_beats == 0) $error("no result beat came out, so the result data went unchecked");
    if (read_beats == 0) $error("no read data phase completed, so the read data went unchecked");
    $display("reset_x bench done");
    $finish;
  end

endmodule

// Fault selection of the SRAM models, one macro of each kind driven directly
module sram_fault_tb;

  localparam int PASSES = 3;

  // Faults of each case, as given by +sram_fault, and what they do here
  typedef struct {
    string name;
    string setting;
    int    stuck_low_bit;
    int    stuck_high_bit;
    int    lost_word;
    real   from_ns;
    real   to_ns;
  } fault_case_t;

  fault_case_t cases[$] = '{
    '{"none", "", -1, -1, -1, 0.0, 1.0e12},
    '{"stuck0", "u_strip_buffer.g_memory[2]:stuck0:5", 5, -1, -1, 0.0, 1.0e12},
    '{"stuck1", "u_classifier.u_line_buffer:stuck1:31", -1, 31, -1, 0.0, 1.0e12},
    '{"lostwrite", "g_bank[1]:lostwrite:17", -1, -1, 17, 0.0, 1.0e12},
    '{"window", "g_memory[2]:stuck0:5:6000:8000,g_bank[1].u_sram:lostwrite:150:1000:3000", 5, -1, 150, 0.0, 0.0},
    '{"other", "u_lane3.u_strip_buffer.g_memory[2]:stuck1:0,g_bank[0].x:lostwrite:3,u_line_buffer.u_sram:stuck0:1",
      -1, -1, -1, 0.0, 1.0e12}
  };

  fault_case_t selected;
  real         stuck_from_ns;
  real         stuck_to_ns;
  real         lost_from_ns;
  real         lost_to_ns;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // Operation of the cycle, the same for all three macros
  logic        bist;
  logic        write;
  logic        read;
  logic        read_on_a;
  logic [8:0]  address;
  logic [47:0] data;
  logic [47:0] junk;
  logic        half;

  // The 256-word macros take the lower half of the address range alone
  assign half = !address[8];

  // Two-port 256x32: writes on A, reads on B or A
  logic [31:0] line_a_dout;
  logic [31:0] line_b_dout;

  if (1) begin : u_classifier
    RM_IHPSG13_2P_256x32_c2_bm_bist u_line_buffer (
      .A_CLK       (clk),
      .A_MEN       (half && !bist && (write || (read && read_on_a))),
      .A_WEN       (half && !bist && write),
      .A_REN       (half && !bist && read && read_on_a),
      .A_ADDR      (bist ? junk[7:0] : address[7:0]),
      .A_DIN       (bist ? junk[31:0] : data[31:0]),
      .A_DLY       (1'b1),
      .A_DOUT      (line_a_dout),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist),
      .A_BIST_MEN  (half && bist && write),
      .A_BIST_WEN  (half && bist && write),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (bist ? address[7:0] : junk[7:0]),
      .A_BIST_DIN  (bist ? data[31:0] : junk[31:0]),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (half && !bist && read && !read_on_a),
      .B_WEN       (1'b0),
      .B_REN       (half && !bist && read && !read_on_a),
      .B_ADDR      (bist ? junk[7:0] : address[7:0]),
      .B_DIN       (junk[31:0]),
      .B_DLY       (1'b1),
      .B_DOUT      (line_b_dout),
      .B_BM        (junk[31:0]),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist),
      .B_BIST_MEN  (half && bist && read),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (half && bist && read),
      .B_BIST_ADDR (bist ? address[7:0] : junk[7:0]),
      .B_BIST_DIN  (junk[31:0]),
      .B_BIST_BM   (junk[31:0])
    );
  end

  // Two single-port 256x48 banks
  logic [47:0] bank_dout [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (half && !bist && (write || read)),
      .A_WEN       (half && !bist && write),
      .A_REN       (half && !bist && read),
      .A_ADDR      (bist ? junk[7:0] : address[7:0]),
      .A_DIN       (bist ? junk : data),
      .A_DLY       (1'b1),
      .A_DOUT      (bank_dout[b]),
      .A_BM        ({48{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist),
      .A_BIST_MEN  (half && bist && (write || read)),
      .A_BIST_WEN  (half && bist && write),
      .A_BIST_REN  (half && bist && read),
      .A_BIST_ADDR (bist ? address[7:0] : junk[7:0]),
      .A_BIST_DIN  (bist ? data : junk),
      .A_BIST_BM   ({48{1'b1}})
    );
  end

  // Single-port 512x32 under the escaped name that the lane's netlist gives it
  logic [31:0] strip_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist \u_strip_buffer.g_memory[2].u_sram.u_sram  (
    .A_CLK       (clk),
    .A_MEN       (!bist && (write || read)),
    .A_WEN       (!bist && write),
    .A_REN       (!bist && read),
    .A_ADDR      (bist ? junk[8:0] : address),
    .A_DIN       (bist ? junk[31:0] : data[31:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (strip_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist),
    .A_BIST_MEN  (bist && (write || read)),
    .A_BIST_WEN  (bist && write),
    .A_BIST_REN  (bist && read),
    .A_BIST_ADDR (bist ? address : junk[8:0]),
    .A_BIST_DIN  (bist ? data[31:0] : junk[31:0]),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Expected contents, with the selected faults applied
  logic [31:0] line_expected [256];
  logic [47:0] bank_expected [2][256];
  logic [31:0] strip_expected [512];
  logic [31:0] line_written [256];
  logic [47:0] bank_written [2][256];
  logic [31:0] strip_written [512];

  int reads;
  int wrong;
  int stuck_reads;
  int lost_writes;
  int stale_reads;

  function automatic bit acts(real from_ns, real to_ns);
    real now_ns = $realtime / 1ns;
    return now_ns >= from_ns && now_ns < to_ns;
  endfunction

  function automatic logic [47:0] pattern(int pass, int word);
    logic [47:0] value = {word[15:0], 16'(word * 40503 + pass * 977), 16'(~word ^ (pass << 9))};
    return (pass % 2 == 1) ? ~value : value;
  endfunction

  // Expected read data: the stored word with the stuck bits of the moment
  function automatic logic [47:0] with_stuck(logic [47:0] stored, logic [47:0] written, int low_bit,
                                             int high_bit);
    logic [47:0] value = stored;
    if (low_bit >= 0 && acts(stuck_from_ns, stuck_to_ns)) begin
      value[low_bit] = 1'b0;
    end
    if (high_bit >= 0 && acts(stuck_from_ns, stuck_to_ns)) begin
      value[high_bit] = 1'b1;
    end
    if (value != stored) begin
      stuck_reads++;
    end
    if (stored != written) begin
      stale_reads++;
    end
    return value;
  endfunction

  task automatic check(string where, int word, logic [47:0] seen, logic [47:0] expected);
    reads++;
    if (seen !== expected) begin
      wrong++;
      if (wrong <= 10) begin
        $display("sram fault test: %s word %0d at %0t: read %h, expected %h", where, word, $realtime, seen,
                 expected);
      end
    end
  endtask

  initial begin
    string name;
    string setting;
    bit    found;
    logic [47:0] line_value;
    logic [47:0] bank_value [2];
    logic [47:0] strip_value;

    if (!$value$plusargs("case=%s", name)) begin
      name = "none";
    end
    foreach (cases[i]) begin
      if (cases[i].name == name) begin
        selected = cases[i];
        found = 1'b1;
      end
    end
    if (!found) begin
      $fatal(1, "sram fault test: unknown case %s", name);
    end
    if (!$value$plusargs("sram_fault=%s", setting)) begin
      setting = "";
    end
    if (setting != selected.setting) begin
      $fatal(1, "sram fault test: case %s runs with +sram_fault=%s, not '%s'", name, selected.setting, setting);
    end
    stuck_from_ns = (name == "window") ? 6000.0 : selected.from_ns;
    stuck_to_ns = (name == "window") ? 8000.0 : selected.to_ns;
    lost_from_ns = (name == "window") ? 1000.0 : selected.from_ns;
    lost_to_ns = (name == "window") ? 3000.0 : selected.to_ns;

    bist = 1'b0;
    write = 1'b0;
    read = 1'b0;
    read_on_a = 1'b0;
    address = '0;
    data = '0;
    junk = '0;

    // Each pass writes every word, then reads every word. The second pass goes through the BIST ports,
    // the third reads the two-port macro on its port A.
    for (int pass = 0; pass < PASSES; pass++) begin
      // The BIST enable changes with two free cycles on each side, as the datasheets ask
      @(negedge clk);
      write = 1'b0;
      read = 1'b0;
      repeat (2) @(negedge clk);
      bist = (pass == 1);
      repeat (2) @(negedge clk);
      for (int word = 0; word < 512; word++) begin
        @(negedge clk);
        write = 1'b1;
        read = 1'b0;
        address = 9'(word);
        data = pattern(pass, word);
        junk = {16'($urandom), $urandom};
        @(posedge clk);
        if (word < 256) begin
          line_written[word] = data[31:0];
          line_expected[word] = data[31:0];
          bank_written[0][word] = data;
          bank_expected[0][word] = data;
          bank_written[1][word] = data;
          if (word == selected.lost_word && acts(lost_from_ns, lost_to_ns)) begin
            lost_writes++;
          end else begin
            bank_expected[1][word] = data;
          end
        end
        strip_written[word] = data[31:0];
        strip_expected[word] = data[31:0];
      end
      for (int word = 0; word < 512; word++) begin
        @(negedge clk);
        write = 1'b0;
        read = 1'b1;
        read_on_a = (pass == 2);
        address = 9'(word);
        junk = {16'($urandom), $urandom};
        @(posedge clk);
        #1;
        if (word < 256) begin
          line_value = with_stuck(48'(line_expected[word]), 48'(line_written[word]), -1, selected.stuck_high_bit);
          check("line buffer", word, 48'(read_on_a ? line_a_dout : line_b_dout), line_value);
          for (int b = 0; b < 2; b++) begin
            bank_value[b] = with_stuck(bank_expected[b][word], bank_written[b][word], -1, -1);
            check($sformatf("bank %0d", b), word, bank_dout[b], bank_value[b]);
          end
        end
        strip_value = with_stuck(48'(strip_expected[word]), 48'(strip_written[word]), selected.stuck_low_bit, -1);
        check("strip buffer", word, 48'(strip_dout), strip_value);
      end
    end

    // The output holds the last read while no read follows
    @(negedge clk);
    read = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check("strip buffer, held", 511, 48'(strip_dout),
          with_stuck(48'(strip_expected[511]), 48'(strip_written[511]), selected.stuck_low_bit, -1));

    // A case with a fault must have shown it, and a case without one must not
    if (wrong == 0 && name != "none" && name != "other" && stuck_reads == 0 && stale_reads == 0) begin
      $display("sram fault test: case %s never shows its fault", name);
      wrong++;
    end
    $display("sram fault test: case %s, %0d reads, %0d with stuck bits, %0d lost writes, %0d stale reads, %0d wrong",
             name, reads, stuck_reads, lost_writes, stale_reads, wrong);
    if (wrong == 0) begin
      $display("sram fault test: PASS %s", name);
    end else begin
      $display("sram fault test: FAIL %s", name);
    end
    $finish;
  end

endmodule

// Usage checks of the SRAM models, one two-port and one single-port macro driven directly
module sram_usage_tb;

  localparam real PERIOD_NS = 8.0;

  // Case of the run (+case) and the model's expected reaction
  string case_name;
  bit    a_first;

  logic        a_clock = 1'b0;
  logic        b_clock = 1'b0;
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic        a_read = 1'b0;
  logic [7:0]  a_address = '0;
  logic [31:0] a_data = '0;
  logic        a_delay = 1'b1;
  logic [31:0] a_dout;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic        b_read = 1'b0;
  logic [7:0]  b_address = '0;
  logic [31:0] b_data = '0;
  logic        b_delay = 1'b1;
  logic [31:0] b_dout;
  logic        bist = 1'b0;

  // Two-port macro, functional and BIST ports driven alike
  RM_IHPSG13_2P_256x32_c2_bm_bist u_two_port (
    .A_CLK       (a_clock),
    .A_MEN       (a_enable && !bist),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (a_delay),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clock),
    .A_BIST_EN   (bist),
    .A_BIST_MEN  (a_enable && bist),
    .A_BIST_WEN  (a_write),
    .A_BIST_REN  (a_read),
    .A_BIST_ADDR (a_address),
    .A_BIST_DIN  (a_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clock),
    .B_MEN       (b_enable && !bist),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (b_delay),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clock),
    .B_BIST_EN   (bist),
    .B_BIST_MEN  (b_enable && bist),
    .B_BIST_WEN  (b_write),
    .B_BIST_REN  (b_read),
    .B_BIST_ADDR (b_address),
    .B_BIST_DIN  (b_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Single-port macro on port A's controls
  logic [47:0] single_dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_single_port (
    .A_CLK       (a_clock),
    .A_MEN       (a_enable && !bist),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       ({16'h0, a_data}),
    .A_DLY       (a_delay),
    .A_DOUT      (single_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (a_clock),
    .A_BIST_EN   (bist),
    .A_BIST_MEN  (a_enable && bist),
    .A_BIST_WEN  (a_write),
    .A_BIST_REN  (a_read),
    .A_BIST_ADDR (a_address),
    .A_BIST_DIN  ({16'h0, a_data}),
    .A_BIST_BM   ({48{1'b1}})
  );

  int wrong = 0;

  // One edge of both clocks at the same simulation time. The second clock rises from a process that the first
  // clock's edge starts, so the model sees the two edges in the order of the case (+a_first or +b_first). The
  // two-state simulator loses port A's write when port B's clock follows it this way, so it runs +b_first only.
  logic tick = 1'b0;

  always @(posedge tick) begin
    if (a_first) begin
      a_clock = 1'b1;
    end else begin
      b_clock = 1'b1;
    end
  end

  always @(posedge a_clock) begin
    if (a_first) begin
      b_clock = 1'b1;
    end
  end

  always @(posedge b_clock) begin
    if (!a_first) begin
      a_clock = 1'b1;
    end
  end

  task automatic edge_both();
    #(PERIOD_NS / 2.0 * 1ns);
    tick = 1'b1;
    #(PERIOD_NS / 2.0 * 1ns);
    tick = 1'b0;
    a_clock = 1'b0;
    b_clock = 1'b0;
  endtask

  task automatic idle();
    a_enable = 1'b0;
    b_enable = 1'b0;
    a_write = 1'b0;
    b_write = 1'b0;
    a_read = 1'b0;
    b_read = 1'b0;
  endtask

  task automatic write_a(input logic [7:0] address, input logic [31:0] data);
    idle();
    a_enable = 1'b1;
    a_write = 1'b1;
    a_address = address;
    a_data = data;
    edge_both();
  endtask

  task automatic expect_word(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      $display("sram usage test: %s gave %h, expected %h", what, seen, expected);
      wrong++;
    end
  endtask

  // The reading port's word after a conflict must not be the old one
  task automatic expect_undefined(string what, logic [31:0] seen, logic [31:0] old_word);
    if (seen === old_word) begin
      $display("sram usage test: %s gave the old word %h after a conflict", what, seen);
      wrong++;
    end else begin
      $display("sram usage test: %s gave %h after a conflict, not the old word %h", what, seen, old_word);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "sram usage test: no +case");
    end
    a_first = $test$plusargs("a_first");
    if (a_first == $test$plusargs("b_first")) begin
      $fatal(1, "sram usage test: give +a_first or +b_first");
    end

    // A gated clock: an access at the first edge, the BIST enable changing a whole cycle later while the clock
    // stays low for 20 cycles, then a BIST read. The first two rising edges are 22 cycles apart here.
    if (case_name == "gated") begin
      write_a(8'd5, 32'h0000_0005);
      idle();
      #(PERIOD_NS / 2.0 * 1ns);
      bist = 1'b1;
      #(20.0 * PERIOD_NS * 1ns);
      edge_both();
      a_enable = 1'b1;
      a_read = 1'b1;
      a_address = 8'd5;
      edge_both();
      expect_word("port A BIST read of word 5", a_dout, 32'h0000_0005);
      idle();
    end

    // Words 5 and 6 of both macros hold known data
    write_a(8'd5, 32'h0000_0005);
    write_a(8'd6, 32'h0000_0006);
    idle();
    edge_both();

    case (case_name)
      "gated": begin
      end

      // Legal use, which no check may report: both ports read one word at one edge, one port writes a word
      // that the other reads at the next edge, and BIST_EN changes with a free cycle on both sides.
      "legal": begin
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd5;
        b_enable = 1'b1;
        b_read = 1'b1;
        b_address = 8'd5;
        edge_both();
        expect_word("port A read of word 5", a_dout, 32'h0000_0005);
        expect_word("port B read of word 5", b_dout, 32'h0000_0005);
        write_a(8'd5, 32'h5555_0005);
        idle();
        b_enable = 1'b1;
        b_read = 1'b1;
        b_address = 8'd5;
        a_enable = 1'b1;
        a_write = 1'b1;
        a_address = 8'd6;
        a_data = 32'h6666_0006;
        edge_both();
        expect_word("port B read of word 5 beside a write of word 6", b_dout, 32'h5555_0005);
        idle();
        edge_both();
        edge_both();
        #1;
        bist = 1'b1;
        edge_both();
        edge_both();
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd6;
        edge_both();
        expect_word("port A BIST read of word 6", a_dout, 32'h6666_0006);
        idle();
        edge_both();
        edge_both();
        #1;
        bist = 1'b0;
        edge_both();
        edge_both();
      end

      // Port A writes the word that port B reads at the same edge
      "a_write_b_read": begin
        a_enable = 1'b1;
        a_write = 1'b1;
        a_address = 8'd5;
        a_data = 32'h0A0A_0005;
        b_enable = 1'b1;
        b_read = 1'b1;
        b_address = 8'd5;
        edge_both();
        expect_undefined("port B read of word 5", b_dout, 32'h0000_0005);
      end

      // Port B writes the word that port A reads at the same edge
      "b_write_a_read": begin
        b_enable = 1'b1;
        b_write = 1'b1;
        b_address = 8'd6;
        b_data = 32'h0B0B_0006;
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd6;
        edge_both();
        expect_undefined("port A read of word 6", a_dout, 32'h0000_0006);
      end

      // Both ports write one word at the same edge, which is left undefined
      "both_write": begin
        a_enable = 1'b1;
        a_write = 1'b1;
        a_address = 8'd5;
        a_data = 32'h0A0A_0005;
        b_enable = 1'b1;
        b_write = 1'b1;
        b_address = 8'd5;
        b_data = 32'h0B0B_0005;
        edge_both();
        idle();
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd5;
        edge_both();
        if (a_dout === 32'h0A0A_0005 || a_dout === 32'h0B0B_0005 || a_dout === 32'h0000_0005) begin
          $display("sram usage test: word 5 holds %h after both ports wrote it", a_dout);
          wrong++;
        end else begin
          $display("sram usage test: word 5 holds %h after both ports wrote it, neither written word", a_dout);
        end
      end

      // An access with A_DLY at 0, seen by both macros, and one with B_DLY at 0
      "delay_a": begin
        a_delay = 1'b0;
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd5;
        edge_both();
      end
      "delay_b": begin
        b_delay = 1'b0;
        b_enable = 1'b1;
        b_read = 1'b1;
        b_address = 8'd5;
        edge_both();
      end

      // BIST_EN rises half a cycle after an access, or an access follows half a cycle after it rises
      "bist_before": begin
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd5;
        edge_both();
        idle();
        #1;
        bist = 1'b1;
        edge_both();
        edge_both();
      end
      "bist_after": begin
        idle();
        edge_both();
        #1;
        bist = 1'b1;
        a_enable = 1'b1;
        a_read = 1'b1;
        a_address = 8'd5;
        edge_both();
      end

      default: begin
        $fatal(1, "sram usage test: unknown case %s", case_name);
      end
    endcase

    if (wrong == 0) begin
      $display("sram usage test: PASS %s", case_name);
    end else begin
      $display("sram usage test: FAIL %s, %0d wrong", case_name, wrong);
    end
    $finish;
  end

endmodule

// Two-entry queue of partial pools, kept as a ring of two registers with a read pointer.
module glm_fit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [98:0] data,
  input  logic        pop,
  output logic [1:0]  count,
  output logic [98:0] head
);

  logic [98:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (clear) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    glm_fit_register #(
      .WIDTH (99)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (push && write_pointer == 1'(e)),
      .data    (data),
      .q       (entry[e])
    );
  end

  assign head = entry[read_pointer];

  // Checks, off in reset and while the queue clears
  logic checks_on;

  assign checks_on = rst_n && !clear;

  assert property (@(posedge clk) disable iff (!checks_on) !(push && !pop && count == 2'd2))
    else $error("glm_fit_queue: push into a full queue");

  assert property (@(posedge clk) disable iff (!checks_on) !(pop && count == 2'd0))
    else $error("glm_fit_queue: pop from an empty queue");

endmodule

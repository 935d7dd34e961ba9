// Fault for the reset check: irq unknown for a few cycles after the bus reset
module reset_x_irq_unknown;
  initial begin
    wait (reset_x_tb.phase == "bus reset");
    wait (reset_x_tb.hresetn === 1'b0);
    wait (reset_x_tb.hresetn === 1'b1);
    repeat (2) @(posedge reset_x_tb.hclk);
    force reset_x_tb.irq = 1'bx;
    repeat (3) @(posedge reset_x_tb.hclk);
    release reset_x_tb.irq;
  end
endmodule

bind reset_x_tb reset_x_irq_unknown fault ();

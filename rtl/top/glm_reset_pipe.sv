// Release pipeline for the pixel reset of one lane.
module glm_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic lane_rst_n
);

  logic [STAGES-1:0] release_shift;

  // Assertion reaches the lane at once through the asynchronous clear, and
  // the release follows STAGES clock edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_shift <= '0;
    end else begin
      release_shift <= {release_shift[STAGES-2:0], 1'b1};
    end
  end

  // Test mode bypass, so that scan shift through these registers cannot reset the lane
  assign lane_rst_n = test_mode ? rst_n : release_shift[STAGES-1];

endmodule

// Result merge register at the west edge.
module glm_result_merge #(
  parameter bit SOUTH = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  input  logic        north_valid,
  input  logic        north_sof,
  input  logic        north_eol,
  input  logic [39:0] north_data,
  input  logic        south_valid,
  input  logic        south_sof,
  input  logic        south_eol,
  input  logic [39:0] south_data,

  output logic [79:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  output logic        res_user
);

  logic valid;

  // The chains run in step, so the north chain alone gives the markers.
  assign valid = north_valid & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data  <= '0;
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_user  <= 1'b0;
    end else begin
      res_data  <= {south_data, north_data};
      res_valid <= valid;
      res_last  <= valid & north_eol;
      res_user  <= valid & north_sof;
    end
  end

  // Chain alignment
  if (SOUTH) begin : g_south_check
    always_ff @(posedge clk) begin
      if (rst_n && (north_valid || south_valid)) begin
        assert ({south_valid, south_sof, south_eol} == {north_valid, north_sof, north_eol})
          else $error("result chains out of step");
      end
    end
  end else begin : g_south_unused
    logic unused;
    assign unused = ^{south_valid, south_sof, south_eol};
  end

endmodule

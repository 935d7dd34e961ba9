// Fit table: the fit bank collects the gains and offsets of the strip being fitted, and the whole
// bank moves to the correction bank at the edge that brings beat 0 of that strip to the corrector,
// so strip s + 1 is fitted while strip s is corrected. The lookup first takes the row of the
// corrector's group, which stays for 32 beats, and then the entry of each pixel's label.
module glm_fit_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // results by index {group, region}
  input  logic        gain_write,
  input  logic [4:0]  gain_tag,
  input  logic [15:0] gain_value,
  input  logic        offset_write,
  input  logic [4:0]  offset_tag,
  input  logic [15:0] offset_value,
  input  logic        take,

  // lookup
  input  logic [1:0]  lookup_group,
  input  logic [2:0]  lookup_label0,
  input  logic [2:0]  lookup_label1,
  output logic [15:0] lookup_gain0,
  output logic [15:0] lookup_offset0,
  output logic [15:0] lookup_gain1,
  output logic [15:0] lookup_offset1
);

  localparam int GROUPS  = 4;
  localparam int REGIONS = 8;

  // Entry {offset, gain} of a group row, region k in bits 32k+31 to 32k
  logic [32*REGIONS-1:0] fit_row [GROUPS];
  logic [32*REGIONS-1:0] corr_row [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar k = 0; k < REGIONS; k++) begin : g_region
      glm_fit_register #(
        .WIDTH (16)
      ) u_fit_gain (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (gain_write && gain_tag == {2'(g), 3'(k)}),
        .data    (gain_value),
        .q       (fit_row[g][32*k +: 16])
      );

      glm_fit_register #(
        .WIDTH (16)
      ) u_fit_offset (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (offset_write && offset_tag == {2'(g), 3'(k)}),
        .data    (offset_value),
        .q       (fit_row[g][32*k+16 +: 16])
      );
    end

    glm_fit_register #(
      .WIDTH (32 * REGIONS)
    ) u_corr_row (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (take),
      .data    (fit_row[g]),
      .q       (corr_row[g])
    );
  end

  // Group row, then label
  logic [32*REGIONS-1:0] row;

  assign row = corr_row[lookup_group];
  assign {lookup_offset0, lookup_gain0} = row[32*lookup_label0 +: 32];
  assign {lookup_offset1, lookup_gain1} = row[32*lookup_label1 +: 32];

endmodule

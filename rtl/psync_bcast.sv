// Broadcast of the read word to the lane groups
//
// The merged word and its flags go through the root register, four quarter
// registers and one group register per four lanes, so every lane sees the
// word at R+5. The quarter register at the east end also drives the pattern
// generator and carries the pass-end flags for the peak search.

module psync_bcast #(
  parameter int LANES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [63:0]               root_in,
  input  logic                      read_valid,
  input  logic                      read_first,
  input  logic                      read_last,
  input  logic                      read_final,
  output logic [LANES/4-1:0][63:0]  group_data,
  output logic [LANES/4-1:0]        group_valid,
  output logic [LANES/4-1:0]        group_first,
  output logic                      word_valid,
  output logic                      word_first,
  output logic                      word_last,
  output logic                      word_final
);

  localparam int GROUPS = LANES / 4;

  logic [63:0]      root_data;
  logic             root_valid;
  logic             root_first;
  logic             root_last;
  logic             root_final;
  logic [3:0][63:0] quarter_data;
  logic [3:0]       quarter_valid;
  logic [3:0]       quarter_first;

  // root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_data  <= '0;
      root_valid <= 1'b0;
      root_first <= 1'b0;
      root_last  <= 1'b0;
      root_final <= 1'b0;
    end else begin
      root_data  <= root_in;
      root_valid <= read_valid;
      root_first <= read_first;
      root_last  <= read_last;
      root_final <= read_final;
    end
  end

  // quarters
  for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quarter_data[quarter]  <= '0;
        quarter_valid[quarter] <= 1'b0;
        quarter_first[quarter] <= 1'b0;
      end else begin
        quarter_data[quarter]  <= root_data;
        quarter_valid[quarter] <= root_valid;
        quarter_first[quarter] <= root_first;
      end
    end
  end

  // pass-end flags beside quarter 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last  <= 1'b0;
      word_final <= 1'b0;
    end else begin
      word_last  <= root_last;
      word_final <= root_final;
    end
  end

  assign word_valid = quarter_valid[0];
  assign word_first = quarter_first[0];

  // groups, each fed by the quarter it lies in
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int QUARTER = group * 4 / GROUPS;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_data[group]  <= '0;
        group_valid[group] <= 1'b0;
        group_first[group] <= 1'b0;
      end else begin
        group_data[group]  <= quarter_data[QUARTER];
        group_valid[group] <= quarter_valid[QUARTER];
        group_first[group] <= quarter_first[QUARTER];
      end
    end
  end

endmodule

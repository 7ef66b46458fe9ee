// Correlator lane for one carrier offset
//
// The four products of the broadcast word are weighted by the lane's four
// pattern taps (+1, -1 or 0) and added to the I and Q accumulators in one
// cycle. The first word of a pass replaces the sums. The magnitude register
// and its copy of the sums follow one cycle later, so the peak search sees a
// finished pass for one cycle after its last word.

module psync_lane (
  input  logic        clk,
  input  logic        acc_clk,
  input  logic        rst_n,
  input  logic [63:0] word,
  input  logic        first,
  input  logic [3:0]  tap_nonzero,
  input  logic [3:0]  tap_negative,
  output logic [24:0] magnitude,
  output logic [23:0] sum_i,
  output logic [23:0] sum_q
);

  logic signed [9:0]  term_i [4];
  logic signed [9:0]  term_q [4];
  logic signed [9:0]  step_i;
  logic signed [9:0]  step_q;
  logic signed [23:0] base_i;
  logic signed [23:0] base_q;
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;
  logic        [23:0] abs_i;
  logic        [23:0] abs_q;

  // sign weighting
  for (genvar j = 0; j < 4; j++) begin : gen_term
    logic signed [9:0] product_i;
    logic signed [9:0] product_q;

    assign product_i = 10'($signed(word[16 * j +: 8]));
    assign product_q = 10'($signed(word[16 * j + 8 +: 8]));
    assign term_i[j] = ~tap_nonzero[j] ? 10'sd0 : (tap_negative[j] ? -product_i : product_i);
    assign term_q[j] = ~tap_nonzero[j] ? 10'sd0 : (tap_negative[j] ? -product_q : product_q);
  end

  assign step_i = term_i[0] + term_i[1] + term_i[2] + term_i[3];
  assign step_q = term_q[0] + term_q[1] + term_q[2] + term_q[3];

  // accumulate, restarted by the first word of a pass
  assign base_i = first ? 24'sd0 : acc_i;
  assign base_q = first ? 24'sd0 : acc_q;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= base_i + 24'(step_i);
      acc_q <= base_q + 24'(step_q);
    end
  end

  // L1 magnitude
  assign abs_i = acc_i[23] ? 24'(-acc_i) : acc_i;
  assign abs_q = acc_q[23] ? 24'(-acc_q) : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      sum_i     <= '0;
      sum_q     <= '0;
    end else begin
      magnitude <= {1'b0, abs_i} + {1'b0, abs_q};
      sum_i     <= acc_i;
      sum_q     <= acc_q;
    end
  end

endmodule

// Peak search over the lanes and passes
//
// Each group register keeps the largest of its four lane magnitudes, and a
// comparator tree over the groups gives the strip maximum one cycle later.
// At the end of every pass the strip maximum replaces the best so far if it
// is larger, so of equal magnitudes the lowest offset stays. The sums of the
// winning lane travel with its magnitude for the phase estimator.

module psync_peak #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0][24:0] lane_magnitude,
  input  logic [LANES-1:0][23:0] lane_i,
  input  logic [LANES-1:0][23:0] lane_q,
  input  logic                   word_last,
  input  logic                   word_final,
  input  logic                   search_start,
  input  logic [7:0]             frame_omin,
  input  logic [24:0]            frame_threshold,
  input  logic                   frame_skip,
  output logic                   result_valid,
  output logic [7:0]             result_offset,
  output logic                   result_lock,
  output logic [24:0]            result_magnitude,
  output logic [23:0]            result_i,
  output logic [23:0]            result_q
);

  function automatic int tree_leaves(input int count);
    int leaves;
    leaves = 1;
    while (leaves < count) begin
      leaves = leaves * 2;
    end
    return leaves;
  endfunction

  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int GROUPS    = LANES / 4;
  localparam int LEAVES    = tree_leaves(GROUPS);
  localparam int LANE_BITS = index_bits(LANES);
  localparam int NODES     = 2 * LEAVES - 1;

  logic [GROUPS-1:0][24:0] group_magnitude;
  logic [GROUPS-1:0][1:0]  group_lane;
  logic [GROUPS-1:0][23:0] group_i;
  logic [GROUPS-1:0][23:0] group_q;

  logic [NODES-1:0][24:0]          node_magnitude;
  logic [NODES-1:0][LANE_BITS-1:0] node_lane;
  logic [NODES-1:0][23:0]          node_i;
  logic [NODES-1:0][23:0]          node_q;

  logic [24:0]          strip_magnitude;
  logic [LANE_BITS-1:0] strip_lane;
  logic [23:0]          strip_i;
  logic [23:0]          strip_q;

  logic [4:0] pass_end;
  logic [5:0] search_end;
  logic       first_pass;
  logic [7:0] pass_base;
  logic [7:0] best_offset;
  logic       best_update;

  // pass-end flags from R+5 to R+10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end   <= '0;
      search_end <= '0;
    end else begin
      pass_end   <= {pass_end[3:0], word_last};
      search_end <= {search_end[4:0], word_last & word_final};
    end
  end

  // group maximum, R+8
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic             lower_pick;
    logic             upper_pick;
    logic             upper_wins;
    logic [24:0]      lower_magnitude;
    logic [24:0]      upper_magnitude;
    logic [1:0]       winner;
    logic [3:0][23:0] four_i;
    logic [3:0][23:0] four_q;

    assign lower_pick      = lane_magnitude[4 * group + 1] > lane_magnitude[4 * group];
    assign upper_pick      = lane_magnitude[4 * group + 3] > lane_magnitude[4 * group + 2];
    assign lower_magnitude = lower_pick ? lane_magnitude[4 * group + 1] : lane_magnitude[4 * group];
    assign upper_magnitude = upper_pick ? lane_magnitude[4 * group + 3] : lane_magnitude[4 * group + 2];
    assign upper_wins      = upper_magnitude > lower_magnitude;
    assign winner          = upper_wins ? {1'b1, upper_pick} : {1'b0, lower_pick};
    assign four_i          = lane_i[4 * group +: 4];
    assign four_q          = lane_q[4 * group +: 4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_magnitude[group] <= '0;
        group_lane[group]      <= '0;
        group_i[group]         <= '0;
        group_q[group]         <= '0;
      end else begin
        group_magnitude[group] <= upper_wins ? upper_magnitude : lower_magnitude;
        group_lane[group]      <= winner;
        group_i[group]         <= four_i[winner];
        group_q[group]         <= four_q[winner];
      end
    end
  end

  // Strip maximum, R+9, in one cycle across the strip. The tree pairs
  // neighbouring groups first, and it is padded to a power of two with zero
  // leaves on the high side, which never win a tie against a real group.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : gen_leaf
    if (leaf < GROUPS) begin : gen_used
      assign node_magnitude[LEAVES - 1 + leaf] = group_magnitude[leaf];
      assign node_lane[LEAVES - 1 + leaf]      = LANE_BITS'(4 * leaf) | LANE_BITS'(group_lane[leaf]);
      assign node_i[LEAVES - 1 + leaf]         = group_i[leaf];
      assign node_q[LEAVES - 1 + leaf]         = group_q[leaf];
    end else begin : gen_pad
      assign node_magnitude[LEAVES - 1 + leaf] = '0;
      assign node_lane[LEAVES - 1 + leaf]      = '0;
      assign node_i[LEAVES - 1 + leaf]         = '0;
      assign node_q[LEAVES - 1 + leaf]         = '0;
    end
  end

  for (genvar node = 0; node < LEAVES - 1; node++) begin : gen_node
    logic upper_wins;

    assign upper_wins           = node_magnitude[2 * node + 2] > node_magnitude[2 * node + 1];
    assign node_magnitude[node] = upper_wins ? node_magnitude[2 * node + 2] : node_magnitude[2 * node + 1];
    assign node_lane[node]      = upper_wins ? node_lane[2 * node + 2] : node_lane[2 * node + 1];
    assign node_i[node]         = upper_wins ? node_i[2 * node + 2] : node_i[2 * node + 1];
    assign node_q[node]         = upper_wins ? node_q[2 * node + 2] : node_q[2 * node + 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_magnitude <= '0;
      strip_lane      <= '0;
      strip_i         <= '0;
      strip_q         <= '0;
    end else begin
      strip_magnitude <= node_magnitude[0];
      strip_lane      <= node_lane[0];
      strip_i         <= node_i[0];
      strip_q         <= node_q[0];
    end
  end

  // Best over passes, R+10. These registers drive result_magnitude, result_i
  // and result_q, which hold the frame's values from result_valid until the
  // first pass of the next search ends.
  assign best_update = pass_end[4] & (first_pass | (strip_magnitude > result_magnitude));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass       <= 1'b0;
      pass_base        <= '0;
      best_offset      <= '0;
      result_magnitude <= '0;
      result_i         <= '0;
      result_q         <= '0;
    end else begin
      if (search_start) begin
        first_pass <= 1'b1;
        pass_base  <= frame_omin;
      end else if (pass_end[4]) begin
        first_pass <= 1'b0;
        pass_base  <= pass_base + 8'(LANES);
      end
      if (best_update) begin
        best_offset      <= pass_base + 8'(strip_lane);
        result_magnitude <= strip_magnitude;
        result_i         <= strip_i;
        result_q         <= strip_q;
      end
    end
  end

  // result registers, R+11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_offset <= '0;
      result_lock   <= 1'b0;
    end else begin
      result_valid <= search_end[5];
      if (search_end[5]) begin
        result_offset <= best_offset;
        result_lock   <= (result_magnitude >= frame_threshold);
      end else if (frame_skip) begin
        result_lock <= 1'b0;
      end
    end
  end

endmodule

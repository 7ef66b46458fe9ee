// E0 clock gate checks and checks on surviving mutants, bound into psync and its units

`timescale 1ns/1ps

package psync_e0_gate_pkg;

  localparam int KINDS = 15;

  typedef enum int {
    BEAT, PRODUCT, PACKER, WRITE, DIN, COPY, PEAK_GROUP, STRIP, BEST, ROOT, QUARTER,
    BCAST_GROUP, VECTOR, TIMING, REGISTER_WRITE
  } kind_t;

  // per kind, over all its instances
  int unsigned checks [KINDS];
  int unsigned bound [KINDS];
  int unsigned exercised [KINDS];
  int unsigned results;

  function automatic string kind_name(int kind);
    case (kind)
      BEAT:        return "beat";
      PRODUCT:     return "product";
      PACKER:      return "packer";
      WRITE:       return "write";
      DIN:         return "din";
      COPY:        return "copy";
      PEAK_GROUP:  return "peak group";
      STRIP:       return "strip";
      BEST:        return "best";
      ROOT:        return "root";
      QUARTER:     return "quarter";
      BCAST_GROUP: return "broadcast group";
      VECTOR:      return "vector";
      TIMING:      return "timing";
      default:     return "register write";
    endcase
  endfunction

endpackage

// cycles in which one gate instance was checked
module psync_e0_gate_count #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic rst_n,
  input logic check
);

  int unsigned count;

  initial begin
    count = 0;
    psync_e0_gate_pkg::bound[KIND]++;
  end

  always @(posedge clk)
    if (rst_n && check) begin
      if (count == 0) psync_e0_gate_pkg::exercised[KIND]++;
      count++;
      psync_e0_gate_pkg::checks[KIND]++;
    end

endmodule

// Each gated group has a shadow that loads on the free clock from the ungated
// register's D expression, on E0's own signals. Whenever the group's reader
// takes it, the gated register must equal its shadow.

// delay line, operands, products and packer
module psync_e0_diff_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic [47:0] beat_data,
  input logic [47:0] history [16],
  input logic [3:0]  early_select,
  input logic [23:0] late_low,
  input logic [23:0] late_high,
  input logic [13:0] pair_index,
  input logic        operand_valid,
  input logic [12:0] operand_index,
  input logic        operand_upper,
  input logic [47:0] early,
  input logic [47:0] late,
  input logic        product_valid,
  input logic [12:0] product_index,
  input logic        product_upper,
  input logic [49:0] product_i,
  input logic [49:0] product_q,
  input logic [31:0] quantized,
  input logic        wr_valid,
  input logic [12:0] wr_index,
  input logic [31:0] word_low,
  input logic [31:0] word_high
);

  import psync_e0_gate_pkg::*;

  logic [47:0]  shadow_history [16];
  logic [767:0] history_bits;
  logic [767:0] shadow_history_bits;
  logic [47:0]  shadow_early;
  logic [47:0]  shadow_late;
  logic [12:0]  shadow_operand_index;
  logic         shadow_operand_upper;

  logic signed [24:0] shadow_product_i [2];
  logic signed [24:0] shadow_product_q [2];
  logic [12:0]        shadow_product_index;
  logic               shadow_product_upper;

  logic [31:0] shadow_word_low;
  logic [31:0] shadow_word_high;
  logic [12:0] shadow_wr_index;

  // beat stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beat = 0; beat < 16; beat++) begin
        shadow_history[beat] <= '0;
      end
      shadow_early         <= '0;
      shadow_late          <= '0;
      shadow_operand_index <= '0;
      shadow_operand_upper <= 1'b0;
    end else begin
      shadow_history[0] <= beat_valid ? beat_data : history[0];
      for (int beat = 1; beat < 16; beat++) begin
        shadow_history[beat] <= beat_valid ? history[beat - 1] : history[beat];
      end
      shadow_early         <= history[early_select];
      shadow_late          <= {late_high, late_low};
      shadow_operand_index <= {pair_index[13:10] - 4'd1, pair_index[9:1]};
      shadow_operand_upper <= pair_index[0];
    end
  end

  always_comb begin
    for (int beat = 0; beat < 16; beat++) begin
      history_bits[48 * beat +: 48]        = history[beat];
      shadow_history_bits[48 * beat +: 48] = shadow_history[beat];
    end
  end

  // The delay line holds itself without a beat, so it must match in every
  // cycle. The operands are read only under operand_valid.
  beat_gate: assert property (@(posedge clk) disable iff (!rst_n)
      history_bits == shadow_history_bits
      && (!operand_valid || {early, late, operand_index, operand_upper}
                            == {shadow_early, shadow_late, shadow_operand_index, shadow_operand_upper}))
    else $error("E0 gate u_diff.u_beat_gate: %s differs from its ungated shadow",
                $sampled(history_bits) != $sampled(shadow_history_bits) ? "the delay line" : "an operand");

  psync_e0_gate_count #(.KIND(BEAT)) u_beat_count (.clk(clk), .rst_n(rst_n), .check(operand_valid));

  // product stage
  for (genvar lane = 0; lane < 2; lane++) begin : gen_product
    logic signed [11:0] early_i;
    logic signed [11:0] early_q;
    logic signed [11:0] late_i;
    logic signed [11:0] late_q;

    assign early_i = early[24 * lane +: 12];
    assign early_q = early[24 * lane + 12 +: 12];
    assign late_i  = late[24 * lane +: 12];
    assign late_q  = late[24 * lane + 12 +: 12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_product_i[lane] <= '0;
        shadow_product_q[lane] <= '0;
      end else begin
        shadow_product_i[lane] <= early_i * late_i + early_q * late_q;
        shadow_product_q[lane] <= early_q * late_i - early_i * late_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_product_index <= '0;
      shadow_product_upper <= 1'b0;
    end else begin
      shadow_product_index <= operand_index;
      shadow_product_upper <= operand_upper;
    end
  end

  product_gate: assert property (@(posedge clk) disable iff (!rst_n)
      product_valid |-> {product_i, product_q, product_index, product_upper}
                        == {shadow_product_i[1], shadow_product_i[0], shadow_product_q[1],
                            shadow_product_q[0], shadow_product_index, shadow_product_upper})
    else $error("E0 gate u_diff.u_product_gate: products of word %0d differ from their ungated shadow",
                $sampled(product_index));

  psync_e0_gate_count #(.KIND(PRODUCT)) u_product_count (.clk(clk), .rst_n(rst_n), .check(product_valid));

  // packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_word_low  <= '0;
      shadow_word_high <= '0;
      shadow_wr_index  <= '0;
    end else begin
      shadow_word_low  <= (product_valid & ~product_upper) ? quantized : word_low;
      shadow_word_high <= quantized;
      shadow_wr_index  <= product_index;
    end
  end

  // word_low holds itself outside its load condition, so it must match always
  packer_gate: assert property (@(posedge clk) disable iff (!rst_n)
      word_low == shadow_word_low
      && (!wr_valid || {word_high, wr_index} == {shadow_word_high, shadow_wr_index}))
    else $error("E0 gate u_diff.u_packer_gate: word %0d is 0x%08h%08h, ungated 0x%08h%08h",
                $sampled(shadow_wr_index), $sampled(word_high), $sampled(word_low),
                $sampled(shadow_word_high), $sampled(shadow_word_low));

  psync_e0_gate_count #(.KIND(PACKER)) u_packer_count (.clk(clk), .rst_n(rst_n), .check(wr_valid));

endmodule

// bank bus data
module psync_e0_store_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        wr_valid,
  input logic [12:0] wr_index,
  input logic [63:0] wr_data,
  input logic [12:0] dc_word,
  input logic        bus_write,
  input logic [63:0] bus_data
);

  import psync_e0_gate_pkg::*;

  logic [63:0] shadow_bus_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_bus_data <= '0;
    end else begin
      shadow_bus_data[63:16] <= wr_data[63:16];
      shadow_bus_data[15:0]  <= (wr_index == dc_word) ? 16'd0 : wr_data[15:0];
    end
  end

  write_gate: assert property (@(posedge clk) disable iff (!rst_n)
      bus_write |-> bus_data == shadow_bus_data)
    else $error("E0 gate u_store.u_write_gate: bus_data 0x%016h under bus_write, ungated 0x%016h",
                $sampled(bus_data), $sampled(shadow_bus_data));

  psync_e0_gate_count #(.KIND(WRITE)) u_count (.clk(clk), .rst_n(rst_n), .check(bus_write));

endmodule

// din of one bank, as its macro takes it
module psync_e0_bank_checks #(
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [3:0]              bank,
  input logic                    select,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] addr,
  input logic [63:0]             bus_data,
  input logic [63:0]             din
);

  import psync_e0_gate_pkg::*;

  logic [63:0] shadow_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) shadow_din <= '0;
    else        shadow_din <= bus_data;
  end

  din_gate: assert property (@(posedge clk) disable iff (!rst_n)
      select && write |-> din == shadow_din)
    else $error("E0 gate gen_bank[%0d].u_bank.u_din_gate: address %0d written 0x%016h, ungated 0x%016h",
                bank, $sampled(addr), $sampled(din), $sampled(shadow_din));

  psync_e0_gate_count #(.KIND(DIN)) u_count (.clk(clk), .rst_n(rst_n), .check(select && write));

endmodule

// Lane copies, read by the peak search's group registers at pass_end[2]. This
// is bound into psync so that each lane has its index, and it reaches into the
// lanes by name. The magnitude is also checked against the copied sums, since
// the shadow takes it from the lane's own abs_i and abs_q.
module psync_e0_lane_checks #(
  parameter int LANES = 24
) (
  input logic clk,
  input logic rst_n,
  input logic read
);

  import psync_e0_gate_pkg::*;

  function automatic logic [24:0] absolute(logic signed [23:0] value);
    return value < 0 ? 25'(-25'(value)) : 25'(value);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_copy
    logic [24:0] shadow_magnitude;
    logic [23:0] shadow_sum_i;
    logic [23:0] shadow_sum_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_magnitude <= '0;
        shadow_sum_i     <= '0;
        shadow_sum_q     <= '0;
      end else begin
        shadow_magnitude <= {1'b0, gen_lane[lane].u_lane.abs_i} + {1'b0, gen_lane[lane].u_lane.abs_q};
        shadow_sum_i     <= gen_lane[lane].u_lane.acc_i;
        shadow_sum_q     <= gen_lane[lane].u_lane.acc_q;
      end
    end

    copy_gate: assert property (@(posedge clk) disable iff (!rst_n)
        read |-> {gen_lane[lane].u_lane.magnitude, gen_lane[lane].u_lane.sum_i, gen_lane[lane].u_lane.sum_q}
                 == {shadow_magnitude, shadow_sum_i, shadow_sum_q})
      else $error("E0 gate gen_lane[%0d].u_lane.u_copy_gate: magnitude %0d at pass_end[2], ungated %0d",
                  lane, $sampled(gen_lane[lane].u_lane.magnitude), $sampled(shadow_magnitude));

    logic [24:0] sum_magnitude;

    assign sum_magnitude = absolute(gen_lane[lane].u_lane.sum_i) + absolute(gen_lane[lane].u_lane.sum_q);

    magnitude_sum: assert property (@(posedge clk) disable iff (!rst_n)
        read |-> gen_lane[lane].u_lane.magnitude == sum_magnitude)
      else $error("E0 lane gen_lane[%0d].u_lane: magnitude %0d at pass_end[2], |sum_i| + |sum_q| %0d",
                  lane, $sampled(gen_lane[lane].u_lane.magnitude), $sampled(sum_magnitude));

    psync_e0_gate_count #(.KIND(COPY)) u_count (.clk(clk), .rst_n(rst_n), .check(read));
  end

endmodule

// group, strip and best registers of the peak search
module psync_e0_peak_checks #(
  parameter int LANES = 24
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic [4:0]                      pass_end,
  input logic [LANES/4-1:0][24:0]        group_magnitude,
  input logic [LANES/4-1:0][1:0]         group_lane,
  input logic [LANES/4-1:0][23:0]        group_i,
  input logic [LANES/4-1:0][23:0]        group_q,
  input logic [24:0]                     node_magnitude,
  input logic [$clog2(LANES)-1:0]        node_lane,
  input logic [23:0]                     node_i,
  input logic [23:0]                     node_q,
  input logic [24:0]                     strip_magnitude,
  input logic [$clog2(LANES)-1:0]        strip_lane,
  input logic [23:0]                     strip_i,
  input logic [23:0]                     strip_q,
  input logic                            best_update,
  input logic [7:0]                      best_offset_next,
  input logic [7:0]                      best_offset,
  input logic [24:0]                     result_magnitude,
  input logic [23:0]                     result_i,
  input logic [23:0]                     result_q
);

  import psync_e0_gate_pkg::*;

  localparam int GROUPS    = LANES / 4;
  localparam int LANE_BITS = $clog2(LANES);

  logic [24:0]          shadow_strip_magnitude;
  logic [LANE_BITS-1:0] shadow_strip_lane;
  logic [23:0]          shadow_strip_i;
  logic [23:0]          shadow_strip_q;

  logic [7:0]  shadow_best_offset;
  logic [24:0] shadow_result_magnitude;
  logic [23:0] shadow_result_i;
  logic [23:0] shadow_result_q;

  // groups, read by the strip registers at pass_end[3]
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group_check
    logic [24:0] shadow_magnitude;
    logic [1:0]  shadow_lane;
    logic [23:0] shadow_i;
    logic [23:0] shadow_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_magnitude <= '0;
        shadow_lane      <= '0;
        shadow_i         <= '0;
        shadow_q         <= '0;
      end else begin
        shadow_magnitude <= gen_group[group].upper_wins ? gen_group[group].upper_magnitude
                                                        : gen_group[group].lower_magnitude;
        shadow_lane      <= gen_group[group].winner;
        shadow_i         <= gen_group[group].four_i[gen_group[group].winner];
        shadow_q         <= gen_group[group].four_q[gen_group[group].winner];
      end
    end

    group_gate: assert property (@(posedge clk) disable iff (!rst_n)
        pass_end[3] |-> {group_magnitude[group], group_lane[group], group_i[group], group_q[group]}
                        == {shadow_magnitude, shadow_lane, shadow_i, shadow_q})
      else $error("E0 gate u_peak.gen_group[%0d].u_group_gate: magnitude %0d at pass_end[3], ungated %0d",
                  group, $sampled(group_magnitude[group]), $sampled(shadow_magnitude));

    psync_e0_gate_count #(.KIND(PEAK_GROUP)) u_count (.clk(clk), .rst_n(rst_n), .check(pass_end[3]));
  end

  // strip, read at pass_end[4] by best_update and the best registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_strip_magnitude <= '0;
      shadow_strip_lane      <= '0;
      shadow_strip_i         <= '0;
      shadow_strip_q         <= '0;
    end else begin
      shadow_strip_magnitude <= node_magnitude;
      shadow_strip_lane      <= node_lane;
      shadow_strip_i         <= node_i;
      shadow_strip_q         <= node_q;
    end
  end

  strip_gate: assert property (@(posedge clk) disable iff (!rst_n)
      pass_end[4] |-> {strip_magnitude, strip_lane, strip_i, strip_q}
                      == {shadow_strip_magnitude, shadow_strip_lane, shadow_strip_i, shadow_strip_q})
    else $error("E0 gate u_peak.u_strip_gate: magnitude %0d lane %0d at pass_end[4], ungated %0d lane %0d",
                $sampled(strip_magnitude), $sampled(strip_lane), $sampled(shadow_strip_magnitude),
                $sampled(shadow_strip_lane));

  psync_e0_gate_count #(.KIND(STRIP)) u_strip_count (.clk(clk), .rst_n(rst_n), .check(pass_end[4]));

  // best so far, which holds itself outside best_update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_best_offset      <= '0;
      shadow_result_magnitude <= '0;
      shadow_result_i         <= '0;
      shadow_result_q         <= '0;
    end else if (best_update) begin
      shadow_best_offset      <= best_offset_next;
      shadow_result_magnitude <= strip_magnitude;
      shadow_result_i         <= strip_i;
      shadow_result_q         <= strip_q;
    end else begin
      shadow_best_offset      <= best_offset;
      shadow_result_magnitude <= result_magnitude;
      shadow_result_i         <= result_i;
      shadow_result_q         <= result_q;
    end
  end

  best_gate: assert property (@(posedge clk) disable iff (!rst_n)
      {best_offset, result_magnitude, result_i, result_q}
      == {shadow_best_offset, shadow_result_magnitude, shadow_result_i, shadow_result_q})
    else $error("E0 gate u_peak.u_best_gate: offset %0d magnitude %0d, ungated offset %0d magnitude %0d",
                $sampled(best_offset), $sampled(result_magnitude), $sampled(shadow_best_offset),
                $sampled(shadow_result_magnitude));

  psync_e0_gate_count #(.KIND(BEST)) u_best_count (.clk(clk), .rst_n(rst_n), .check(best_update));

endmodule

// root, quarter and group data of the broadcast
module psync_e0_bcast_checks #(
  parameter int LANES = 24
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic [63:0]              root_in,
  input logic [63:0]              root_data,
  input logic                     root_valid,
  input logic [3:0][63:0]         quarter_data,
  input logic [3:0]               quarter_valid,
  input logic [LANES/4-1:0][63:0] group_data,
  input logic [LANES/4-1:0]       group_valid
);

  import psync_e0_gate_pkg::*;

  localparam int GROUPS = LANES / 4;

  logic [63:0] shadow_root_data;

  // root, read by the quarters under root_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) shadow_root_data <= '0;
    else        shadow_root_data <= root_in;
  end

  root_gate: assert property (@(posedge clk) disable iff (!rst_n)
      root_valid |-> root_data == shadow_root_data)
    else $error("E0 gate u_bcast.u_root_gate: root_data 0x%016h under root_valid, ungated 0x%016h",
                $sampled(root_data), $sampled(shadow_root_data));

  psync_e0_gate_count #(.KIND(ROOT)) u_root_count (.clk(clk), .rst_n(rst_n), .check(root_valid));

  // quarters, read by their groups under quarter_valid
  for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter_check
    logic [63:0] shadow_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) shadow_data <= '0;
      else        shadow_data <= root_data;
    end

    quarter_gate: assert property (@(posedge clk) disable iff (!rst_n)
        quarter_valid[quarter] |-> quarter_data[quarter] == shadow_data)
      else $error("E0 gate u_bcast.gen_quarter[%0d].u_quarter_gate: 0x%016h under quarter_valid, ungated 0x%016h",
                  quarter, $sampled(quarter_data[quarter]), $sampled(shadow_data));

    psync_e0_gate_count #(.KIND(QUARTER)) u_count (.clk(clk), .rst_n(rst_n), .check(quarter_valid[quarter]));
  end

  // groups, read by their lanes' accumulators under group_valid
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group_check
    localparam int QUARTER = group * 4 / GROUPS;

    logic [63:0] shadow_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) shadow_data <= '0;
      else        shadow_data <= quarter_data[QUARTER];
    end

    group_gate: assert property (@(posedge clk) disable iff (!rst_n)
        group_valid[group] |-> group_data[group] == shadow_data)
      else $error("E0 gate u_bcast.gen_group[%0d].u_group_gate: 0x%016h under group_valid, ungated 0x%016h",
                  group, $sampled(group_data[group]), $sampled(shadow_data));

    psync_e0_gate_count #(.KIND(BCAST_GROUP)) u_count (.clk(clk), .rst_n(rst_n), .check(group_valid[group]));
  end

endmodule

// CORDIC registers and res_timing, which hold themselves outside their loads
module psync_e0_phase_checks (
  input logic               clk,
  input logic               rst_n,
  input logic               result_valid,
  input logic               rotating,
  input logic               finished,
  input logic               left_half,
  input logic signed [25:0] start_x,
  input logic signed [25:0] start_y,
  input logic signed [25:0] x_shifted,
  input logic signed [25:0] y_shifted,
  input logic [15:0]        step_angle,
  input logic signed [25:0] x,
  input logic signed [25:0] y,
  input logic [15:0]        angle,
  input logic [3:0]         step,
  input logic [15:0]        timing,
  input logic [15:0]        res_timing
);

  import psync_e0_gate_pkg::*;

  logic signed [25:0] shadow_x;
  logic signed [25:0] shadow_y;
  logic [15:0]        shadow_angle;
  logic [3:0]         shadow_step;
  logic [15:0]        shadow_res_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_x     <= '0;
      shadow_y     <= '0;
      shadow_angle <= '0;
      shadow_step  <= '0;
    end else if (result_valid) begin
      shadow_x     <= left_half ? -start_x : start_x;
      shadow_y     <= left_half ? -start_y : start_y;
      shadow_angle <= left_half ? 16'h8000 : 16'h0000;
      shadow_step  <= '0;
    end else if (rotating) begin
      if (y[25]) begin
        shadow_x     <= x - y_shifted;
        shadow_y     <= y + x_shifted;
        shadow_angle <= angle - step_angle;
      end else begin
        shadow_x     <= x + y_shifted;
        shadow_y     <= y - x_shifted;
        shadow_angle <= angle + step_angle;
      end
      shadow_step <= step + 4'd1;
    end else begin
      shadow_x     <= x;
      shadow_y     <= y;
      shadow_angle <= angle;
      shadow_step  <= step;
    end
  end

  vector_gate: assert property (@(posedge clk) disable iff (!rst_n)
      {x, y, angle, step} == {shadow_x, shadow_y, shadow_angle, shadow_step})
    else $error("E0 gate u_phase.u_vector_gate: step %0d angle %0d, ungated step %0d angle %0d",
                $sampled(step), $sampled(angle), $sampled(shadow_step), $sampled(shadow_angle));

  psync_e0_gate_count #(.KIND(VECTOR)) u_vector_count (.clk(clk), .rst_n(rst_n), .check(result_valid | rotating));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) shadow_res_timing <= '0;
    else        shadow_res_timing <= finished ? timing : res_timing;
  end

  timing_gate: assert property (@(posedge clk) disable iff (!rst_n)
      res_timing == shadow_res_timing)
    else $error("E0 gate u_phase.u_timing_gate: res_timing %0d, ungated %0d",
                $sampled(res_timing), $sampled(shadow_res_timing));

  psync_e0_gate_count #(.KIND(TIMING)) u_timing_count (.clk(clk), .rst_n(rst_n), .check(finished));

endmodule

// Every configuration register loads only from a value word that the link
// takes for a write packet to its address. A stray strobe that rewrites the
// same value leaves the registers unchanged, so the strobes are checked.
module psync_e0_cfg_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_in_valid,
  input logic       cfg_in_ready,
  input logic       cfg_in_first,
  input logic [1:0] packet_state,
  input logic [7:0] packet_address,
  input logic       write_control,
  input logic       write_range,
  input logic       write_threshold,
  input logic       write_gains,
  input logic [1:0] write_table,
  input logic [1:0] write_tgain,
  input logic       write_status
);

  import psync_e0_gate_pkg::*;

  localparam int REGISTERS = 9;

  logic [REGISTERS-1:0]      strobe;
  logic [REGISTERS-1:0][7:0] address;
  logic                      value_taken;

  assign strobe  = {write_status, write_tgain, write_table, write_gains, write_threshold, write_range,
                    write_control};
  assign address = {8'h10, 8'h0B, 8'h0A, 8'h09, 8'h08, 8'h04, 8'h03, 8'h02, 8'h01};

  // the second word of a write packet
  assign value_taken = cfg_in_valid && cfg_in_ready && !cfg_in_first && packet_state == 2'd1;

  for (genvar register = 0; register < REGISTERS; register++) begin : gen_register
    register_write: assert property (@(posedge clk) disable iff (!rst_n)
        strobe[register] |-> value_taken && packet_address == address[register])
      else $error("E0 cfg u_cfg: register 0x%02h written without a value word taken for it (address 0x%02h, state %0d)",
                  address[register], $sampled(packet_address), $sampled(packet_state));
  end

  psync_e0_gate_count #(.KIND(REGISTER_WRITE)) u_count (.clk(clk), .rst_n(rst_n), .check(|strobe));

endmodule

// Counts of every kind of check. A line is printed each time the counts have been
// still for 32 cycles, because the bench's pass line must stay last, so the last
// such line of a run holds its totals. At the end, every kind must be bound as
// often as the design has instances of it, and in a run with results every
// instance must have been checked. The lane and bank counts are read from the
// design at the bind, so a level with another store checks its own.
module psync_e0_gate_summary #(
  parameter int LANES = 24,
  parameter int BANKS
) (
  input logic clk,
  input logic rst_n,
  input logic result_valid
);

  import psync_e0_gate_pkg::*;

  localparam int QUIET = 32;

  int unsigned total;
  int unsigned last_total;
  int unsigned printed_total;
  int unsigned quiet;

  function automatic int unsigned instances(int kind);
    case (kind)
      DIN:                     return BANKS;
      COPY:                    return LANES;
      PEAK_GROUP, BCAST_GROUP: return LANES / 4;
      QUARTER:                 return 4;
      default:                 return 1;
    endcase
  endfunction

  function automatic string count_line();
    string line;
    line = "E0 gate checks:";
    for (int kind = 0; kind < KINDS; kind++) begin
      line = {line, $sformatf(" %s %0d", kind_name(kind), checks[kind])};
      if (instances(kind) > 1) line = {line, $sformatf(" in %0d of %0d", exercised[kind], bound[kind])};
      if (kind < KINDS - 1) line = {line, ","};
    end
    return line;
  endfunction

  initial begin
    last_total    = 0;
    printed_total = 0;
    quiet         = 0;
  end

  always @(posedge clk) begin
    if (rst_n && result_valid) results++;
    total = 0;
    for (int kind = 0; kind < KINDS; kind++) total += checks[kind];
    if (total != last_total) begin
      last_total = total;
      quiet      = 0;
    end else if (quiet < QUIET) begin
      quiet++;
      if (quiet == QUIET && total != printed_total) begin
        $display("%s", count_line());
        printed_total = total;
      end
    end
  end

  final begin
    for (int kind = 0; kind < KINDS; kind++) begin
      if (bound[kind] != instances(kind))
        $error("E0 gate checks: %s bound in %0d instances, the design has %0d", kind_name(kind),
               bound[kind], instances(kind));
      else if (results > 0 && exercised[kind] != bound[kind])
        $error("E0 gate checks: %s checked in %0d of %0d instances in a run with %0d results",
               kind_name(kind), exercised[kind], bound[kind], results);
    end
  end

endmodule

bind psync_diff psync_e0_diff_checks u_e0_diff_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .beat_valid    (beat_valid),
  .beat_data     (beat_data),
  .history       (history),
  .early_select  (early_select),
  .late_low      (late_low),
  .late_high     (late_high),
  .pair_index    (pair_index),
  .operand_valid (operand_valid),
  .operand_index (operand_index),
  .operand_upper (operand_upper),
  .early         (early),
  .late          (late),
  .product_valid (product_valid),
  .product_index (product_index),
  .product_upper (product_upper),
  .product_i     ({product_i[1], product_i[0]}),
  .product_q     ({product_q[1], product_q[0]}),
  .quantized     (quantized),
  .wr_valid      (wr_valid),
  .wr_index      (wr_index),
  .word_low      (word_low),
  .word_high     (word_high)
);

bind psync_store psync_e0_store_checks u_e0_store_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .wr_valid  (wr_valid),
  .wr_index  (wr_index),
  .wr_data   (wr_data),
  .dc_word   (DC_WORD),
  .bus_write (bus_write),
  .bus_data  (bus_data)
);

bind psync_bank psync_e0_bank_checks #(.ADDRESS_BITS($bits(addr))) u_e0_bank_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .bank     (BANK),
  .select   (select),
  .write    (write),
  .addr     (addr),
  .bus_data (bus_data),
  .din      (din)
);

bind psync psync_e0_lane_checks #(.LANES(LANES)) u_e0_lane_checks (
  .clk   (clk_core),
  .rst_n (rst_n),
  .read  (u_peak.pass_end[2])
);

bind psync_peak psync_e0_peak_checks #(.LANES(LANES)) u_e0_peak_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .pass_end         (pass_end),
  .group_magnitude  (group_magnitude),
  .group_lane       (group_lane),
  .group_i          (group_i),
  .group_q          (group_q),
  .node_magnitude   (node_magnitude[0]),
  .node_lane        (node_lane[0]),
  .node_i           (node_i[0]),
  .node_q           (node_q[0]),
  .strip_magnitude  (strip_magnitude),
  .strip_lane       (strip_lane),
  .strip_i          (strip_i),
  .strip_q          (strip_q),
  .best_update      (best_update),
  .best_offset_next (pass_base + 8'(strip_lane)),
  .best_offset      (best_offset),
  .result_magnitude (result_magnitude),
  .result_i         (result_i),
  .result_q         (result_q)
);

bind psync_bcast psync_e0_bcast_checks #(.LANES(LANES)) u_e0_bcast_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .root_in       (root_in),
  .root_data     (root_data),
  .root_valid    (root_valid),
  .quarter_data  (quarter_data),
  .quarter_valid (quarter_valid),
  .group_data    (group_data),
  .group_valid   (group_valid)
);

bind psync_phase psync_e0_phase_checks u_e0_phase_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .result_valid (result_valid),
  .rotating     (rotating),
  .finished     (finished),
  .left_half    (left_half),
  .start_x      (start_x),
  .start_y      (start_y),
  .x_shifted    (x_shifted),
  .y_shifted    (y_shifted),
  .step_angle   (step_angle),
  .x            (x),
  .y            (y),
  .angle        (angle),
  .step         (step),
  .timing       (timing),
  .res_timing   (res_timing)
);

bind psync_cfg psync_e0_cfg_checks u_e0_cfg_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .cfg_in_valid    (cfg_in_valid),
  .cfg_in_ready    (cfg_in_ready),
  .cfg_in_first    (cfg_in_first),
  .packet_state    (packet_state),
  .packet_address  (packet_address),
  .write_control   (write_control),
  .write_range     (write_range),
  .write_threshold (write_threshold),
  .write_gains     (write_gains),
  .write_table     (write_table),
  .write_tgain     (write_tgain),
  .write_status    (write_status)
);

bind psync psync_e0_gate_summary #(.LANES(LANES), .BANKS($bits(bank_valid))) u_e0_gate_summary (
  .clk          (clk_core),
  .rst_n        (rst_n),
  .result_valid (result_valid)
);

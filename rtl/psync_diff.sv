// Differential products of the captured symbol
//
// The last sixteen beats are kept in a delay line, and every beat pairs two
// early carriers (bins k, k+1 with k even) with the two carriers Dx bins above
// them. Two complex conjugate multipliers form the products, the quantizer
// rounds and saturates them with the frame's shift, and two beats fill one
// store word. The word leaves three cycles after the beat that completes it.

module psync_diff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [13:0] beat_index,
  input  logic [47:0] beat_data,
  input  logic [5:0]  frame_dx,
  input  logic [3:0]  frame_shift,
  output logic        wr_valid,
  output logic [12:0] wr_index,
  output logic [63:0] wr_data
);

  logic [47:0] history [16];

  logic [3:0]  early_select;
  logic [4:0]  pair_delay;
  logic [13:0] pair_index;
  logic        pair_stored;
  logic [23:0] late_low;
  logic [23:0] late_high;

  logic        operand_valid;
  logic [12:0] operand_index;
  logic        operand_upper;
  logic [47:0] early;
  logic [47:0] late;

  logic               product_valid;
  logic [12:0]        product_index;
  logic               product_upper;
  logic signed [24:0] product_i [2];
  logic signed [24:0] product_q [2];

  logic [31:0] quantized;
  logic [31:0] word_low;
  logic [31:0] word_high;

  // Round half up and saturate to +-127. We shift 2p right by S and then
  // halve it rounding up, which is floor((p + 2^(S-1)) / 2^S) for S > 0 and p
  // for S = 0 and needs a rounding add only eight bits wide.
  function automatic logic [7:0] quantize(input logic signed [24:0] product, input logic [3:0] shift);
    logic signed [25:0] scaled;
    scaled = signed'({product, 1'b0}) >>> shift;
    if (scaled > 26'sd254) begin
      quantize = 8'sd127;
    end else if (scaled < -26'sd255) begin
      quantize = -8'sd127;
    end else begin
      quantize = scaled[8:1] + {7'd0, scaled[0]};
    end
  endfunction

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int beat = 0; beat < 16; beat++) begin
        history[beat] <= '0;
      end
    end else if (beat_valid) begin
      history[0] <= beat_data;
      for (int beat = 1; beat < 16; beat++) begin
        history[beat] <= history[beat - 1];
      end
    end
  end

  // Pair selection. The early pair is ceil(Dx/2) beats back. For odd Dx the
  // late carriers straddle two beats, the upper one of the previous beat and
  // the lower one of this beat.
  assign early_select = 4'((frame_dx - 6'd1) >> 1);
  assign pair_delay   = {1'b0, early_select} + 5'd1;
  assign pair_index   = beat_index - {9'd0, pair_delay};
  assign pair_stored  = (pair_index[13:10] != 4'd0) & (pair_index[13:10] != 4'd15);
  assign late_low     = frame_dx[0] ? history[0][47:24] : beat_data[23:0];
  assign late_high    = frame_dx[0] ? beat_data[23:0] : beat_data[47:24];

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      operand_upper <= 1'b0;
      early         <= '0;
      late          <= '0;
    end else begin
      operand_valid <= beat_valid & pair_stored;
      operand_index <= {pair_index[13:10] - 4'd1, pair_index[9:1]};
      operand_upper <= pair_index[0];
      early         <= history[early_select];
      late          <= {late_high, late_low};
    end
  end

  // conjugate products
  for (genvar lane = 0; lane < 2; lane++) begin : g_product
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
        product_i[lane] <= '0;
        product_q[lane] <= '0;
      end else begin
        product_i[lane] <= early_i * late_i + early_q * late_q;
        product_q[lane] <= early_q * late_i - early_i * late_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
      product_upper <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_index <= operand_index;
      product_upper <= operand_upper;
    end
  end

  // quantizer
  assign quantized[7:0]   = quantize(product_i[0], frame_shift);
  assign quantized[15:8]  = quantize(product_q[0], frame_shift);
  assign quantized[23:16] = quantize(product_i[1], frame_shift);
  assign quantized[31:24] = quantize(product_q[1], frame_shift);

  // Packer. The lower half waits for its word, the upper half only has to be
  // right in the cycle of wr_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid  <= 1'b0;
      wr_index  <= '0;
      word_low  <= '0;
      word_high <= '0;
    end else begin
      wr_valid  <= product_valid & product_upper;
      wr_index  <= product_index;
      word_high <= quantized;
      if (product_valid & ~product_upper) begin
        word_low <= quantized;
      end
    end
  end

  assign wr_data = {word_high, word_low};

endmodule

// Testbench state shared with the bound checkers, and reference arithmetic

`timescale 1ns/1ps

package psync_tb_pkg;

  localparam int BINS           = 32768;
  localparam int BEATS          = 16384;
  localparam int STORE_PRODUCTS = 28672;
  localparam int STORE_WORDS    = 7168;
  localparam int STORE_BASE_BIN = 2048;
  localparam int DC_INDEX       = 14336;
  localparam int DC_WORD        = 3584;
  localparam int TABLE_WORDS    = 512;

  localparam int ANGLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                41, 20, 10, 5, 3, 1, 1, 0};

  typedef struct {
    int          o_star;
    bit          lock;
    int          peak;
    int          c_i;
    int          c_q;
    int          theta;
    int          timing;
    logic [31:0] result;
  } search_result_t;

  // carriers of the symbol being sent
  logic [47:0] symbol [BEATS];

  // products of the armed frame, as the store must hold them
  int          product_i [STORE_PRODUCTS];
  int          product_q [STORE_PRODUCTS];
  logic [63:0] store_image [STORE_WORDS];
  bit          store_image_valid;
  logic [15:0] dc_product;
  int          image_dx;

  // counts kept by the bound checkers
  int store_writes;
  int store_words_checked;
  int dc_checks;
  bit [32:0] dc_dx_checked;
  int diff_words_checked;
  int lock_updates;
  int loop_order_checks;
  int search_starts;
  realtime search_start_time;

  function automatic int sign_extend(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  function automatic int saturate(longint value, longint limit);
    if (value > limit) return int'(limit);
    if (value < -limit) return int'(-limit);
    return int'(value);
  endfunction

  function automatic int sat24(longint value);
    if (value > 64'sd8388607) return 8388607;
    if (value < -64'sd8388608) return -8388608;
    return int'(value);
  endfunction

  // carrier of bin n as {Q, I}
  function automatic void carrier(int bin, output int i_part, output int q_part);
    logic [23:0] word;
    word = bin[0] ? symbol[bin >> 1][47:24] : symbol[bin >> 1][23:0];
    i_part = sign_extend({20'b0, word[11:0]}, 12);
    q_part = sign_extend({20'b0, word[23:12]}, 12);
  endfunction

  function automatic int quantize(longint value, int shift);
    longint rounded;
    rounded = (shift > 0) ? value + (64'sd1 <<< (shift - 1)) : value;
    return saturate(rounded >>> shift, 127);
  endfunction

  // products and store words of the symbol for one Dx and product shift
  function automatic void make_products(int dx, int shift);
    int i1, q1, i2, q2, k;
    for (int s = 0; s < STORE_PRODUCTS; s++) begin
      k = s + STORE_BASE_BIN;
      carrier(k, i1, q1);
      carrier(k + dx, i2, q2);
      product_i[s] = quantize(longint'(i1) * i2 + longint'(q1) * q2, shift);
      product_q[s] = quantize(longint'(q1) * i2 - longint'(i1) * q2, shift);
    end
    for (int w = 0; w < STORE_WORDS; w++)
      for (int j = 0; j < 4; j++)
        store_image[w][16*j +: 16] = {product_q[4*w+j][7:0], product_i[4*w+j][7:0]};
    // the DC product again, straight from its two carriers
    carrier(BINS / 2, i1, q1);
    carrier(BINS / 2 + dx, i2, q2);
    dc_product = {8'(quantize(longint'(q1) * i2 - longint'(i1) * q2, shift)),
                  8'(quantize(longint'(i1) * i2 + longint'(q1) * q2, shift))};
    image_dx   = dx;
  endfunction

  function automatic int cordic_angle(longint x_in, longint y_in);
    longint x, y, x_next, y_next;
    int z;
    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - ANGLE[i];
      end
      x = x_next;
      y = y_next;
    end
    return sign_extend(32'(z & 16'hFFFF), 16);
  endfunction

  function automatic int fine_timing(int theta, int gain);
    longint product;
    product = longint'(theta) * gain;
    return int'(product >>> 12);
  endfunction

  // sign table of the frame being predicted
  logic [31:0] table_words [TABLE_WORDS];

  // search of the products made last, with the lowest offset winning a tie
  function automatic search_result_t search(int dx, int noc, int o_min, int span,
                                            int threshold, int gain);
    search_result_t best;
    int pairs, first;
    longint sum_i, sum_q, magnitude;
    int sign [];
    pairs = (noc - 1) / dx;
    first = DC_INDEX - (noc - 1) / 2;
    sign  = new[pairs];
    for (int m = 0; m < pairs; m++)
      sign[m] = table_words[m / 32][m % 32] ? -1 : 1;
    best.peak = -1;
    for (int o = o_min; o < o_min + span; o++) begin
      sum_i = 0;
      sum_q = 0;
      for (int m = 0; m < pairs; m++) begin
        sum_i += sign[m] * product_i[first + m * dx + o];
        sum_q += sign[m] * product_q[first + m * dx + o];
      end
      magnitude = (sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q);
      if (magnitude > best.peak) begin
        best.peak   = int'(magnitude);
        best.o_star = o;
        best.c_i    = int'(sum_i);
        best.c_q    = int'(sum_q);
      end
    end
    best.lock   = best.peak >= threshold;
    best.theta  = cordic_angle(best.c_i, best.c_q);
    best.timing = fine_timing(best.theta, gain);
    best.result = {best.timing[15:0], 7'b0, best.lock, best.o_star[7:0]};
    return best;
  endfunction

  // read cycles of all passes, one word a cycle with no idle cycle between
  function automatic int search_reads(int dx, int noc, int o_min, int passes, int lanes);
    int first, last_pair, reads, base;
    first     = DC_INDEX - (noc - 1) / 2;
    last_pair = first + ((noc - 1) / dx - 1) * dx;
    reads     = 0;
    for (int p = 0; p < passes; p++) begin
      base   = o_min + p * lanes;
      reads += (last_pair + base + lanes - 1) / 4 - (first + base) / 4 + 1;
    end
    return reads;
  endfunction

  // one channel of the loop filter
  function automatic void loop_channel(inout int integrator, inout int out, input int error,
                                       input int kp, input int ki, input bit integral);
    if (integral)
      integrator = sat24(longint'(integrator) + (error >>> ki));
    out = sat24(longint'(out) + (error >>> kp) + integrator);
  endfunction

endpackage

// Scan shift testbench for the stitched netlist

`timescale 1ns/1ps

module psync_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int ALTERNATING_BITS = 16;
  localparam realtime PERIOD = 40ns;

  logic        clk_core;
  logic        clk_fe;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         fft_ready;
  wire         res_offset_valid;
  wire  [7:0]  res_offset;
  wire         res_lock;
  wire         res_timing_valid;
  wire  [15:0] res_timing;
  wire         cfg_in_ready;
  wire         cfg_out_valid;
  wire  [31:0] cfg_out_data;
  wire         fe_corr_valid;
  wire  [23:0] fe_freq_corr;
  wire  [23:0] fe_time_corr;

  psync dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .clk_fe           (clk_fe),
    .rst_fe_n         (1'b1),
    .fft_valid        (1'b0),
    .fft_ready        (fft_ready),
    .fft_sos          (1'b0),
    .fft_data         (48'd0),
    .bs_valid         (1'b0),
    .bs_structure     (8'd0),
    .res_offset_valid (res_offset_valid),
    .res_offset       (res_offset),
    .res_lock         (res_lock),
    .res_timing_valid (res_timing_valid),
    .res_timing       (res_timing),
    .cfg_in_valid     (1'b0),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_first     (1'b0),
    .cfg_in_data      (32'd0),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (1'b0),
    .cfg_out_data     (cfg_out_data),
    .fe_corr_valid    (fe_corr_valid),
    .fe_freq_corr     (fe_freq_corr),
    .fe_time_corr     (fe_time_corr),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int       length [CHAINS];
  bit       on_fe [CHAINS];
  int       shifts [CHAINS];
  int       first_one [CHAINS];
  int       found_length [CHAINS];
  int       mismatches [CHAINS];
  bit       history [CHAINS][MAX_LENGTH * 4];
  int       longest;
  int       errors;
  int       checks;
  bit [31:0] random_state [CHAINS];

  function automatic void fail(string message);
    errors++;
    $display("SCAN FAIL at %0t: %s", $realtime, message);
  endfunction

  // the first few mismatches of each chain are printed, the rest counted
  function automatic void mismatch(int chain, string message);
    mismatches[chain]++;
    if (mismatches[chain] <= 3) fail(message);
    else errors++;
  endfunction

  function automatic bit next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][0];
  endfunction

  // bit that enters a chain on its next shift: zeros to flush, then the pattern
  function automatic bit input_bit(int chain, int flush);
    int position;
    position = shifts[chain] - flush;
    if (position < 0) return 1'b0;
    if (position < ALTERNATING_BITS) return ~position[0];
    return next_bit(chain);
  endfunction

  // After n shifts the last flop holds the bit of shift n - length + 1.
  function automatic void check_outputs();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] >= length[chain]) begin
        expected = history[chain][shifts[chain] - length[chain] + 1];
        checks++;
        if (scan_out[chain] !== expected)
          mismatch(chain, $sformatf("chain %0d after %0d shifts: scan_out %b, expected %b", chain,
                         shifts[chain], scan_out[chain], expected));
      end
      if (found_length[chain] == 0 && first_one[chain] > 0 && scan_out[chain] === 1'b1)
        found_length[chain] = shifts[chain] - first_one[chain] + 1;
    end
  endfunction

  // one 40 ns cycle: inputs at the falling edge, check a quarter period
  // before the rising edge, then pulse the chosen clocks
  task automatic shift(bit core, bit fe, int flush);
    bit value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = input_bit(chain, flush);
      scan_in[chain] = value;
      if (on_fe[chain] ? fe : core) begin
        history[chain][shifts[chain] + 1] = value;
        if (value && first_one[chain] == 0) first_one[chain] = shifts[chain] + 1;
      end
    end
    #(PERIOD / 4);
    check_outputs();
    #(PERIOD / 4);
    clk_core = core;
    clk_fe   = fe;
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_fe[chain] ? fe : core) shifts[chain]++;
    #(PERIOD / 2);
    clk_core = 1'b0;
    clk_fe   = 1'b0;
  endtask

  initial begin
    bit [15:0] fe_mask;
    int flush;

    $timeformat(-9, 1, " ns", 0);
    clk_core = 1'b0;
    clk_fe   = 1'b0;
    scan_in  = '0;
    errors   = 0;
    checks   = 0;
    longest  = 0;

    if (!$value$plusargs("fe_mask=%h", fe_mask)) begin
      $display("SCAN FAIL: no +fe_mask");
      $error("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] >= MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", chain);
        $error("SCAN FAIL");
        $finish;
      end
      on_fe[chain]        = fe_mask[chain];
      shifts[chain]       = 0;
      first_one[chain]    = 0;
      found_length[chain] = 0;
      mismatches[chain]   = 0;
      random_state[chain] = 32'h2545F491 ^ (32'(chain + 1) * 32'h9E3779B9);
      if (length[chain] > longest) longest = length[chain];
    end
    flush = longest + 8;

    #(PERIOD / 2);

    // flush both domains with zeros
    repeat (flush) shift(1'b1, 1'b1, flush);

    // The domains are shifted apart, so a flop on the wrong clock breaks its
    // chain, and then together to unload what each domain held meanwhile.
    repeat (longest + 64) shift(1'b1, 1'b0, flush);
    repeat (longest + 64) shift(1'b0, 1'b1, flush);
    repeat (longest + 8) shift(1'b1, 1'b1, flush);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %0d  found %0d  shifts %0d  mismatches %0d", chain,
               on_fe[chain] ? "clk_fe  " : "clk_core", length[chain], found_length[chain],
               shifts[chain], mismatches[chain]);
      if (found_length[chain] != length[chain])
        fail($sformatf("chain %0d: pattern seen after %0d shifts, report gives %0d", chain,
                       found_length[chain], length[chain]));
    end
    $display("%0d scan_out samples checked", checks);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("SCAN FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 4 * MAX_LENGTH * 4);
    $display("SCAN FAIL: watchdog");
    $error("SCAN FAIL");
    $finish;
  end

endmodule

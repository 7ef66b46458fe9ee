// Four-state reset testbench: outputs from an unknown start

`timescale 1ns/1ps

module psync_xcheck_tb;

  localparam realtime CORE_PERIOD = 8.333ns;
  localparam realtime FE_PERIOD = 18.084ns;
  localparam int RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 16;
  localparam int READY_CYCLES = 4;

  logic        clk_core;
  logic        clk_fe;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        fft_valid;
  logic        fft_sos;
  logic [47:0] fft_data;
  logic        bs_valid;
  logic [7:0]  bs_structure;
  logic        cfg_in_valid;
  logic        cfg_in_first;
  logic [31:0] cfg_in_data;
  logic        cfg_out_ready;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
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
  wire  [15:0] scan_out;

  psync dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fe           (clk_fe),
    .rst_fe_n         (rst_fe_n),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_sos          (fft_sos),
    .fft_data         (fft_data),
    .bs_valid         (bs_valid),
    .bs_structure     (bs_structure),
    .res_offset_valid (res_offset_valid),
    .res_offset       (res_offset),
    .res_lock         (res_lock),
    .res_timing_valid (res_timing_valid),
    .res_timing       (res_timing),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_first     (cfg_in_first),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .fe_corr_valid    (fe_corr_valid),
    .fe_freq_corr     (fe_freq_corr),
    .fe_time_corr     (fe_time_corr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int errors;
  int core_checks;
  int fe_checks;
  int core_released;
  int fe_released;
  bit core_asserted;
  bit fe_asserted;

  int bad_samples [string];

  function automatic void fail(string message);
    errors++;
    $display("XCHECK FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic string bits(logic [47:0] value, int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  // each output is reported at its first bad sample and counted after that
  function automatic void bad(string name, string message);
    if (bad_samples.exists(name)) begin
      bad_samples[name]++;
      errors++;
    end else begin
      bad_samples[name] = 1;
      fail(message);
    end
  endfunction

  function automatic void known(string name, logic [47:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        bad(name, $sformatf("%s is %s", name, bits(value, width)));
        return;
      end
  endfunction

  function automatic void zero(string name, logic [47:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0) begin
        bad(name, $sformatf("%s is %s in reset", name, bits(value, width)));
        return;
      end
  endfunction

  // core outputs and the core chains' scan_out bits
  function automatic void core_outputs(bit in_reset);
    if (in_reset) begin
      zero("fft_ready", fft_ready, 1);
      zero("cfg_in_ready", cfg_in_ready, 1);
      zero("cfg_out_valid", cfg_out_valid, 1);
      zero("res_offset_valid", res_offset_valid, 1);
      zero("res_lock", res_lock, 1);
      zero("res_timing_valid", res_timing_valid, 1);
      zero("res_offset", res_offset, 8);
      zero("res_timing", res_timing, 16);
      zero("cfg_out_data", cfg_out_data, 32);
      for (int chain = 0; chain < 15; chain++)
        zero($sformatf("scan_out[%0d]", chain), scan_out[chain], 1);
    end else begin
      known("fft_ready", fft_ready, 1);
      known("cfg_in_ready", cfg_in_ready, 1);
      known("cfg_out_valid", cfg_out_valid, 1);
      known("res_offset_valid", res_offset_valid, 1);
      known("res_lock", res_lock, 1);
      known("res_timing_valid", res_timing_valid, 1);
      known("res_offset", res_offset, 8);
      known("res_timing", res_timing, 16);
      known("cfg_out_data", cfg_out_data, 32);
      for (int chain = 0; chain < 15; chain++)
        known($sformatf("scan_out[%0d]", chain), scan_out[chain], 1);
    end
    core_checks++;
  endfunction

  function automatic void fe_outputs(bit in_reset);
    if (in_reset) begin
      zero("fe_corr_valid", fe_corr_valid, 1);
      zero("fe_freq_corr", fe_freq_corr, 24);
      zero("fe_time_corr", fe_time_corr, 24);
      zero("scan_out[15]", scan_out[15], 1);
    end else begin
      known("fe_corr_valid", fe_corr_valid, 1);
      known("fe_freq_corr", fe_freq_corr, 24);
      known("fe_time_corr", fe_time_corr, 24);
      known("scan_out[15]", scan_out[15], 1);
    end
    fe_checks++;
  endfunction

  // clocks start once the resets are asserted
  initial begin
    clk_core = 1'bx;
    #1ns;
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fe = 1'bx;
    #1ns;
    clk_fe = 1'b0;
    forever begin
      #(FE_PERIOD / 2);
      clk_fe = 1'b1;
      #(FE_PERIOD / 2);
      clk_fe = 1'b0;
    end
  end

  // Outputs are sampled a quarter period before each rising edge. The reset
  // ports are released on a falling edge, so the first sample after the
  // release falls in the first cycle after it.
  initial begin
    #1ns;
    forever begin
      #(CORE_PERIOD / 4);
      if (core_asserted) begin
        if (!rst_core_n) core_outputs(1'b1);
        else begin
          core_outputs(1'b0);
          core_released++;
          if (core_released >= READY_CYCLES && fft_ready !== 1'b1)
            bad("fft_ready rise", $sformatf("fft_ready %b %0d cycles after the core reset",
                                            fft_ready, core_released));
        end
      end
      #(CORE_PERIOD * 3 / 4);
    end
  end

  initial begin
    #1ns;
    forever begin
      #(FE_PERIOD / 4);
      if (fe_asserted) begin
        if (!rst_fe_n) fe_outputs(1'b1);
        else begin
          fe_outputs(1'b0);
          fe_released++;
        end
      end
      #(FE_PERIOD * 3 / 4);
    end
  end

  // Every input is unknown until the resets are asserted, and idle after that.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    core_checks = 0;
    fe_checks = 0;
    core_released = 0;
    fe_released = 0;
    core_asserted = 1'b0;
    fe_asserted = 1'b0;

    // A start without unknowns would make the check pointless.
    #0.5ns;
    if (!$isunknown({fft_ready, cfg_in_ready, res_offset, res_timing, fe_freq_corr}))
      fail("outputs known before the first reset, so the start was not unknown");

    #0.5ns;
    rst_core_n    = 1'b0;
    rst_fe_n      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    fft_valid     = 1'b0;
    bs_valid      = 1'b0;
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'b0;
    fft_sos       = 1'b0;
    fft_data      = '0;
    bs_structure  = '0;
    cfg_in_first  = 1'b0;
    cfg_in_data   = '0;
    scan_in       = '0;

    // Assertion is asynchronous, so the outputs are checked before any clock edge.
    #0.1ns;
    core_asserted = 1'b1;
    fe_asserted   = 1'b1;
    core_outputs(1'b1);
    fe_outputs(1'b1);

    fork
      begin
        #(CORE_PERIOD * RESET_CYCLES - 0.1ns);
        rst_core_n = 1'b1;
      end
      begin
        #(FE_PERIOD * RESET_CYCLES - 0.1ns);
        rst_fe_n = 1'b1;
      end
    join

    wait (core_released >= IDLE_CYCLES && fe_released >= IDLE_CYCLES);
    $display("%0d core and %0d fe samples, %0d and %0d after release", core_checks, fe_checks,
             core_released, fe_released);
    foreach (bad_samples[name])
      $display("%s bad in %0d samples", name, bad_samples[name]);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #2us;
    $display("XCHECK FAIL: watchdog");
    $error("XCHECK FAIL");
    $finish;
  end

endmodule

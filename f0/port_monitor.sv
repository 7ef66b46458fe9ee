// Port trace of psync at every rising clock edge, for the comparison of two levels

`timescale 1ns/1ps

module psync_port_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_fe,
  input logic        rst_fe_n,
  input logic        fft_valid,
  input logic        fft_ready,
  input logic        fft_sos,
  input logic [47:0] fft_data,
  input logic        bs_valid,
  input logic [7:0]  bs_structure,
  input logic        res_offset_valid,
  input logic [7:0]  res_offset,
  input logic        res_lock,
  input logic        res_timing_valid,
  input logic [15:0] res_timing,
  input logic        cfg_in_valid,
  input logic        cfg_in_ready,
  input logic        cfg_in_first,
  input logic [31:0] cfg_in_data,
  input logic        cfg_out_valid,
  input logic        cfg_out_ready,
  input logic [31:0] cfg_out_data,
  input logic        fe_corr_valid,
  input logic [23:0] fe_freq_corr,
  input logic [23:0] fe_time_corr,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  localparam string PORTS = {
    "clk_core:1 rst_core_n:1 clk_fe:1 rst_fe_n:1 fft_valid:1 fft_ready:1 fft_sos:1 fft_data:48 ",
    "bs_valid:1 bs_structure:8 res_offset_valid:1 res_offset:8 res_lock:1 res_timing_valid:1 ",
    "res_timing:16 cfg_in_valid:1 cfg_in_ready:1 cfg_in_first:1 cfg_in_data:32 cfg_out_valid:1 ",
    "cfg_out_ready:1 cfg_out_data:32 fe_corr_valid:1 fe_freq_corr:24 fe_time_corr:24 scan_en:1 ",
    "test_mode:1 scan_in:16 scan_out:16"
  };

  logic [242:0] ports;

  assign ports = {clk_core, rst_core_n, clk_fe, rst_fe_n, fft_valid, fft_ready, fft_sos, fft_data,
                  bs_valid, bs_structure, res_offset_valid, res_offset, res_lock, res_timing_valid,
                  res_timing, cfg_in_valid, cfg_in_ready, cfg_in_first, cfg_in_data, cfg_out_valid,
                  cfg_out_ready, cfg_out_data, fe_corr_valid, fe_freq_corr, fe_time_corr, scan_en,
                  test_mode, scan_in, scan_out};

  int     file;
  longint edges;
  bit     core_rose;
  bit     fe_rose;

  // Open the trace
  initial begin
    string folder;
    string test;
    file = 0;
    edges = 0;
    if ($value$plusargs("port_trace=%s", folder)) begin
      if (!$value$plusargs("test=%s", test)) test = "workload";
      file = $fopen({"build/", folder, "/traces/", test, ".trace"}, "w");
      if (file == 0) $fatal(1, "port trace: cannot open build/%s/traces/%s.trace", folder, test);
      $fdisplay(file, "psync port trace");
      $fdisplay(file, "ports %s", PORTS);
    end
  end

  // Edge flags
  always @(posedge clk_core) core_rose = 1'b1;
  always @(posedge clk_fe) fe_rose = 1'b1;

  // The two clocks rise together now and then. The line is written after a
  // zero delay, once both edges of the time step are in and before the
  // design's own updates land, so the order of the clock processes cannot
  // change the trace.
  always @(posedge clk_core or posedge clk_fe) begin
    #0;
    if (file != 0 && (core_rose || fe_rose)) begin
      $fdisplay(file, "%s %h", core_rose ? (fe_rose ? "b" : "c") : "f", ports);
      edges++;
    end
    core_rose = 1'b0;
    fe_rose = 1'b0;
  end

  // A trace without its end line was cut short.
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", edges);
      $fclose(file);
    end
  end

endmodule

bind psync psync_port_monitor u_port_monitor (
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

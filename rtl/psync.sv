// PSYNC preamble pilot synchronizer, top level

module psync #(
  parameter int LANES = 24
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fe,
  input  logic        rst_fe_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic        fft_sos,
  input  logic [47:0] fft_data,
  input  logic        bs_valid,
  input  logic [7:0]  bs_structure,

  output logic        res_offset_valid,
  output logic [7:0]  res_offset,
  output logic        res_lock,
  output logic        res_timing_valid,
  output logic [15:0] res_timing,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic        cfg_in_first,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,

  output logic        fe_corr_valid,
  output logic [23:0] fe_freq_corr,
  output logic [23:0] fe_time_corr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int GROUPS = LANES / 4;

  logic rst_n;
  logic rst_fe_sync_n;

  // frame control
  logic        search_enable;
  logic        loop_enable;
  logic [7:0]  table_code0;
  logic [7:0]  table_code1;
  logic [1:0]  table_used;
  logic [1:0]  table_loaded;
  logic [1:0]  table_dirty;
  logic        frame_arm;
  logic        frame_table;
  logic        frame_busy;
  logic        search_start;
  logic        frame_skip;
  logic [1:0]  skip_reason;
  logic        bs_ignored;
  logic        beat_valid;
  logic [13:0] beat_index;
  logic [47:0] beat_data;

  // frame settings
  logic [5:0]  frame_dx;
  logic [14:0] frame_noc;
  logic [7:0]  frame_omin;
  logic [3:0]  frame_passes;
  logic [24:0] frame_threshold;
  logic [3:0]  frame_shift;
  logic [11:0] frame_gain;
  logic [3:0]  frame_kp_f;
  logic [3:0]  frame_ki_f;
  logic [3:0]  frame_kp_t;
  logic [3:0]  frame_ki_t;
  logic        frame_int_f;
  logic        frame_int_t;

  // table loads
  logic        load_valid;
  logic        load_table;
  logic [8:0]  load_addr;
  logic [31:0] load_data;
  logic        load_ready;

  // store
  logic        wr_valid;
  logic [12:0] wr_index;
  logic [63:0] wr_data;
  logic        capture_complete;
  logic [14:0] pair_count;
  logic [1:0]  pilot_phase;
  logic        bus_read;
  logic        bus_write;
  logic [12:0] bus_addr;
  logic [63:0] bus_data;
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_final;

  logic [13:0][63:0] bank_data;
  logic [13:0]       bank_valid;
  logic [63:0]       root_data;

  // broadcast and lanes
  logic [GROUPS-1:0][63:0] group_data;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       acc_clk;
  logic                    word_valid;
  logic                    word_first;
  logic                    word_last;
  logic                    word_final;
  logic [LANES+2:0]        chain_nonzero;
  logic [LANES+2:0]        chain_negative;
  logic [LANES-1:0][24:0]  lane_magnitude;
  logic [LANES-1:0][23:0]  lane_i;
  logic [LANES-1:0][23:0]  lane_q;

  // results and loop
  logic        result_valid;
  logic [7:0]  result_offset;
  logic        result_lock;
  logic [24:0] result_magnitude;
  logic [23:0] result_i;
  logic [23:0] result_q;
  logic [23:0] freq_corr;
  logic [23:0] time_corr;
  logic        corr_update;
  logic        loop_done;
  logic        transfer_pending;

  // resets
  psync_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  psync_reset_sync u_reset_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_sync_n)
  );

  // carrier input and frame control
  psync_fft_rx u_fft_rx (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .fft_valid        (fft_valid),
    .fft_ready        (fft_ready),
    .fft_sos          (fft_sos),
    .fft_data         (fft_data),
    .bs_valid         (bs_valid),
    .bs_structure     (bs_structure),
    .search_enable    (search_enable),
    .table_code0      (table_code0),
    .table_code1      (table_code1),
    .table_used       (table_used),
    .table_loaded     (table_loaded),
    .table_dirty      (table_dirty),
    .capture_complete (capture_complete),
    .loop_done        (loop_done),
    .frame_arm        (frame_arm),
    .frame_table      (frame_table),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .search_start     (search_start),
    .frame_skip       (frame_skip),
    .skip_reason      (skip_reason),
    .frame_busy       (frame_busy),
    .bs_ignored       (bs_ignored)
  );

  psync_diff u_diff (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .frame_dx    (frame_dx),
    .frame_shift (frame_shift),
    .wr_valid    (wr_valid),
    .wr_index    (wr_index),
    .wr_data     (wr_data)
  );

  // product store
  psync_store #(
    .LANES (LANES)
  ) u_store (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .wr_valid         (wr_valid),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .search_start     (search_start),
    .frame_dx         (frame_dx),
    .frame_noc        (frame_noc),
    .frame_omin       (frame_omin),
    .frame_passes     (frame_passes),
    .capture_complete (capture_complete),
    .pair_count       (pair_count),
    .pilot_phase      (pilot_phase),
    .bus_read         (bus_read),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_data         (bus_data),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_final       (read_final)
  );

  for (genvar bank = 0; bank < 14; bank++) begin : gen_bank
    psync_bank #(
      .BANK (4'(bank))
    ) u_bank (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .bus_read   (bus_read),
      .bus_write  (bus_write),
      .bus_addr   (bus_addr),
      .bus_data   (bus_data),
      .read_data  (bank_data[bank]),
      .read_valid (bank_valid[bank])
    );
  end

  psync_rdmux u_rdmux (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .bank_data  (bank_data),
    .bank_valid (bank_valid),
    .root_data  (root_data)
  );

  // broadcast, pattern and lanes
  psync_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .root_in     (root_data),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_last   (read_last),
    .read_final  (read_final),
    .group_data  (group_data),
    .group_valid (group_valid),
    .group_first (group_first),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_final  (word_final)
  );

  psync_pattern #(
    .LANES (LANES)
  ) u_pattern (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .search_start   (search_start),
    .frame_table    (frame_table),
    .frame_dx       (frame_dx),
    .pair_count     (pair_count),
    .pilot_phase    (pilot_phase),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_final     (word_final),
    .load_valid     (load_valid),
    .load_table     (load_table),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .chain_nonzero  (chain_nonzero),
    .chain_negative (chain_negative)
  );

  // accumulator clock gates, one a group of four lanes
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    psync_clock_gate u_acc_gate (
      .clk         (clk_core),
      .enable      (group_valid[group]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[group])
    );
  end

  // lanes, product j of lane l weighted by chain position l + 3 - j
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    psync_lane u_lane (
      .clk          (clk_core),
      .acc_clk      (acc_clk[lane / 4]),
      .rst_n        (rst_n),
      .word         (group_data[lane / 4]),
      .first        (group_first[lane / 4]),
      .tap_nonzero  ({chain_nonzero[lane], chain_nonzero[lane + 1], chain_nonzero[lane + 2], chain_nonzero[lane + 3]}),
      .tap_negative ({chain_negative[lane], chain_negative[lane + 1], chain_negative[lane + 2], chain_negative[lane + 3]}),
      .magnitude    (lane_magnitude[lane]),
      .sum_i        (lane_i[lane]),
      .sum_q        (lane_q[lane])
    );
  end

  // peak, phase and loop
  psync_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .lane_magnitude   (lane_magnitude),
    .lane_i           (lane_i),
    .lane_q           (lane_q),
    .word_last        (word_last),
    .word_final       (word_final),
    .search_start     (search_start),
    .frame_omin       (frame_omin),
    .frame_threshold  (frame_threshold),
    .frame_skip       (frame_skip),
    .result_valid     (result_valid),
    .result_offset    (result_offset),
    .result_lock      (result_lock),
    .result_magnitude (result_magnitude),
    .result_i         (result_i),
    .result_q         (result_q)
  );

  assign res_offset_valid = result_valid;
  assign res_offset       = result_offset;
  assign res_lock         = result_lock;

  psync_phase u_phase (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .result_valid     (result_valid),
    .result_i         (result_i),
    .result_q         (result_q),
    .frame_gain       (frame_gain),
    .res_timing_valid (res_timing_valid),
    .res_timing       (res_timing)
  );

  psync_loop u_loop (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .res_timing_valid (res_timing_valid),
    .res_timing       (res_timing),
    .result_offset    (result_offset),
    .loop_enable      (loop_enable),
    .frame_kp_f       (frame_kp_f),
    .frame_ki_f       (frame_ki_f),
    .frame_kp_t       (frame_kp_t),
    .frame_ki_t       (frame_ki_t),
    .frame_int_f      (frame_int_f),
    .frame_int_t      (frame_int_t),
    .freq_corr        (freq_corr),
    .time_corr        (time_corr),
    .corr_update      (corr_update),
    .loop_done        (loop_done)
  );

  psync_cdc u_cdc (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .corr_update      (corr_update),
    .freq_corr        (freq_corr),
    .time_corr        (time_corr),
    .transfer_pending (transfer_pending),
    .clk_fe           (clk_fe),
    .rst_fe_n         (rst_fe_sync_n),
    .fe_corr_valid    (fe_corr_valid),
    .fe_freq_corr     (fe_freq_corr),
    .fe_time_corr     (fe_time_corr)
  );

  // configuration and status
  psync_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_first     (cfg_in_first),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .frame_arm        (frame_arm),
    .frame_table      (frame_table),
    .frame_busy       (frame_busy),
    .frame_skip       (frame_skip),
    .skip_reason      (skip_reason),
    .bs_ignored       (bs_ignored),
    .res_offset_valid (result_valid),
    .res_offset       (result_offset),
    .res_lock         (result_lock),
    .res_timing       (res_timing),
    .result_magnitude (result_magnitude),
    .freq_corr        (freq_corr),
    .time_corr        (time_corr),
    .transfer_pending (transfer_pending),
    .search_enable    (search_enable),
    .loop_enable      (loop_enable),
    .table_code0      (table_code0),
    .table_code1      (table_code1),
    .table_used       (table_used),
    .table_loaded     (table_loaded),
    .table_dirty      (table_dirty),
    .frame_dx         (frame_dx),
    .frame_noc        (frame_noc),
    .frame_omin       (frame_omin),
    .frame_passes     (frame_passes),
    .frame_threshold  (frame_threshold),
    .frame_shift      (frame_shift),
    .frame_gain       (frame_gain),
    .frame_kp_f       (frame_kp_f),
    .frame_ki_f       (frame_ki_f),
    .frame_kp_t       (frame_kp_t),
    .frame_ki_t       (frame_ki_t),
    .frame_int_f      (frame_int_f),
    .frame_int_t      (frame_int_t),
    .load_valid       (load_valid),
    .load_table       (load_table),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .load_ready       (load_ready)
  );

  // the flow stitches the scan chains after placement
  assign scan_out = '0;

endmodule

// Assertions bound into psync and its units

`timescale 1ns/1ps

// top-level ports
module psync_port_checks (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        clk_fe,
  input logic        rst_fe_n,
  input logic        fft_valid,
  input logic        fft_ready,
  input logic        fft_sos,
  input logic [47:0] fft_data,
  input logic        res_offset_valid,
  input logic        res_timing_valid,
  input logic        cfg_in_valid,
  input logic        cfg_in_ready,
  input logic        cfg_in_first,
  input logic [31:0] cfg_in_data,
  input logic        cfg_out_valid,
  input logic        cfg_out_ready,
  input logic [31:0] cfg_out_data,
  input logic        fe_corr_valid,
  input logic [23:0] fe_freq_corr,
  input logic [23:0] fe_time_corr
);

  // valid held until ready, data steady meanwhile
  carrier_held: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      fft_valid && !fft_ready |=> fft_valid && $stable(fft_data) && $stable(fft_sos))
    else $error("carrier link: fft_valid dropped or data changed before fft_ready");

  cfg_in_held: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      cfg_in_valid && !cfg_in_ready |=> cfg_in_valid && $stable(cfg_in_data)
                                        && $stable(cfg_in_first))
    else $error("configuration link: cfg_in_valid dropped or data changed before cfg_in_ready");

  cfg_out_held: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      cfg_out_valid && !cfg_out_ready |=> cfg_out_valid && $stable(cfg_out_data))
    else $error("reply link: cfg_out_valid dropped or data changed before cfg_out_ready");

  // no ready and no reply while the core is in reset
  ready_in_reset: assert property (@(posedge clk_core)
      !rst_core_n |-> !fft_ready && !cfg_in_ready && !cfg_out_valid)
    else $error("fft_ready, cfg_in_ready or cfg_out_valid high in core reset");

  offset_pulse: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      res_offset_valid |=> !res_offset_valid)
    else $error("res_offset_valid longer than one cycle");

  timing_pulse: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      res_timing_valid |=> !res_timing_valid)
    else $error("res_timing_valid longer than one cycle");

  fe_pulse: assert property (@(posedge clk_fe) disable iff (!rst_fe_n)
      fe_corr_valid |=> !fe_corr_valid)
    else $error("fe_corr_valid longer than one cycle");

  fe_in_reset: assert property (@(posedge clk_fe)
      !rst_fe_n |-> !fe_corr_valid && fe_freq_corr == 24'd0 && fe_time_corr == 24'd0)
    else $error("fe_* outputs not 0 in front-end reset");

  // lock flag updates, counted for the loop filter's checker
  always @(posedge clk_core)
    if (rst_core_n && res_offset_valid)
      psync_tb_pkg::lock_updates <= psync_tb_pkg::lock_updates + 1;

endmodule

// write port of the product store
module psync_store_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        wr_valid,
  input logic [12:0] wr_index,
  input logic [63:0] wr_data
);

  import psync_tb_pkg::*;

  write_rate: assert property (@(posedge clk) disable iff (!rst_n) wr_valid |=> !wr_valid)
    else $error("store written in two cycles in a row");

  // Every word is compared with the products of the armed frame. The DC
  // product is also formed again from its two carriers, so its place does
  // not rest on the image alone.
  always @(posedge clk) begin
    if (rst_n && wr_valid) begin
      store_writes++;
      if (store_image_valid) begin
        store_words_checked++;
        write_word: assert (wr_data == store_image[wr_index])
          else $error("store word %0d written 0x%016h, expected 0x%016h", wr_index, wr_data,
                      store_image[wr_index]);
        if (wr_index == 13'(DC_WORD)) begin
          dc_checks++;
          dc_dx_checked[image_dx] = 1'b1;
          dc_slot: assert (wr_data[15:0] == dc_product)
            else $error("DC product 0x%04h at word 3584 slot 0, expected 0x%04h (Dx %0d)",
                        wr_data[15:0], dc_product, image_dx);
        end
      end
    end
  end

endmodule

// products against the beats that reach psync_diff
module psync_diff_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic [13:0] beat_index,
  input logic [47:0] beat_data,
  input logic [5:0]  frame_dx,
  input logic [3:0]  frame_shift,
  input logic        wr_valid,
  input logic [12:0] wr_index,
  input logic [63:0] wr_data
);

  import psync_tb_pkg::*;

  logic [47:0] beats [BEATS];

  word_rate: assert property (@(posedge clk) disable iff (!rst_n) wr_valid |=> !wr_valid)
    else $error("psync_diff gave words in two cycles in a row");

  function automatic void bin_value(int bin, output int i_part, output int q_part);
    logic [23:0] word;
    word   = bin[0] ? beats[bin >> 1][47:24] : beats[bin >> 1][23:0];
    i_part = sign_extend({20'b0, word[11:0]}, 12);
    q_part = sign_extend({20'b0, word[23:12]}, 12);
  endfunction

  function automatic logic [63:0] expected_word(int word, int dx, int shift);
    logic [63:0] value;
    int i1, q1, i2, q2, k;
    for (int j = 0; j < 4; j++) begin
      k = 4 * word + j + STORE_BASE_BIN;
      bin_value(k, i1, q1);
      bin_value(k + dx, i2, q2);
      value[16*j +: 8]     = 8'(quantize(longint'(i1) * i2 + longint'(q1) * q2, shift));
      value[16*j + 8 +: 8] = 8'(quantize(longint'(q1) * i2 - longint'(i1) * q2, shift));
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst_n && beat_valid) beats[beat_index] <= beat_data;
    if (rst_n && wr_valid) begin
      diff_words_checked++;
      diff_word: assert (wr_data == expected_word(wr_index, frame_dx, frame_shift))
        else $error("psync_diff word %0d 0x%016h, expected 0x%016h from its beats", wr_index,
                    wr_data, expected_word(wr_index, frame_dx, frame_shift));
    end
  end

endmodule

// loop filter step after the frame's lock flag update
module psync_loop_checks (
  input logic clk,
  input logic rst_n,
  input logic res_timing_valid,
  input logic corr_update,
  input logic loop_done
);

  int seen_updates;
  int done_window;
  int update_window;

  initial begin
    seen_updates  = 0;
    done_window   = 0;
    update_window = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_window   = 0;
      update_window = 0;
    end else begin
      if (corr_update)
        update_in_step: assert (update_window > 0)
          else $error("corr_update outside the loop step of a frame");
      if (loop_done) begin
        done_in_step: assert (done_window > 0)
          else $error("loop_done without res_timing_valid");
        done_window = 0;
      end else if (done_window > 0) begin
        done_window--;
        done_in_time: assert (done_window > 0)
          else $error("no loop_done within two cycles of res_timing_valid");
      end
      if (update_window > 0) update_window--;
      if (res_timing_valid) begin
        psync_tb_pkg::loop_order_checks++;
        lock_first: assert (psync_tb_pkg::lock_updates != seen_updates)
          else $error("loop filter step with no res_offset_valid since the last one");
        seen_updates  = psync_tb_pkg::lock_updates;
        done_window   = 2;
        update_window = 3;
      end
    end
  end

endmodule

// Lane sums within P x 127 for the largest P of 9,216. Bit 21 of a sum is
// then never set, which a surviving mutant relies on.
module psync_lane_checks (
  input logic               clk,
  input logic               rst_n,
  input logic signed [23:0] acc_i,
  input logic signed [23:0] acc_q
);

  localparam int SUM_LIMIT = 9216 * 127;

  sum_bound: assert property (@(posedge clk) disable iff (!rst_n)
      acc_i <= SUM_LIMIT && acc_i >= -SUM_LIMIT && acc_q <= SUM_LIMIT && acc_q >= -SUM_LIMIT)
    else $error("lane sums %0d %0d beyond 9,216 x 127", acc_i, acc_q);

endmodule

// search start, for the bench's bound on the search time
module psync_frame_checks (
  input logic clk,
  input logic rst_n,
  input logic search_start,
  input logic frame_skip
);

  skip_or_search: assert property (@(posedge clk) disable iff (!rst_n)
      !(search_start && frame_skip))
    else $error("search_start and frame_skip in one cycle");

  always @(posedge clk)
    if (rst_n && search_start) begin
      psync_tb_pkg::search_start_time = $realtime;
      psync_tb_pkg::search_starts++;
    end

endmodule

bind psync psync_port_checks u_port_checks (
  .clk_core         (clk_core),
  .rst_core_n       (rst_core_n),
  .clk_fe           (clk_fe),
  .rst_fe_n         (rst_fe_n),
  .fft_valid        (fft_valid),
  .fft_ready        (fft_ready),
  .fft_sos          (fft_sos),
  .fft_data         (fft_data),
  .res_offset_valid (res_offset_valid),
  .res_timing_valid (res_timing_valid),
  .cfg_in_valid     (cfg_in_valid),
  .cfg_in_ready     (cfg_in_ready),
  .cfg_in_first     (cfg_in_first),
  .cfg_in_data      (cfg_in_data),
  .cfg_out_valid    (cfg_out_valid),
  .cfg_out_ready    (cfg_out_ready),
  .cfg_out_data     (cfg_out_data),
  .fe_corr_valid    (fe_corr_valid),
  .fe_freq_corr     (fe_freq_corr),
  .fe_time_corr     (fe_time_corr)
);

bind psync_store psync_store_checks u_store_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .wr_valid (wr_valid),
  .wr_index (wr_index),
  .wr_data  (wr_data)
);

bind psync_diff psync_diff_checks u_diff_checks (
  .clk         (clk),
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

bind psync_loop psync_loop_checks u_loop_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .res_timing_valid (res_timing_valid),
  .corr_update      (corr_update),
  .loop_done        (loop_done)
);

bind psync_lane psync_lane_checks u_lane_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .acc_i (acc_i),
  .acc_q (acc_q)
);

bind psync_fft_rx psync_frame_checks u_frame_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .search_start (search_start),
  .frame_skip   (frame_skip)
);

// Cycle counts per unit condition on clk_core, printed at the end of the run

`timescale 1ns/1ps

package idle_print;
  // The run's verdict reads the log's last line, so with +idle_counts the
  // counts go to a file beside the run's log instead.
  function automatic void line(string text);
    int file;
    if (!$test$plusargs("idle_counts")) begin
      return;
    end
    file = $fopen("build/sim_idle/idle_counts.txt", "a");
    $fdisplay(file, "%s", text);
    $fclose(file);
  endfunction
endpackage

module idle_count #(parameter int N = 1) (
  input logic         clk,
  input logic [N-1:0] hit
);
  longint total;
  longint count [N];
  initial begin
    total = 0;
    for (int i = 0; i < N; i++) count[i] = 0;
  end
  always @(posedge clk) begin
    total++;
    for (int i = 0; i < N; i++) if (hit[i] === 1'b1) count[i]++;
  end
endmodule

module idle_fft_rx (input logic clk, input logic [1:0] state, input logic beat_valid,
                    input logic beat_taken);
  idle_count #(6) u_count (.clk, .hit({beat_taken, beat_valid, state == 2'd3, state == 2'd2,
                                       state == 2'd1, state == 2'd0}));
  final idle_print::line($sformatf("IDLE %m total %0d idle %0d armed %0d capture %0d search %0d beat_valid %0d beat_taken %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2],
                 u_count.count[3], u_count.count[4], u_count.count[5]));
endmodule

module idle_diff (input logic clk, input logic beat_valid, input logic wr_valid,
                  input logic operand_valid, input logic product_valid);
  idle_count #(4) u_count (.clk, .hit({product_valid, operand_valid, wr_valid, beat_valid}));
  final idle_print::line($sformatf("IDLE %m total %0d beat_valid %0d wr_valid %0d operand_valid %0d product_valid %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3]));
endmodule

module idle_store (input logic clk, input logic bus_write, input logic bus_read,
                   input logic read_valid, input logic [3:0] flag_valid, input logic [3:0] divide_count,
                   input logic wr_valid);
  idle_count #(6) u_count (.clk, .hit({wr_valid, divide_count != 4'd0, (flag_valid != 4'd0) | bus_read,
                                       read_valid, bus_read, bus_write}));
  final idle_print::line($sformatf("IDLE %m total %0d bus_write %0d bus_read %0d read_valid %0d read_or_flags %0d dividing %0d wr_valid %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2],
                 u_count.count[3], u_count.count[4], u_count.count[5]));
endmodule

module idle_bank (input logic clk, input logic select, input logic write, input logic read_pending,
                  input logic read_valid, input logic bus_write, input logic bus_read);
  idle_count #(5) u_count (.clk, .hit({bus_read | bus_write, select & write, read_valid,
                                       read_pending, select}));
  final idle_print::line($sformatf("IDLE %m total %0d select %0d read_pending %0d read_valid %0d select_write %0d bus_active %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2],
                 u_count.count[3], u_count.count[4]));
endmodule

module idle_bcast (input logic clk, input logic read_valid, input logic root_valid,
                   input logic [3:0] quarter_valid, input logic [5:0] group_valid);
  idle_count #(4) u_count (.clk, .hit({group_valid != 6'd0, quarter_valid != 4'd0, root_valid, read_valid}));
  final idle_print::line($sformatf("IDLE %m total %0d read_valid %0d root_valid %0d quarter_valid %0d group_valid %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3]));
endmodule

module idle_pattern (input logic clk, input logic word_valid, input logic [1:0] table_busy,
                     input logic load_take, input logic [1:0] table_select);
  idle_count #(4) u_count (.clk, .hit({table_select != 2'd0, load_take, table_busy != 2'd0, word_valid}));
  final idle_print::line($sformatf("IDLE %m total %0d word_valid %0d table_busy %0d load_take %0d table_select %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3]));
endmodule

module idle_peak (input logic clk, input logic [4:0] pass_end, input logic [5:0] search_end,
                  input logic result_valid, input logic best_update);
  idle_count #(9) u_count (.clk, .hit({best_update, result_valid, search_end != 6'd0, pass_end != 5'd0,
                                       pass_end[4], pass_end[3], pass_end[2], pass_end[1], pass_end[0]}));
  final idle_print::line($sformatf("IDLE %m total %0d pass_end0 %0d pass_end1 %0d pass_end2 %0d pass_end3 %0d pass_end4 %0d pass_end_any %0d search_end_any %0d result_valid %0d best_update %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3],
                 u_count.count[4], u_count.count[5], u_count.count[6], u_count.count[7], u_count.count[8]));
endmodule

module idle_phase (input logic clk, input logic result_valid, input logic rotating, input logic finished,
                   input logic res_timing_valid);
  idle_count #(5) u_count (.clk, .hit({result_valid | rotating | finished | res_timing_valid,
                                       res_timing_valid, finished, rotating, result_valid}));
  final idle_print::line($sformatf("IDLE %m total %0d result_valid %0d rotating %0d finished %0d res_timing_valid %0d any %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3],
                 u_count.count[4]));
endmodule

module idle_loop (input logic clk, input logic loop_step, input logic loop_gate_enable,
                  input logic res_timing_valid, input logic loop_done);
  idle_count #(4) u_count (.clk, .hit({loop_done, res_timing_valid, loop_gate_enable, loop_step}));
  final idle_print::line($sformatf("IDLE %m total %0d loop_step %0d loop_gate_enable %0d res_timing_valid %0d loop_done %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3]));
endmodule

module idle_cfg (input logic clk, input logic take, input logic take_payload, input logic load_valid,
                 input logic load_active, input logic frame_arm);
  idle_count #(5) u_count (.clk, .hit({frame_arm, load_active, load_valid, take_payload, take}));
  final idle_print::line($sformatf("IDLE %m total %0d take %0d take_payload %0d load_valid %0d load_active %0d frame_arm %0d",
                 u_count.total, u_count.count[0], u_count.count[1], u_count.count[2], u_count.count[3],
                 u_count.count[4]));
endmodule

module idle_cdc (input logic clk, input logic transfer_pending, input logic corr_update);
  idle_count #(2) u_count (.clk, .hit({corr_update, transfer_pending}));
  final idle_print::line($sformatf("IDLE %m total %0d transfer_pending %0d corr_update %0d",
                 u_count.total, u_count.count[0], u_count.count[1]));
endmodule

bind psync_fft_rx idle_fft_rx u_idle (.clk(clk), .state(state), .beat_valid(beat_valid), .beat_taken(beat_taken));
bind psync_diff idle_diff u_idle (.clk(clk), .beat_valid(beat_valid), .wr_valid(wr_valid),
                                  .operand_valid(operand_valid), .product_valid(product_valid));
bind psync_store idle_store u_idle (.clk(clk), .bus_write(bus_write), .bus_read(bus_read), .read_valid(read_valid),
                                    .flag_valid(flag_valid), .divide_count(divide_count), .wr_valid(wr_valid));
bind psync_bank idle_bank u_idle (.clk(clk), .select(select), .write(write), .read_pending(read_pending),
                                  .read_valid(read_valid), .bus_write(bus_write), .bus_read(bus_read));
bind psync_bcast idle_bcast u_idle (.clk(clk), .read_valid(read_valid), .root_valid(root_valid),
                                    .quarter_valid(quarter_valid), .group_valid(group_valid));
bind psync_pattern idle_pattern u_idle (.clk(clk), .word_valid(word_valid), .table_busy(table_busy),
                                        .load_take(load_take), .table_select(table_select));
bind psync_peak idle_peak u_idle (.clk(clk), .pass_end(pass_end), .search_end(search_end),
                                  .result_valid(result_valid), .best_update(best_update));
bind psync_phase idle_phase u_idle (.clk(clk), .result_valid(result_valid), .rotating(rotating),
                                    .finished(finished), .res_timing_valid(res_timing_valid));
bind psync_loop idle_loop u_idle (.clk(clk), .loop_step(loop_step), .loop_gate_enable(loop_gate_enable),
                                  .res_timing_valid(res_timing_valid), .loop_done(loop_done));
bind psync_cfg idle_cfg u_idle (.clk(clk), .take(take), .take_payload(take_payload), .load_valid(load_valid),
                                .load_active(load_active), .frame_arm(frame_arm));
bind psync_cdc idle_cdc u_idle (.clk(clk), .transfer_pending(transfer_pending), .corr_update(corr_update));

// Frequency and timing loop filters
//
// Each channel is a PI filter with a saturating integrator and output. The
// step runs in the cycle after res_timing_valid, and the four state registers
// sit behind one clock gate that opens for that cycle only if loop_enable was
// set with res_timing_valid. The output registers are the correction words.

module psync_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_timing_valid,
  input  logic [15:0] res_timing,
  input  logic [7:0]  result_offset,
  input  logic        loop_enable,
  input  logic [3:0]  frame_kp_f,
  input  logic [3:0]  frame_ki_f,
  input  logic [3:0]  frame_kp_t,
  input  logic [3:0]  frame_ki_t,
  input  logic        frame_int_f,
  input  logic        frame_int_t,
  output logic [23:0] freq_corr,
  output logic [23:0] time_corr,
  output logic        corr_update,
  output logic        loop_done
);

  logic signed [23:0] freq_integral;
  logic signed [23:0] time_integral;
  logic signed [23:0] freq_integral_next;
  logic signed [23:0] time_integral_next;
  logic signed [23:0] freq_output_next;
  logic signed [23:0] time_output_next;

  logic signed [15:0] freq_error;
  logic signed [15:0] time_error;

  logic loop_gate_enable;
  logic state_clk;

  function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      saturate = 24'sh7FFFFF;
    end else if (value < -26'sd8388608) begin
      saturate = 24'sh800000;
    end else begin
      saturate = value[23:0];
    end
  endfunction

  assign freq_error = signed'({result_offset, 8'd0});
  assign time_error = signed'(res_timing);

  // filter arithmetic
  assign freq_integral_next = frame_int_f ? saturate(26'(freq_integral) + 26'(freq_error >>> frame_ki_f)) : freq_integral;
  assign time_integral_next = frame_int_t ? saturate(26'(time_integral) + 26'(time_error >>> frame_ki_t)) : time_integral;
  assign freq_output_next   = saturate(26'(signed'(freq_corr)) + 26'(freq_error >>> frame_kp_f) + 26'(freq_integral_next));
  assign time_output_next   = saturate(26'(signed'(time_corr)) + 26'(time_error >>> frame_kp_t) + 26'(time_integral_next));

  // Step pulses. The clock gate enable is kept as a single flop output
  // because a metal change will AND it with the lock flag ahead of both the
  // gate and corr_update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_done        <= 1'b0;
      loop_gate_enable <= 1'b0;
      corr_update      <= 1'b0;
    end else begin
      loop_done        <= res_timing_valid;
      loop_gate_enable <= res_timing_valid & loop_enable;
      corr_update      <= loop_gate_enable;
    end
  end

  psync_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (loop_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // filter state
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_integral <= '0;
      time_integral <= '0;
      freq_corr     <= '0;
      time_corr     <= '0;
    end else begin
      freq_integral <= freq_integral_next;
      time_integral <= time_integral_next;
      freq_corr     <= freq_output_next;
      time_corr     <= time_output_next;
    end
  end

endmodule

// Phase of the winning correlation and its scaling to fine timing
//
// A result is rotated into the right half plane and then turned towards the
// x axis by sixteen CORDIC steps, one a cycle, while the binary angle is
// accumulated. The angle times the frame's timing gain, divided by 4096,
// goes to the res_timing register 18 cycles after result_valid.

module psync_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [23:0] result_i,
  input  logic [23:0] result_q,
  input  logic [11:0] frame_gain,
  output logic        res_timing_valid,
  output logic [15:0] res_timing
);

  logic signed [25:0] x;
  logic signed [25:0] y;
  logic        [15:0] angle;
  logic        [3:0]  step;
  logic               rotating;
  logic               finished;

  logic signed [25:0] start_x;
  logic signed [25:0] start_y;
  logic               left_half;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic        [15:0] step_angle;
  logic        [15:0] timing;

  // atan(2^-i) in binary angle units
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // start in the right half plane
  assign start_x   = 26'(signed'(result_i));
  assign start_y   = 26'(signed'(result_q));
  assign left_half = result_i[23];

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // vectoring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x        <= '0;
      y        <= '0;
      angle    <= '0;
      step     <= '0;
      rotating <= 1'b0;
    end else if (result_valid) begin
      x        <= left_half ? -start_x : start_x;
      y        <= left_half ? -start_y : start_y;
      angle    <= left_half ? 16'h8000 : 16'h0000;
      step     <= '0;
      rotating <= 1'b1;
    end else if (rotating) begin
      if (y[25]) begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - step_angle;
      end else begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + step_angle;
      end
      step <= step + 4'd1;
      if (step == 4'd15) begin
        rotating <= 1'b0;
      end
    end
  end

  // scaling
  assign timing = 16'((28'(signed'(angle)) * 28'(signed'({1'b0, frame_gain}))) >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished         <= 1'b0;
      res_timing_valid <= 1'b0;
      res_timing       <= '0;
    end else begin
      finished         <= rotating & (step == 4'd15);
      res_timing_valid <= finished;
      if (finished) begin
        res_timing <= timing;
      end
    end
  end

endmodule

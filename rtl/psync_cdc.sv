// Correction words to the front-end clock
//
// The newest loop outputs are copied into a holding register when no transfer
// is in flight, and a four-phase request and acknowledge moves them to clk_fe.
// The front end captures the held words on the rise of its synchronized
// request. The holding register has no reset because a core reset must never
// change the words while the front end may be capturing them.

module psync_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_update,
  input  logic [23:0] freq_corr,
  input  logic [23:0] time_corr,
  output logic        transfer_pending,
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  output logic        fe_corr_valid,
  output logic [23:0] fe_freq_corr,
  output logic [23:0] fe_time_corr
);

  logic [23:0] hold_freq;
  logic [23:0] hold_time;
  logic        waiting;
  logic        request;
  logic        acknowledge_core;
  logic        link_idle;
  logic        hold_load;

  logic request_fe;
  logic acknowledge;

  // core side
  assign link_idle = ~request & ~acknowledge_core;
  assign hold_load = (corr_update | waiting) & link_idle;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_freq <= freq_corr;
      hold_time <= time_corr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      waiting <= (corr_update | waiting) & ~link_idle;
      if (hold_load) begin
        request <= 1'b1;
      end else if (acknowledge_core) begin
        request <= 1'b0;
      end
    end
  end

  // After a core reset a stale acknowledge may still be high. The
  // synchronizer therefore starts at 1 and the core waits for the front end
  // to drop it.
  psync_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  assign transfer_pending = waiting | request | acknowledge_core;

  // front-end side
  // The acknowledge rises one clk_fe cycle after fe_corr_valid, at the edge where the
  // front end takes the pulse, so a front-end reset clears both or neither. A reset
  // after that edge but before the core sees the acknowledge sends the words again.
  psync_sync2 u_request_sync (
    .clk   (clk_fe),
    .rst_n (rst_fe_n),
    .d     (request),
    .q     (request_fe)
  );

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      acknowledge   <= 1'b0;
      fe_corr_valid <= 1'b0;
      fe_freq_corr  <= '0;
      fe_time_corr  <= '0;
    end else begin
      acknowledge   <= request_fe & (fe_corr_valid | acknowledge);
      fe_corr_valid <= request_fe & ~acknowledge & ~fe_corr_valid;
      if (request_fe & ~acknowledge & ~fe_corr_valid) begin
        fe_freq_corr <= hold_freq;
        fe_time_corr <= hold_time;
      end
    end
  end

endmodule

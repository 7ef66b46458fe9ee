// Carrier input registers and frame control
//
// The fft_* and bs_* ports are registered once, and every offered carrier pair
// is taken. A bootstrap arms a frame with the first table whose structure code
// matches, and the next fft_sos starts the capture, whose beats go to the
// differential stage. When the store reports its last word, the frame either
// starts its search or is skipped, and it ends with the loop step.

module psync_fft_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic        fft_sos,
  input  logic [47:0] fft_data,
  input  logic        bs_valid,
  input  logic [7:0]  bs_structure,
  input  logic        search_enable,
  input  logic [7:0]  table_code0,
  input  logic [7:0]  table_code1,
  input  logic [1:0]  table_used,
  input  logic [1:0]  table_loaded,
  input  logic [1:0]  table_dirty,
  input  logic        capture_complete,
  input  logic        loop_done,
  output logic        frame_arm,
  output logic        frame_table,
  output logic        beat_valid,
  output logic [13:0] beat_index,
  output logic [47:0] beat_data,
  output logic        search_start,
  output logic        frame_skip,
  output logic [1:0]  skip_reason,
  output logic        frame_busy,
  output logic        bs_ignored
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ARMED   = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;
  localparam logic [1:0] SEARCH  = 2'd3;

  logic       beat_taken;
  logic       beat_sos;
  logic       bootstrap;
  logic [7:0] structure;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [13:0] beat_count;
  logic        skip_unmatched;
  logic        skip_unloaded;

  logic bootstrap_taken;
  logic match0;
  logic match1;
  logic matched;
  logic capture_start;
  logic capture_end;
  logic table_ready;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready  <= 1'b0;
      beat_taken <= 1'b0;
      beat_sos   <= 1'b0;
      beat_data  <= '0;
      bootstrap  <= 1'b0;
      structure  <= '0;
    end else begin
      fft_ready  <= 1'b1;
      beat_taken <= fft_valid & fft_ready;
      beat_sos   <= fft_sos;
      beat_data  <= fft_data;
      bootstrap  <= bs_valid;
      structure  <= bs_structure;
    end
  end

  // table match, table 0 first
  assign match0  = table_used[0] & (structure == table_code0);
  assign match1  = table_used[1] & (structure == table_code1);
  assign matched = match0 | match1;

  assign bootstrap_taken = bootstrap & search_enable & ((state == IDLE) | (state == ARMED));

  // a restart in capture begins again at beat 0
  assign capture_start = beat_taken & beat_sos & ((state == ARMED) | (state == CAPTURE));
  assign beat_valid    = capture_start | (beat_taken & (state == CAPTURE));
  assign beat_index    = capture_start ? 14'd0 : beat_count;

  assign capture_end = capture_complete & (state == CAPTURE);
  assign table_ready = frame_table ? (table_loaded[1] & ~table_dirty[1]) : (table_loaded[0] & ~table_dirty[0]);

  // frame state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (bootstrap_taken & matched) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (bootstrap_taken & ~matched) begin
          state_next = IDLE;
        end else if (capture_start) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (capture_end) begin
          state_next = table_ready ? SEARCH : IDLE;
        end
      end
      default: begin
        if (loop_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign frame_busy = (state != IDLE);

  // beat counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 14'd1;
    end
  end

  // arming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_arm   <= 1'b0;
      frame_table <= 1'b0;
    end else begin
      frame_arm <= bootstrap_taken & matched;
      if (bootstrap_taken & matched) begin
        frame_table <= ~match0;
      end
    end
  end

  // search start, skips and ignored bootstraps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start   <= 1'b0;
      skip_unmatched <= 1'b0;
      skip_unloaded  <= 1'b0;
      bs_ignored     <= 1'b0;
    end else begin
      search_start   <= capture_end & table_ready;
      skip_unmatched <= bootstrap_taken & ~matched;
      skip_unloaded  <= capture_end & ~table_ready;
      bs_ignored     <= bootstrap & (~search_enable | (state == CAPTURE) | (state == SEARCH));
    end
  end

  assign frame_skip  = skip_unmatched | skip_unloaded;
  assign skip_reason = {skip_unloaded, skip_unmatched};

endmodule

// Configuration packets, registers, frame settings and table loads
//
// The decoder takes one word a cycle and expects a header after reset, after
// each complete packet and after any error. Writes are range checked, reads
// give one reply each, and load payload words pass through a clock-gated
// register to the table load port. When fft_rx arms a frame, its settings
// are copied from the registers and held until the next arming.

module psync_cfg #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic        cfg_in_first,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,

  input  logic        frame_arm,
  input  logic        frame_table,
  input  logic        frame_busy,
  input  logic        frame_skip,
  input  logic [1:0]  skip_reason,
  input  logic        bs_ignored,
  input  logic        res_offset_valid,
  input  logic [7:0]  res_offset,
  input  logic        res_lock,
  input  logic [15:0] res_timing,
  input  logic [24:0] result_magnitude,
  input  logic [23:0] freq_corr,
  input  logic [23:0] time_corr,
  input  logic        transfer_pending,

  output logic        search_enable,
  output logic        loop_enable,
  output logic [7:0]  table_code0,
  output logic [7:0]  table_code1,
  output logic [1:0]  table_used,
  output logic [1:0]  table_loaded,
  output logic [1:0]  table_dirty,

  output logic [5:0]  frame_dx,
  output logic [14:0] frame_noc,
  output logic [7:0]  frame_omin,
  output logic [3:0]  frame_passes,
  output logic [24:0] frame_threshold,
  output logic [3:0]  frame_shift,
  output logic [11:0] frame_gain,
  output logic [3:0]  frame_kp_f,
  output logic [3:0]  frame_ki_f,
  output logic [3:0]  frame_kp_t,
  output logic [3:0]  frame_ki_t,
  output logic        frame_int_f,
  output logic        frame_int_t,

  output logic        load_valid,
  output logic        load_table,
  output logic [8:0]  load_addr,
  output logic [31:0] load_data,
  input  logic        load_ready
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_LOAD  = 4'd3;

  localparam logic [1:0] EXPECT_HEADER  = 2'd0;
  localparam logic [1:0] EXPECT_VALUE   = 2'd1;
  localparam logic [1:0] EXPECT_PAYLOAD = 2'd2;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_RANGE      = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h03;
  localparam logic [7:0] ADDR_GAINS      = 8'h04;
  localparam logic [7:0] ADDR_TABLE0     = 8'h08;
  localparam logic [7:0] ADDR_TABLE1     = 8'h09;
  localparam logic [7:0] ADDR_TGAIN0     = 8'h0A;
  localparam logic [7:0] ADDR_TGAIN1     = 8'h0B;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_RESULT     = 8'h11;
  localparam logic [7:0] ADDR_PEAK       = 8'h12;
  localparam logic [7:0] ADDR_FREQ_CORR  = 8'h13;
  localparam logic [7:0] ADDR_TIME_CORR  = 8'h14;

  localparam logic [7:0] DEFAULT_OMIN   = 8'hA0;
  localparam logic [3:0] DEFAULT_PASSES = 4'(192 / LANES);
  localparam logic [31:0] ID_VALUE      = {16'h5053, 8'(LANES), 8'h00};

  // decoder
  logic       link_up;
  logic [1:0] packet_state;
  logic [7:0] packet_address;
  logic [8:0] word_count;

  logic [3:0] opcode;
  logic       read_stall;
  logic       payload_stall;
  logic       take;
  logic       take_header;
  logic       take_read;
  logic       take_value;
  logic       take_payload;
  logic       stray_word;
  logic       broken_packet;
  logic       bad_opcode;

  // registers
  logic [7:0]  range_omin;
  logic [3:0]  range_passes;
  logic [24:0] threshold;
  logic [21:0] gains;
  logic [7:0]  table_code [2];
  logic [5:0]  table_dx [2];
  logic [14:0] table_noc [2];
  logic [11:0] table_gain [2];

  logic [30:0] value;
  logic        write_control;
  logic        write_range;
  logic        write_threshold;
  logic        write_gains;
  logic [1:0]  write_table;
  logic [1:0]  write_tgain;
  logic        write_status;
  logic        write_error;
  logic        range_valid;
  logic        table_valid;
  logic signed [11:0] range_top;

  // status
  logic        cfg_error;
  logic        bs_ignored_seen;
  logic [1:0]  last_skip;
  logic [15:0] frames;
  logic [7:0]  offset_seen;
  logic        lock_seen;
  logic [24:0] peak;
  logic [1:0]  dirty;
  logic        load_active;
  logic        load_first;
  logic        load_last;
  logic        load_clk;
  logic [31:0] status;
  logic [31:0] read_value;

  // link handshake
  assign opcode        = cfg_in_data[31:28];
  // Ready depends on registers only, so the input and output budgets of the
  // link never meet in one path. A waiting reply or a waiting table word holds
  // every word, headers included.
  assign read_stall    = cfg_out_valid;
  assign payload_stall = (packet_state == EXPECT_PAYLOAD) & load_valid & ~load_ready;
  assign cfg_in_ready  = link_up & ~read_stall & ~payload_stall;

  assign take          = cfg_in_valid & cfg_in_ready;
  assign take_header   = take & cfg_in_first;
  assign take_read     = take_header & (opcode == OP_READ);
  assign take_value    = take & ~cfg_in_first & (packet_state == EXPECT_VALUE);
  assign take_payload  = take & ~cfg_in_first & (packet_state == EXPECT_PAYLOAD);
  assign stray_word    = take & ~cfg_in_first & (packet_state == EXPECT_HEADER);
  assign broken_packet = take_header & (packet_state != EXPECT_HEADER);
  assign bad_opcode    = take_header & (opcode != OP_WRITE) & (opcode != OP_READ) & (opcode != OP_LOAD);

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up        <= 1'b0;
      packet_state   <= EXPECT_HEADER;
      packet_address <= '0;
      word_count     <= '0;
    end else begin
      link_up <= 1'b1;
      if (take_header) begin
        packet_address <= cfg_in_data[23:16];
        word_count     <= '0;
        if (opcode == OP_WRITE) begin
          packet_state <= EXPECT_VALUE;
        end else if (opcode == OP_LOAD) begin
          packet_state <= EXPECT_PAYLOAD;
        end else begin
          packet_state <= EXPECT_HEADER;
        end
      end else if (take_value | (take_payload & (word_count == 9'd511))) begin
        packet_state <= EXPECT_HEADER;
      end else if (take_payload) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // write checks
  assign value       = cfg_in_data[30:0];
  assign range_top   = signed'({{4{value[7]}}, value[7:0]}) + signed'({1'b0, 11'(value[11:8] * LANES)});
  assign range_valid = (value[11:8] != 4'd0) & (signed'(value[7:0]) >= -8'sd96) & (range_top <= 12'sd96);
  assign table_valid = ((value[13:8] >= 6'd3) & (value[13:8] <= 6'd32) & value[16] & (value[30:16] >= 15'd3) & (value[30:16] <= 15'd27649))
                     | ((value[7:0] == 8'd0) & (value[13:8] == 6'd0) & (value[30:16] == 15'd0));

  assign write_control   = take_value & (packet_address == ADDR_CONTROL);
  assign write_range     = take_value & (packet_address == ADDR_RANGE) & range_valid;
  assign write_threshold = take_value & (packet_address == ADDR_THRESHOLD);
  assign write_gains     = take_value & (packet_address == ADDR_GAINS);
  assign write_table[0]  = take_value & (packet_address == ADDR_TABLE0) & table_valid;
  assign write_table[1]  = take_value & (packet_address == ADDR_TABLE1) & table_valid;
  assign write_tgain[0]  = take_value & (packet_address == ADDR_TGAIN0);
  assign write_tgain[1]  = take_value & (packet_address == ADDR_TGAIN1);
  assign write_status    = take_value & (packet_address == ADDR_STATUS);
  assign write_error     = take_value & ~write_control & ~write_range & ~write_threshold & ~write_gains
                         & ~(|write_table) & ~(|write_tgain) & ~write_status;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_enable <= 1'b1;
      loop_enable   <= 1'b1;
      range_omin    <= DEFAULT_OMIN;
      range_passes  <= DEFAULT_PASSES;
      threshold     <= 25'h0010000;
      gains         <= 22'h04141C;
    end else begin
      if (write_control) begin
        search_enable <= value[0];
        loop_enable   <= value[1];
      end
      if (write_range) begin
        range_omin   <= value[7:0];
        range_passes <= value[11:8];
      end
      if (write_threshold) begin
        threshold <= value[24:0];
      end
      if (write_gains) begin
        gains <= value[21:0];
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_table
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_code[index] <= '0;
        table_dx[index]   <= '0;
        table_noc[index]  <= '0;
        table_gain[index] <= '0;
      end else begin
        if (write_table[index]) begin
          table_code[index] <= value[7:0];
          table_dx[index]   <= value[13:8];
          table_noc[index]  <= value[30:16];
        end
        if (write_tgain[index]) begin
          table_gain[index] <= value[11:0];
        end
      end
    end

    // an accepted TABLE value always has Dx >= 3 unless it is all zero
    assign table_used[index] = |table_dx[index];
  end

  assign table_code0 = table_code[0];
  assign table_code1 = table_code[1];

  // frame settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dx        <= '0;
      frame_noc       <= '0;
      frame_gain      <= '0;
      frame_omin      <= '0;
      frame_passes    <= '0;
      frame_threshold <= '0;
      frame_shift     <= '0;
      frame_kp_f      <= '0;
      frame_ki_f      <= '0;
      frame_kp_t      <= '0;
      frame_ki_t      <= '0;
      frame_int_f     <= 1'b0;
      frame_int_t     <= 1'b0;
    end else if (frame_arm) begin
      frame_dx        <= table_dx[frame_table];
      frame_noc       <= table_noc[frame_table];
      frame_gain      <= table_gain[frame_table];
      frame_omin      <= range_omin;
      frame_passes    <= range_passes;
      frame_threshold <= threshold;
      frame_shift     <= gains[3:0];
      frame_kp_f      <= gains[7:4];
      frame_ki_f      <= gains[11:8];
      frame_kp_t      <= gains[15:12];
      frame_ki_t      <= gains[19:16];
      frame_int_f     <= gains[20];
      frame_int_t     <= gains[21];
    end
  end

  // table load path
  assign load_active = (packet_state == EXPECT_PAYLOAD);
  assign load_first  = take_payload & (word_count == 9'd0);
  assign load_last   = load_valid & load_ready & (load_addr == 9'd511);

  psync_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (take_payload),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_table <= 1'b0;
      load_addr  <= '0;
      load_data  <= '0;
    end else begin
      load_table <= packet_address[0];
      load_addr  <= word_count;
      load_data  <= cfg_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (take_payload) begin
      load_valid <= 1'b1;
    end else if (load_ready) begin
      load_valid <= 1'b0;
    end
  end

  // Loaded and changed bits. A new packet's first word wins over the last
  // word of an older one. Every payload word marks its table changed, and an
  // arming clears the mark of words before its bs_valid only. frame_arm comes
  // two cycles after bs_valid, so the words of those two cycles are kept.
  for (genvar index = 0; index < 2; index++) begin : g_loaded
    logic       word_taken;
    logic [1:0] words_before_arm;

    assign word_taken = take_payload & (packet_address[0] == 1'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_loaded[index] <= 1'b0;
        dirty[index]        <= 1'b0;
        words_before_arm    <= '0;
      end else begin
        if (load_first & (packet_address[0] == 1'(index))) begin
          table_loaded[index] <= 1'b0;
        end else if (load_last & (load_table == 1'(index))) begin
          table_loaded[index] <= 1'b1;
        end
        words_before_arm <= {words_before_arm[0], word_taken};
        if (word_taken) begin
          dirty[index] <= 1'b1;
        end else if (frame_arm) begin
          dirty[index] <= |words_before_arm;
        end
      end
    end

    // an open load packet into the table counts as a change
    assign table_dirty[index] = dirty[index] | (load_active & (packet_address[0] == 1'(index)));
  end

  // status and result copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error       <= 1'b0;
      bs_ignored_seen <= 1'b0;
      last_skip       <= '0;
      frames          <= '0;
      offset_seen     <= '0;
      lock_seen       <= 1'b0;
      peak            <= '0;
    end else begin
      if (stray_word | broken_packet | bad_opcode | write_error) begin
        cfg_error <= 1'b1;
      end else if (write_status & value[8]) begin
        cfg_error <= 1'b0;
      end
      if (bs_ignored) begin
        bs_ignored_seen <= 1'b1;
      end else if (write_status & value[9]) begin
        bs_ignored_seen <= 1'b0;
      end
      if (frame_skip) begin
        last_skip <= skip_reason;
      end else if (res_offset_valid) begin
        last_skip <= 2'd0;
      end
      if (res_offset_valid) begin
        frames <= frames + 16'd1;
        peak   <= result_magnitude;
      end
      // A read in the cycle of res_offset_valid must return the previous
      // result. RESULT and STATUS.lock read these one-cycle copies for that.
      offset_seen <= res_offset;
      lock_seen   <= res_lock;
    end
  end

  assign status = {frames, 5'd0, transfer_pending, bs_ignored_seen, cfg_error, last_skip, |last_skip,
                   frame_busy, load_active, table_loaded[1], table_loaded[0], lock_seen};

  // read replies
  always_comb begin
    case (cfg_in_data[23:16])
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONTROL:   read_value = {30'd0, loop_enable, search_enable};
      ADDR_RANGE:     read_value = {20'd0, range_passes, range_omin};
      ADDR_THRESHOLD: read_value = {7'd0, threshold};
      ADDR_GAINS:     read_value = {10'd0, gains};
      ADDR_TABLE0:    read_value = {1'b0, table_noc[0], 2'd0, table_dx[0], table_code[0]};
      ADDR_TABLE1:    read_value = {1'b0, table_noc[1], 2'd0, table_dx[1], table_code[1]};
      ADDR_TGAIN0:    read_value = {20'd0, table_gain[0]};
      ADDR_TGAIN1:    read_value = {20'd0, table_gain[1]};
      ADDR_STATUS:    read_value = status;
      ADDR_RESULT:    read_value = {res_timing, 7'd0, lock_seen, offset_seen};
      ADDR_PEAK:      read_value = {7'd0, peak};
      ADDR_FREQ_CORR: read_value = {{8{freq_corr[23]}}, freq_corr};
      ADDR_TIME_CORR: read_value = {{8{time_corr[23]}}, time_corr};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      if (take_read) begin
        cfg_out_valid <= 1'b1;
        cfg_out_data  <= read_value;
      end else if (cfg_out_ready) begin
        cfg_out_valid <= 1'b0;
      end
    end
  end

endmodule

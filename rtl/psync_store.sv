// Product store control: bank writes, pass windows and read addresses
//
// Store words go out on the bank bus as they come, and the write of word 7167
// completes the capture. A serial divider finds the pair count P and the
// remainder of (NoC-1)/Dx during the capture, so the first pass reads in the
// cycle after search_start. Each pass reads its window one word a cycle, the
// next one follows without a gap, and every read carries its pass flags.

module psync_store #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [12:0] wr_index,
  input  logic [63:0] wr_data,
  input  logic        search_start,
  input  logic [5:0]  frame_dx,
  input  logic [14:0] frame_noc,
  input  logic [7:0]  frame_omin,
  input  logic [3:0]  frame_passes,
  output logic        capture_complete,
  output logic [14:0] pair_count,
  output logic [1:0]  pilot_phase,
  output logic        bus_read,
  output logic        bus_write,
  output logic [12:0] bus_addr,
  output logic [63:0] bus_data,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_last,
  output logic        read_final
);

  localparam logic [12:0] GROUP_STEP = 13'(LANES / 4);
  localparam logic [14:0] DC_INDEX   = 15'd14336;
  localparam logic [14:0] LANE_SPAN  = 15'(LANES - 1);

  logic [4:0]  remainder;
  logic [3:0]  divide_count;
  logic [5:0]  shifted;
  logic        subtract;

  logic [14:0] half_span;
  logic [14:0] omin_wide;
  logic [14:0] first_index;
  logic [14:0] last_index;

  logic [12:0] last_addr;
  logic [12:0] next_first;
  logic [3:0]  passes_left;
  logic        pass_first;
  logic        pass_last;
  logic        pass_final;
  logic        pass_turn;
  logic        search_end;

  logic [3:0]  flag_valid;
  logic [3:0]  flag_first;
  logic [3:0]  flag_last;
  logic [3:0]  flag_final;

  // write port and capture end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write        <= 1'b0;
      bus_data         <= '0;
      capture_complete <= 1'b0;
    end else begin
      bus_write        <= wr_valid;
      bus_data         <= wr_data;
      capture_complete <= wr_valid & (wr_index == 13'd7167);
    end
  end

  // Pair count by restoring division. It starts with the write of word 0,
  // which comes more than 14,000 cycles before the search of the capture.
  assign shifted  = {remainder, pair_count[14]};
  assign subtract = (shifted >= frame_dx);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder    <= '0;
      pair_count   <= '0;
      divide_count <= '0;
    end else if (wr_valid & (wr_index == 13'd0)) begin
      remainder    <= '0;
      pair_count   <= frame_noc - 15'd1;
      divide_count <= 4'd15;
    end else if (divide_count != 4'd0) begin
      remainder    <= subtract ? 5'(shifted - frame_dx) : shifted[4:0];
      pair_count   <= {pair_count[13:0], subtract};
      divide_count <= divide_count - 4'd1;
    end
  end

  // Window of pass 0. The first pilot is at 14336 - (NoC-1)/2 and the last
  // pair starts at 14336 + (NoC-1)/2 - r - Dx, with r = (NoC-1) mod Dx.
  assign half_span   = {1'b0, frame_noc[14:1]};
  assign omin_wide   = {{7{frame_omin[7]}}, frame_omin};
  assign first_index = DC_INDEX - half_span + omin_wide;
  assign last_index  = DC_INDEX + half_span - {10'd0, remainder} - {9'd0, frame_dx} + omin_wide + LANE_SPAN;

  // position of the first pilot in the first word of every pass
  assign pilot_phase = first_index[1:0];

  // Pass sequencing. For P = 0 with a large Dx the window would be empty, and
  // the pass then reads its first word alone, whose pattern is all zero.
  assign pass_last  = (bus_addr >= last_addr);
  assign pass_final = (passes_left == 4'd0);
  assign pass_turn  = bus_read & pass_last & ~pass_final;
  assign search_end = bus_read & pass_last & pass_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_read    <= 1'b0;
      bus_addr    <= '0;
      pass_first  <= 1'b0;
      last_addr   <= '0;
      next_first  <= '0;
      passes_left <= '0;
    end else begin
      if (wr_valid) begin
        bus_addr <= wr_index;
      end else if (search_start) begin
        bus_addr <= first_index[14:2];
      end else if (pass_turn) begin
        bus_addr <= next_first;
      end else if (bus_read) begin
        bus_addr <= bus_addr + 13'd1;
      end

      if (search_start) begin
        bus_read <= 1'b1;
      end else if (search_end) begin
        bus_read <= 1'b0;
      end

      pass_first <= search_start | pass_turn;

      if (search_start) begin
        last_addr   <= last_index[14:2];
        next_first  <= first_index[14:2] + GROUP_STEP;
        passes_left <= frame_passes - 4'd1;
      end else if (pass_turn) begin
        last_addr   <= last_addr + GROUP_STEP;
        next_first  <= next_first + GROUP_STEP;
        passes_left <= passes_left - 4'd1;
      end
    end
  end

  // read flags, delayed to meet the word at the root register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= '0;
      flag_first <= '0;
      flag_last  <= '0;
      flag_final <= '0;
    end else begin
      flag_valid <= {flag_valid[2:0], bus_read};
      flag_first <= {flag_first[2:0], pass_first};
      flag_last  <= {flag_last[2:0], bus_read & pass_last};
      flag_final <= {flag_final[2:0], pass_final};
    end
  end

  assign read_valid = flag_valid[3];
  assign read_first = flag_first[3];
  assign read_last  = flag_last[3];
  assign read_final = flag_final[3];

endmodule

// Sign tables, pattern generator and pattern chain
//
// The generator follows the read words one stage ahead of the group registers
// and expands the pair signs c[m] of the frame's table into the pattern e[t],
// four positions a cycle. These enter the head of the chain, which moves four
// positions a cycle towards the far lanes, so lane l taps positions l to l+3
// for the word in its group register. Sign words are read one ahead of use.

module psync_pattern #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search_start,
  input  logic             frame_table,
  input  logic [5:0]       frame_dx,
  input  logic [14:0]      pair_count,
  input  logic [1:0]       pilot_phase,
  input  logic             word_valid,
  input  logic             word_first,
  input  logic             word_last,
  input  logic             word_final,
  input  logic             load_valid,
  input  logic             load_table,
  input  logic [8:0]       load_addr,
  input  logic [31:0]      load_data,
  output logic             load_ready,
  output logic [LANES+2:0] chain_nonzero,
  output logic [LANES+2:0] chain_negative
);

  logic [1:0] table_busy;
  logic       load_take;
  logic [1:0] load_hit;
  logic [1:0] read_hit;
  logic       fetch;
  logic [8:0] fetch_addr;
  logic       read_table;

  logic [1:0]       table_select;
  logic [1:0]       table_write;
  logic [1:0][8:0]  table_addr;
  logic [31:0]      table_din;
  logic [1:0][31:0] table_dout;
  logic [1:0][31:0] table_data;

  logic [14:0] pair;
  logic [4:0]  distance;
  logic [31:0] sign_word;
  logic [31:0] next_word;
  logic [2:0]  refetch;

  logic [14:0] pair_now;
  logic [4:0]  distance_now;
  logic        live_a;
  logic        live_b;
  logic        live_c;
  logic        hit_a;
  logic        hit_b;
  logic        sign_a;
  logic        sign_b;
  logic [4:0]  pair_next_bit;
  logic [14:0] pair_next;
  logic [5:0]  advance;
  logic [4:0]  distance_next;
  logic        crossing;
  logic        last_pilot;
  logic        restart;
  logic [3:0]  head_nonzero;
  logic [3:0]  head_negative;

  // A table is busy from search_start to the final word of its search. A load
  // into it also waits in the search_start cycle, because the first sign
  // fetch is issued at that edge.
  assign load_ready = ~(table_busy[load_table] | (search_start & (frame_table == load_table)));
  assign load_take  = load_valid & load_ready;

  for (genvar index = 0; index < 2; index++) begin : gen_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_busy[index] <= 1'b0;
      end else if (search_start & (frame_table == 1'(index))) begin
        table_busy[index] <= 1'b1;
      end else if (word_valid & word_last & word_final) begin
        table_busy[index] <= 1'b0;
      end
    end
  end

  // table ports
  assign read_table = search_start ? frame_table : table_busy[1];

  for (genvar index = 0; index < 2; index++) begin : gen_port
    assign load_hit[index] = load_take & (load_table == 1'(index));
    assign read_hit[index] = fetch & (read_table == 1'(index));
  end

  // The configuration block holds load_data between words, and an address
  // only matters in a cycle with its select, so these load every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= '0;
      table_write  <= '0;
      table_addr   <= '0;
      table_din    <= '0;
    end else begin
      table_select  <= load_hit | read_hit;
      table_write   <= load_hit;
      table_addr[0] <= load_hit[0] ? load_addr : fetch_addr;
      table_addr[1] <= load_hit[1] ? load_addr : fetch_addr;
      table_din     <= load_data;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_table
    psync_sram_512x32 u_table (
      .clk    (clk),
      .enable (table_select[index]),
      .write  (table_write[index]),
      .read   (~table_write[index]),
      .addr   (table_addr[index]),
      .din    (table_din),
      .dout   (table_dout[index])
    );
  end

  // DOUT holds between reads, so the capture registers load every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data <= '0;
    end else begin
      table_data <= table_dout;
    end
  end

  assign next_word = table_data[table_busy[1]];

  // generator state at the word in the quarter register
  assign pair_now     = word_first ? 15'd0 : pair;
  assign distance_now = word_first ? {3'd0, pilot_phase} : distance;

  // pilots left from pair_now, pair_now + 1 and pair_now + 2 on
  assign live_a = word_first ? (pair_count > 15'd0) : (pair < pair_count);
  assign live_b = word_first ? (pair_count > 15'd1) : (pair + 15'd1 < pair_count);
  assign live_c = word_first ? (pair_count > 15'd2) : (pair + 15'd2 < pair_count);

  // at most two pilots in four positions, both only for Dx = 3
  assign hit_a         = word_valid & live_a & (distance_now[4:2] == 3'd0);
  assign hit_b         = hit_a & live_b & (distance_now == 5'd0) & (frame_dx == 6'd3);
  assign pair_next_bit = pair_now[4:0] + 5'd1;
  assign sign_a        = sign_word[pair_now[4:0]];
  assign sign_b        = (pair_now[4:0] == 5'd31) ? next_word[0] : sign_word[pair_next_bit];

  // window positions 0 to 3 land in chain positions 3 to 0
  for (genvar position = 0; position < 4; position++) begin : gen_head
    assign head_nonzero[3 - position]  = (hit_a & (distance_now[1:0] == 2'(position))) | (hit_b & (position == 3));
    assign head_negative[3 - position] = (hit_a & (distance_now[1:0] == 2'(position)) & sign_a) | (hit_b & (position == 3) & sign_b);
  end

  assign advance       = hit_b ? {frame_dx[4:0], 1'b0} : (hit_a ? frame_dx : 6'd0);
  assign distance_next = 5'(distance_now + advance - 5'd4);
  assign pair_next     = pair_now + 15'(hit_a) + 15'(hit_b);
  assign crossing      = (hit_a & (pair_now[4:0] == 5'd31)) | (hit_b & (pair_now[4:0] == 5'd30));
  assign last_pilot    = hit_b ? ~live_c : (hit_a & ~live_b);
  assign restart       = search_start | (~word_final & last_pilot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair     <= '0;
      distance <= '0;
    end else if (word_valid) begin
      pair     <= pair_next;
      distance <= distance_next;
    end
  end

  // Sign fetch. A restart reads word 0 and then word 1, and word 0 moves
  // into sign_word three edges after the restart. Otherwise each crossing
  // into a new sign word reads the one after it. A crossing never falls on
  // the first word of a pass, so its address comes from the pair register.
  assign fetch      = restart | refetch[0] | crossing;
  assign fetch_addr = restart ? 9'd0 : (refetch[0] ? 9'd1 : pair[13:5] + 9'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refetch   <= '0;
      sign_word <= '0;
    end else begin
      refetch <= {refetch[1:0], restart};
      if (crossing | refetch[2]) begin
        sign_word <= next_word;
      end
    end
  end

  // Pattern chain. Position q holds e[4w - o + 3 - q] for the word w in the
  // group registers. Every pass window ends with LANES-1 positions free of
  // pilots, so the chain behind the head is all zero when the next pass
  // begins and is never cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_nonzero  <= '0;
      chain_negative <= '0;
    end else begin
      chain_nonzero  <= {chain_nonzero[LANES-2:0], head_nonzero};
      chain_negative <= {chain_negative[LANES-2:0], head_negative};
    end
  end

endmodule

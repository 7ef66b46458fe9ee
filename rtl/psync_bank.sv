// One product store bank with its input and read capture registers

module psync_bank #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_read,
  input  logic        bus_write,
  input  logic [12:0] bus_addr,
  input  logic [63:0] bus_data,
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic        select;
  logic        write;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] dout;
  logic        read_pending;
  logic        capture_clk;

  // input registers beside the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      write  <= 1'b0;
      addr   <= '0;
      din    <= '0;
    end else begin
      select <= (bus_read | bus_write) & (bus_addr[12:9] == BANK);
      write  <= bus_write;
      addr   <= bus_addr[8:0];
      din    <= bus_data;
    end
  end

  psync_sram_512x64 u_sram (
    .clk    (clk),
    .enable (select),
    .write  (write),
    .read   (~write),
    .addr   (addr),
    .din    (din),
    .dout   (dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= select & ~write;
      read_valid   <= read_pending;
    end
  end

  // Capture DOUT straight at the pins. The macro's clock-to-DOUT leaves
  // about 0.9 ns, so no logic may sit in front of this register.
  psync_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

endmodule

// Read word merge of the fourteen banks
//
// Each pair channel merges its two capture registers by AND-OR into a merge
// register, which is zero when neither bank was read. The merge registers
// then join in two OR chains, pairs 0 to 3 from the west and 6 to 4 from the
// east, that meet at the root register under the spine.

module psync_rdmux (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [13:0][63:0] bank_data,
  input  logic [13:0]       bank_valid,
  output logic [63:0]       root_data
);

  logic [6:0][63:0] merge;
  logic [3:0][63:0] west_chain;
  logic [6:4][63:0] east_chain;

  // pair channels
  for (genvar pair = 0; pair < 7; pair++) begin : gen_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge[pair] <= '0;
      end else begin
        merge[pair] <= (bank_data[2 * pair] & {64{bank_valid[2 * pair]}})
                     | (bank_data[2 * pair + 1] & {64{bank_valid[2 * pair + 1]}});
      end
    end
  end

  // OR chains towards the spine
  assign west_chain[0] = merge[0];
  assign west_chain[1] = west_chain[0] | merge[1];
  assign west_chain[2] = west_chain[1] | merge[2];
  assign west_chain[3] = west_chain[2] | merge[3];

  assign east_chain[6] = merge[6];
  assign east_chain[5] = east_chain[6] | merge[5];
  assign east_chain[4] = east_chain[5] | merge[4];

  assign root_data = west_chain[3] | east_chain[4];

endmodule

// Index of the lowest set bit, as a balanced tree
module readout_first_set #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Level k holds WIDTH >> k nodes; node j covers bits [j << k +: 1 << k].
  logic [INDEX_BITS:0][WIDTH-1:0]                 node_found;
  logic [INDEX_BITS:0][WIDTH-1:0][INDEX_BITS-1:0] node_index;

  always_comb begin
    node_found = '0;
    node_index = '0;
    for (int j = 0; j < WIDTH; j++) begin
      node_found[0][j] = bits[j];
    end
    for (int k = 1; k <= INDEX_BITS; k++) begin
      for (int j = 0; j < (WIDTH >> k); j++) begin
        node_found[k][j] = node_found[k-1][2*j] | node_found[k-1][2*j+1];
        if (node_found[k-1][2*j]) begin
          node_index[k][j] = node_index[k-1][2*j];
        end else begin
          node_index[k][j] = node_index[k-1][2*j+1];
          node_index[k][j][k-1] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[INDEX_BITS][0];
  assign index = node_index[INDEX_BITS][0];

endmodule

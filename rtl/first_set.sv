module first_set #(
  parameter int WIDTH = 8,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // binary tree in heap order with the leaves at WIDTH and above, lower child first
  logic [2*WIDTH-1:0]                 node_found;
  logic [2*WIDTH-1:0][INDEX_BITS-1:0] node_index;

  always_comb begin
    node_found = '0;
    node_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      node_found[WIDTH+i] = bits[i];
      node_index[WIDTH+i] = INDEX_BITS'(i);
    end
    for (int k = WIDTH - 1; k >= 1; k--) begin
      node_found[k] = node_found[2*k] | node_found[2*k+1];
      if (node_found[2*k]) begin
        node_index[k] = node_index[2*k];
      end else begin
        node_index[k] = node_index[2*k+1];
      end
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule

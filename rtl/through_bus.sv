module through_bus (
  input  logic         clk,
  input  logic [264:0] tbus_in,
  output logic [264:0] tbus_out
);

  logic [264:0] south;

  always_ff @(posedge clk) begin
    south <= tbus_in;
    tbus_out <= south;
  end

endmodule

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // the pin is sampled as data, so assertion is synchronous too
  logic capture;

  always_ff @(posedge clk) begin
    capture <= rst_in_n;
    rst_out_n <= capture;
  end

endmodule

module thermal_sensor (
  input  wire        clk,
  input  wire [5:0]  trim,
  output reg  [11:0] code
);

  reg [5:0] count;

  initial begin
    count = 6'd0;
  end

  always @(posedge clk) begin
    code <= {count, trim};
    count <= count + 6'd1;
  end

endmodule

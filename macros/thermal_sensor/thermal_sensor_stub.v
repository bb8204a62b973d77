/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module thermal_sensor (
  input  wire        clk,
  input  wire [5:0]  trim,
  output wire [11:0] code
);
endmodule

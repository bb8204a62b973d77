module key_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic         read_grant,
  output logic [255:0] read_data
);

  // writes from ingest always win the single port
  assign read_grant = read_valid & ~write_valid;

  logic access;

  assign access = write_valid | read_valid;

  sram_256x256 u_ram (
    .clk          (clk),
    .clock_enable (access),
    .scan_en      (scan_en),
    .ce           (access),
    .we           (write_valid),
    .addr         (write_valid ? write_row : read_row),
    .wdata        (write_data),
    .rdata        (read_data)
  );

endmodule

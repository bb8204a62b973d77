module response_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        take;
  logic        load;

  // rsp_ready reaches only the load enables of the two registers
  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;
  assign load = ~rsp_valid | rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      rsp_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load & (skid_valid | take)) begin
      rsp_data <= skid_valid ? skid_data : in_data;
    end
    if (~load & take) begin
      skid_data <= in_data;
    end
  end

endmodule

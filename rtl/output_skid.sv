module output_skid #(
  parameter int WIDTH = 8,
  parameter int CONTROL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;

  // out_ready reaches only the load enables of the two registers
  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (~out_valid | out_ready) begin
      out_valid <= skid_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_valid | out_ready) begin
      if (skid_valid) begin
        out_data[WIDTH-CONTROL-1:0] <= skid_data[WIDTH-CONTROL-1:0];
      end else if (take) begin
        out_data[WIDTH-CONTROL-1:0] <= in_data[WIDTH-CONTROL-1:0];
      end
    end
  end

  // the top CONTROL bits are port flags, which must be known from reset on
  if (CONTROL > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:WIDTH-CONTROL] <= '0;
      end else if (~out_valid | out_ready) begin
        if (skid_valid) begin
          out_data[WIDTH-1:WIDTH-CONTROL] <= skid_data[WIDTH-1:WIDTH-CONTROL];
        end else if (take) begin
          out_data[WIDTH-1:WIDTH-CONTROL] <= in_data[WIDTH-1:WIDTH-CONTROL];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~out_ready;
    end else begin
      skid_valid <= take & out_valid & ~out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (take & out_valid & ~out_ready) begin
      skid_data <= in_data;
    end
  end

endmodule

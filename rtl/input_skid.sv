module input_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             accept;
  logic             pop;
  logic             head_next;
  logic             second_next;

  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // occupancy after this edge
  always_comb begin
    head_next = out_valid;
    second_next = second_valid;
    if (flush) begin
      head_next = 1'b0;
      second_next = 1'b0;
    end else if (pop) begin
      head_next = second_valid | accept;
      second_next = second_valid & accept;
    end else if (accept) begin
      head_next = 1'b1;
      second_next = out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_next;
      second_valid <= second_next;
      in_ready <= open & ~flush & ~second_next;
    end
  end

  // a beat is taken only while the second register is empty
  always_ff @(posedge clk) begin
    if (pop & second_valid) begin
      out_data <= second_data;
    end else if (accept & (pop | ~out_valid)) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & out_valid & ~pop) begin
      second_data <= in_data;
    end
  end

endmodule

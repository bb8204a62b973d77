module round_robin #(
  parameter int COUNT = 9,
  parameter int DATA = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [COUNT-1:0]           request,
  input  logic [COUNT-1:0][DATA-1:0] data,
  input  logic                       advance,
  output logic                       found,
  output logic [COUNT-1:0]           grant,
  output logic [DATA-1:0]            picked
);

  // requesters after the last winner go first, then the lower index
  logic [COUNT-1:0]             above;
  logic [COUNT-1:0][COUNT-1:0] beaten_by;
  logic [COUNT-1:0]             winners_before;

  // built from registers only, so that a request meets one AND-OR level of it
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < COUNT; j++) begin
        beaten_by[i][j] = (above[j] & ~above[i]) | ((above[j] == above[i]) & (j < i));
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int i = 0; i < COUNT; i++) begin
      grant[i] = request[i] & ((request & beaten_by[i]) == '0);
      picked = picked | (data[i] & {DATA{grant[i]}});
    end
  end

  assign found = request != '0;

  always_comb begin
    winners_before = '0;
    for (int i = 1; i < COUNT; i++) begin
      winners_before[i] = winners_before[i-1] | grant[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance & found) begin
      above <= winners_before;
    end
  end

endmodule

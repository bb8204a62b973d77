module probe_port
  import hie_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // candidates of banks 0 to 7 and the pool (8)
  input  logic [8:0]        cand_valid,
  input  probe_cand_t [8:0] cand,
  output logic [8:0]        cand_ack,

  // probe request pins
  output logic              prb_valid,
  input  logic              prb_ready,
  output logic [63:0]       prb_data
);

  // a candidate acknowledged last cycle is still valid at its source
  logic [8:0]  request;
  logic        found;
  logic [8:0]  grant;
  logic        space;
  probe_cand_t chosen;
  probe_cand_t out_cand;

  assign request = cand_valid & ~cand_ack;

  round_robin #(.COUNT(9), .DATA($bits(probe_cand_t))) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .data    (cand),
    .advance (space),
    .found   (found),
    .grant   (grant),
    .picked  (chosen)
  );

  output_skid #(.WIDTH($bits(probe_cand_t))) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (found),
    .in_ready  (space),
    .in_data   (chosen),
    .out_valid (prb_valid),
    .out_ready (prb_ready),
    .out_data  (out_cand)
  );

  assign prb_data = probe_word(out_cand);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ack <= '0;
    end else begin
      cand_ack <= grant & {9{space}};
    end
  end

endmodule

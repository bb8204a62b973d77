module probe_port
  import hie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // candidates of banks 0 to 7 and the pool (8)
  input  logic [8:0]            cand_valid,
  input  probe_cand_t [8:0]     cand,
  output logic [8:0]            cand_ack,

  // probe request pins
  output logic                  prb_valid,
  input  logic                  prb_ready,
  output logic [63:0]           prb_data,

  // probe taken by flash at the last edge
  output logic                  sent_valid,
  output logic [ENTRY_BITS-1:0] sent_entry
);

  // a candidate acknowledged last cycle is still valid at its source
  logic [8:0]  request;
  logic        found;
  logic [8:0]  grant;
  logic        space;
  probe_cand_t chosen;
  probe_cand_t out_cand;
  logic        turn;
  logic        out_turn;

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

  output_skid #(.WIDTH($bits(probe_cand_t) + 1)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (found),
    .in_ready  (space),
    .in_data   ({turn, chosen}),
    .out_valid (prb_valid),
    .out_ready (prb_ready),
    .out_data  ({out_turn, out_cand})
  );

  assign prb_data = probe_word(out_cand);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ack <= '0;
    end else begin
      cand_ack <= grant & {9{space}};
    end
  end

  // Successive probes enter the output pair with opposite turn bits. A probe has
  // left when the output register held it at the last edge and now holds one of
  // the other turn or none. This keeps prb_ready on the pair's load enables only.
  logic                  offered;
  logic                  offered_turn;
  logic [ENTRY_BITS-1:0] offered_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      offered <= 1'b0;
    end else begin
      if (found & space) begin
        turn <= ~turn;
      end
      offered <= prb_valid;
    end
  end

  always_ff @(posedge clk) begin
    offered_turn <= out_turn;
    offered_entry <= out_cand.entry;
  end

  assign sent_valid = offered & (~prb_valid | (out_turn != offered_turn));
  assign sent_entry = offered_entry;

endmodule

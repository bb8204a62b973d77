module record_port
  import hie_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clear_done,

  input  logic                                    rec_valid,
  output logic                                    rec_ready,
  input  logic [127:0]                            rec_data,
  input  logic [ENTRY_BITS-1:0]                   rec_id,
  input  logic [ADDR_BITS-1:0]                    rec_addr,
  input  logic [6:0]                              rec_len,
  input  logic                                    rec_last,

  input  logic [TRACKER_DEPTH-1:0]                wait_record,
  input  logic [TRACKER_DEPTH-1:0][ADDR_BITS-1:0] cand_addr,

  output logic                                    head_valid,
  output logic                                    head_first,
  output logic                                    head_last,
  output logic                                    head_accept,
  output logic [127:0]                            head_data,
  output logic [ENTRY_BITS-1:0]                   head_id,
  output logic [6:0]                              head_len,
  input  logic                                    head_take,

  output logic                                    record_taken,
  output logic [ENTRY_BITS-1:0]                   record_entry,
  output logic                                    ev_stale
);

  localparam int BEAT_BITS = 128 + ENTRY_BITS + ADDR_BITS + 7 + 1;

  logic [BEAT_BITS-1:0] head;
  logic [ADDR_BITS-1:0] head_addr;
  logic                 in_return;
  logic                 waiting;
  logic                 address_equal;

  // port register and skid register
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare;
  logic                 accept;
  logic                 pop;
  logic                 head_free;
  logic                 spare_next;

  assign accept = rec_valid & rec_ready;
  assign pop = head_valid & head_take;
  assign head_free = ~head_valid | pop;
  assign spare_next = spare_valid ? ~head_free : (accept & ~head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_next;
      rec_ready <= clear_done & ~spare_next;
    end
  end

  // Data registers load on every free cycle, and only the valid flags say what they hold.
  // This keeps the valid pin out of the load enables.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : {rec_data, rec_id, rec_addr, rec_len, rec_last};
    end
    if (~head_free & ~spare_valid) begin
      spare <= {rec_data, rec_id, rec_addr, rec_len, rec_last};
    end
  end

  assign {head_data, head_id, head_addr, head_len, head_last} = head;
  assign head_first = ~in_return;

  // id and echoed address must name an entry that waits for its record
  always_comb begin
    waiting = 1'b0;
    address_equal = 1'b0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (head_id == ENTRY_BITS'(e)) begin
        waiting = wait_record[e];
        address_equal = cand_addr[e] == head_addr;
      end
    end
  end

  // The tracker sees a taken return one cycle late, so that entry is masked here
  // against a second return right behind it.
  assign head_accept = waiting & address_equal & ~(record_taken & (record_entry == head_id));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_return <= 1'b0;
    end else if (head_valid & head_take) begin
      in_return <= ~head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_taken <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      record_taken <= head_valid & head_take & head_first & head_accept;
      ev_stale <= head_valid & head_take & head_first & ~head_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid & head_take & head_first) begin
      record_entry <= head_id;
    end
  end

endmodule

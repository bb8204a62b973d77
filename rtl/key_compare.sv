module key_compare
  import hie_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    head_valid,
  input  logic                                    head_first,
  input  logic                                    head_last,
  input  logic                                    head_accept,
  input  logic [127:0]                            head_data,
  input  logic [ENTRY_BITS-1:0]                   head_id,
  input  logic [6:0]                              head_len,
  output logic                                    head_take,

  input  logic [TRACKER_DEPTH-1:0][127:0]         first_beat,
  input  logic [TRACKER_DEPTH-1:0][6:0]           key_length,

  output logic                                    read_valid,
  output logic [7:0]                              read_row,
  input  logic                                    read_grant,
  input  logic [255:0]                            read_data,

  output logic                                    result_valid,
  output logic [ENTRY_BITS-1:0]                   result_entry,
  output logic                                    result_match
);

  // return in progress
  logic [ENTRY_BITS-1:0] entry_q;
  logic [6:0]            length_q;
  logic                  accept_q;
  logic                  use_q;
  logic [3:0]            index_q;
  logic                  mismatch_q;
  logic [2:0]            issued_q;

  // key buffer rows and the read in flight
  logic [1:0]            slot_valid;
  logic [1:0][255:0]     slot_data;
  logic                  fetch_valid;
  logic [1:0]            fetch_row;

  // entry fields of a new return
  logic [127:0]          stored_beat;
  logic [6:0]            stored_length;

  always_comb begin
    stored_beat = '0;
    stored_length = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (head_id == ENTRY_BITS'(e)) begin
        stored_beat = first_beat[e];
        stored_length = key_length[e];
      end
    end
  end

  // context of the beat at the head
  logic [ENTRY_BITS-1:0] entry;
  logic [6:0]            length;
  logic [3:0]            index;
  logic                  accept;
  logic                  compare;
  logic [3:0]            last_index;
  logic                  in_length;
  logic [1:0]            row;
  logic                  parity;
  logic                  need_row;
  logic                  direct;
  logic                  operand_ready;
  logic [127:0]          operand;
  logic [127:0]          byte_mask;
  logic                  beat_bad;
  logic                  mismatch;
  logic                  take;
  logic                  flush;
  logic [1:0]            slot_free;

  assign entry = head_first ? head_id : entry_q;
  assign length = head_first ? head_len : length_q;
  assign index = head_first ? 4'd0 : index_q;
  assign accept = head_first ? head_accept : accept_q;
  assign compare = head_first ? (head_accept & (stored_length == head_len)) : use_q;

  assign last_index = {1'b0, length[6:4]};
  assign in_length = index <= last_index;
  assign row = 2'((index_q - 4'd1) >> 1);
  assign parity = row[0];

  // Written for later beats only, which keeps the acceptance check of a first beat
  // out of the take path.
  assign need_row = ~head_first & use_q & (index_q <= {1'b0, length_q[6:4]}) & (index_q != 4'd0);
  assign direct = fetch_valid & (fetch_row == row);
  assign operand_ready = ~need_row | slot_valid[parity] | (index_q[0] & direct);

  assign take = head_valid & operand_ready;
  assign head_take = operand_ready;
  assign flush = take & head_last;

  // An odd beat can take its row straight from the macro outputs in the cycle the
  // read returns. The even beat after it always finds the row in its slot.
  always_comb begin
    if (index == 4'd0) begin
      operand = stored_beat;
    end else if (index[0]) begin
      operand = direct ? read_data[127:0] : slot_data[parity][127:0];
    end else begin
      operand = slot_data[parity][255:128];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_mask[8 * i +: 8] = {8{(index < last_index) | (4'(i) <= length[3:0])}};
    end
  end

  assign beat_bad = compare & (~in_length | (((head_data ^ operand) & byte_mask) != 128'd0));
  assign mismatch = (~head_first & mismatch_q) | beat_bad;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = flush | (take & need_row & (parity == 1'(s)) & (~index_q[0] | (index_q == {1'b0, length_q[6:4]})));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= 4'd0;
      mismatch_q <= 1'b0;
    end else if (take) begin
      if (index != 4'd15) begin
        index_q <= index + 4'd1;
      end else begin
        index_q <= index;
      end
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      use_q <= 1'b0;
    end else if (take & head_first) begin
      accept_q <= head_accept;
      use_q <= compare;
    end
  end

  always_ff @(posedge clk) begin
    if (take & head_first) begin
      entry_q <= head_id;
      length_q <= head_len;
    end
  end

  // Row 0 is read while the first beat is still being judged, because the second
  // beat needs it one cycle later. A read for a return that is not taken is wasted.
  logic       early;
  logic       later;
  logic [2:0] rows_needed;
  logic       granted;

  assign rows_needed = 3'(({1'b0, length_q[6:4]} + 4'd1) >> 1);
  assign early = head_valid & head_first & ~head_last & (head_len[6:4] != 3'd0);
  assign later = ~head_first & use_q & (issued_q < rows_needed) & (~slot_valid[issued_q[0]] | slot_free[issued_q[0]]);
  assign read_valid = early | later;
  assign read_row = early ? {head_id, 2'd0} : {entry_q, issued_q[1:0]};
  assign granted = read_valid & read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 3'd0;
      fetch_valid <= 1'b0;
      fetch_row <= 2'd0;
    end else begin
      if (flush) begin
        issued_q <= 3'd0;
      end else if (take & head_first) begin
        issued_q <= {2'd0, early & read_grant};
      end else if (granted) begin
        issued_q <= issued_q + 3'd1;
      end
      fetch_valid <= granted & ~flush;
      fetch_row <= early ? 2'd0 : issued_q[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (flush) begin
          slot_valid[s] <= 1'b0;
        end else if (fetch_valid & (fetch_row[0] == 1'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_free[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clock;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fetch_valid & (fetch_row[0] == 1'(s))),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    logic [255:0] data_q;

    always_ff @(posedge slot_clock) begin
      data_q <= read_data;
    end

    assign slot_data[s] = data_q;
  end

  // result after the last beat of an accepted return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= flush & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      result_entry <= entry;
      result_match <= compare & ~mismatch & (index == last_index);
    end
  end

endmodule

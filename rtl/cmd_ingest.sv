module cmd_ingest
  import hie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  clear_done,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic                  cmd_first,
  input  logic                  cmd_last,
  input  logic [47:0]           cmd_hdr,
  input  logic [127:0]          cmd_data,

  input  logic                  alloc_ready,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  output logic                  alloc_valid,
  output logic [47:0]           alloc_header,
  output logic [127:0]          alloc_beat,

  output logic                  beat_valid,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [127:0]          beat_data,
  output logic [6:0]            beat_length,

  output logic                  done_valid,
  output logic                  done_open,
  output logic                  done_address,
  output logic [ENTRY_BITS-1:0] done_entry,
  output logic                  done_bad,
  output logic [4:0]            done_words,
  output logic [ADDR_BITS-1:0]  done_expect,

  output logic                  write_valid,
  output logic [7:0]            write_row,
  output logic [255:0]          write_data,

  output logic                  ev_bad_length
);

  localparam int BEAT_BITS = 1 + 1 + 48 + 128;

  logic                  head_valid;
  logic                  head_take;
  logic [BEAT_BITS-1:0]  head;
  logic                  head_first;
  logic                  head_last;
  logic [47:0]           head_hdr;
  logic [127:0]          head_data;

  // port register and skid register
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare;
  logic                 accept;
  logic                 pop;
  logic                 head_free;
  logic                 spare_next;

  assign accept = cmd_valid & cmd_ready;
  assign pop = head_valid & head_take;
  assign head_free = ~head_valid | pop;
  assign spare_next = spare_valid ? ~head_free : (accept & ~head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_next;
      cmd_ready <= enable & clear_done & ~spare_next;
    end
  end

  // Data registers load on every free cycle, and only the valid flags say what they hold.
  // This keeps the valid pin out of the load enables.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : {cmd_first, cmd_last, cmd_hdr, cmd_data};
    end
    if (~head_free & ~spare_valid) begin
      spare <= {cmd_first, cmd_last, cmd_hdr, cmd_data};
    end
  end

  assign {head_first, head_last, head_hdr, head_data} = head;

  // open command
  logic                  open_q;
  logic                  looked_up_q;
  logic                  bad_q;
  logic [3:0]            index_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [1:0]            opcode_q;
  logic [6:0]            length_q;

  logic                  cut;
  logic                  start;
  logic                  drop;
  logic                  more;
  logic [1:0]            opcode;
  logic [6:0]            length;
  logic [3:0]            index;
  logic [3:0]            key_beats;
  logic [3:0]            total_beats;
  logic                  key_beat;
  logic                  last_key_beat;
  logic                  close;
  logic                  close_bad;
  logic                  early;
  logic                  lookup;
  logic                  address;
  logic [127:0]          byte_mask;
  logic [127:0]          masked;

  // A first beat inside an open command ends that command as bad length.
  // The beat itself waits one cycle and then starts a new command.
  assign cut = head_valid & head_first & open_q;
  assign start = head_valid & head_first & ~open_q & alloc_ready;
  assign drop = head_valid & ~head_first & ~open_q;
  assign more = head_valid & ~head_first & open_q;
  assign head_take = start | drop | more;

  assign opcode = head_first ? head_hdr[47:46] : opcode_q;
  assign length = head_first ? head_hdr[39:33] : length_q;
  assign index = head_first ? 4'd0 : index_q;
  assign key_beats = {1'b0, length[6:4]} + 4'd1;
  assign total_beats = key_beats + {3'd0, opcode == OP_RELOCATE};
  assign key_beat = index < key_beats;
  assign last_key_beat = index == key_beats - 4'd1;

  // key bytes beyond the length count as zero
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_mask[8 * i +: 8] = {8{~last_key_beat | (4'(i) <= length[3:0])}};
    end
  end

  assign masked = head_data & byte_mask;

  assign close = (start | more) & head_last;
  assign close_bad = cut | (head_first ? (length < 7'd3) : bad_q) | (index != total_beats - 4'd1);

  // A relocate of legal length is looked up from its last key beat, and its
  // close then only delivers the expected address or the bad length verdict.
  assign early = (start | more) & last_key_beat & (opcode == OP_RELOCATE) & ~head_last
               & ~(head_first ? (length < 7'd3) : bad_q);
  assign lookup = early | ((cut | close) & ~looked_up_q);
  assign address = (cut | close) & looked_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looked_up_q <= 1'b0;
    end else if (cut | close) begin
      looked_up_q <= 1'b0;
    end else if (early) begin
      looked_up_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      bad_q <= 1'b0;
      index_q <= 4'd0;
    end else if (cut) begin
      open_q <= 1'b0;
    end else if (start) begin
      open_q <= ~head_last;
      bad_q <= length < 7'd3;
      index_q <= 4'd1;
    end else if (more) begin
      open_q <= ~head_last;
      if (index_q != 4'd15) begin
        index_q <= index_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_q <= alloc_entry;
      opcode_q <= opcode;
      length_q <= length;
    end
  end

  // first beat and header go to the tracker entry
  assign alloc_valid = start;
  assign alloc_header = head_hdr;
  assign alloc_beat = masked;

  // hash of the key beats
  assign beat_valid = (start | more) & key_beat;
  assign beat_first = head_first;
  assign beat_last = last_key_beat;
  assign beat_data = masked;
  assign beat_length = length;

  // lookup and close of a command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_address <= 1'b0;
      ev_bad_length <= 1'b0;
    end else begin
      done_valid <= lookup;
      done_address <= address;
      ev_bad_length <= (cut | close) & close_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup | address) begin
      done_open <= early;
      done_entry <= start ? alloc_entry : entry_q;
      done_bad <= close_bad & ~early;
      done_words <= length[6:2];
      done_expect <= head_data[ADDR_BITS-1:0];
    end
  end

  // beats 1 to 7 in rows of two
  logic       low_load;
  logic       high_load;
  logic       low_clock;
  logic       high_clock;
  logic [1:0] row;

  assign row = 2'((index - 4'd1) >> 1);
  assign low_load = more & key_beat & index[0];
  assign high_load = more & key_beat & ~index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= high_load | (low_load & last_key_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (low_load | high_load) begin
      write_row <= {entry_q, row};
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gclk        (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gclk        (high_clock)
  );

  logic [127:0] write_low;
  logic [127:0] write_high;

  always_ff @(posedge low_clock) begin
    write_low <= masked;
  end

  always_ff @(posedge high_clock) begin
    write_high <= masked;
  end

  assign write_data = {write_high, write_low};

endmodule

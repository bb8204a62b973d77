`timescale 1ns/1ps

module record_side_tb;
  import hie_pkg::*;

  localparam int DEPTH = 32;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  int errors = 0;

  // command side, driven as ingest and hash_fields would
  logic                           alloc_valid = 1'b0;
  logic                           alloc_ready;
  logic [ENTRY_BITS-1:0]          alloc_entry;
  logic [47:0]                    alloc_header = '0;
  logic [127:0]                   alloc_beat = '0;
  logic                           fields_valid = 1'b0;
  logic [ENTRY_BITS-1:0]          fields_entry = '0;
  logic [2:0]                     fields_bank = '0;
  logic [7:0]                     fields_bucket = '0;
  logic [SIG_BITS-1:0]            fields_sig = '0;
  logic [4:0]                     fields_words = '0;
  logic                           range_busy;
  logic                           response_valid;
  logic                           response_ready = 1'b1;
  logic [63:0]                    response_data;

  // banks, pool and probes
  logic [7:0]                     bank_req_valid;
  logic [7:0]                     bank_req_ready;
  bank_req_t [7:0]                bank_req;
  logic [7:0]                     bank_rsp_valid;
  bank_rsp_t [7:0]                bank_rsp;
  logic                           pool_req_valid;
  logic                           pool_req_ready;
  bank_req_t                      pool_req;
  logic                           pool_rsp_valid;
  bank_rsp_t                      pool_rsp;
  logic [7:0]                     hop_valid;
  hop_req_t [7:0]                 hop_req;
  logic [7:0]                     hop_ack;
  logic [8:0]                     cand_valid;
  probe_cand_t [8:0]              cand;
  logic [8:0]                     cand_ack;
  spill_rsp_t [7:0]               bank_spill_rsp;
  spill_rsp_t                     pool_spill_rsp;
  logic [8:0]                     unit_clear_done;
  logic [8:0][11:0]               slots;
  logic [7:0]                     pool_used;
  logic                           clear_done;
  logic                           probe_sent;
  logic [ENTRY_BITS-1:0]          probe_entry;
  logic                           prb_valid;
  logic                           prb_ready = 1'b1;
  logic [63:0]                    prb_data;

  // record side
  logic                           rec_valid = 1'b0;
  logic                           rec_ready;
  logic [127:0]                   rec_data = '0;
  logic [ENTRY_BITS-1:0]          rec_id = '0;
  logic [ADDR_BITS-1:0]           rec_addr = '0;
  logic [6:0]                     rec_len = '0;
  logic                           rec_last = 1'b0;
  logic [DEPTH-1:0]               wait_record;
  logic [DEPTH-1:0][ADDR_BITS-1:0] cand_addr;
  logic [DEPTH-1:0][127:0]        first_beat;
  logic [DEPTH-1:0][6:0]          key_length;
  logic                           head_valid;
  logic                           head_first;
  logic                           head_last;
  logic                           head_accept;
  logic [127:0]                   head_data;
  logic [ENTRY_BITS-1:0]          head_id;
  logic [6:0]                     head_len;
  logic                           head_take;
  logic                           record_taken;
  logic [ENTRY_BITS-1:0]          record_entry;
  logic                           ev_stale;
  logic                           read_valid;
  logic [7:0]                     read_row;
  logic                           read_grant;
  logic [255:0]                   read_data;
  logic                           compare_valid;
  logic [ENTRY_BITS-1:0]          compare_entry;
  logic                           compare_match;

  assign clear_done = &unit_clear_done;

  order_tracker #(.TRACKER_DEPTH(DEPTH)) u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_entry     (alloc_entry),
    .alloc_header    (alloc_header),
    .alloc_beat      (alloc_beat),
    .fields_valid    (fields_valid),
    .fields_open     (1'b0),
    .fields_address  (1'b0),
    .fields_entry    (fields_entry),
    .fields_bad      (1'b0),
    .fields_spilled  (1'b0),
    .fields_bank     (fields_bank),
    .fields_bucket   (fields_bucket),
    .fields_sig      (fields_sig),
    .fields_words    (fields_words),
    .fields_expect   ('0),
    .spilled_mask    ('0),
    .spilled_value   ('0),
    .range_busy      (range_busy),
    .bank_req_valid  (bank_req_valid),
    .bank_req_ready  (bank_req_ready),
    .bank_req        (bank_req),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp        (bank_rsp),
    .pool_req_valid  (pool_req_valid),
    .pool_req_ready  (pool_req_ready),
    .pool_req        (pool_req),
    .pool_rsp_valid  (pool_rsp_valid),
    .pool_rsp        (pool_rsp),
    .probe_sent      (probe_sent),
    .probe_entry     (probe_entry),
    .wait_record     (wait_record),
    .cand_addr       (cand_addr),
    .first_beat      (first_beat),
    .key_length      (key_length),
    .record_taken    (record_taken),
    .record_entry    (record_entry),
    .compare_valid   (compare_valid),
    .compare_entry   (compare_entry),
    .compare_match   (compare_match),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_data   (response_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_unit u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .bank_req_valid (bank_req_valid[b]),
      .bank_req_ready (bank_req_ready[b]),
      .bank_req       (bank_req[b]),
      .bank_rsp_valid (bank_rsp_valid[b]),
      .bank_rsp       (bank_rsp[b]),
      .hop_valid      (hop_valid[b]),
      .hop_req        (hop_req[b]),
      .hop_ack        (hop_ack[b]),
      .cand_valid     (cand_valid[b]),
      .cand           (cand[b]),
      .cand_ack       (cand_ack[b]),
      .spill_valid    (1'b0),
      .spill_req      ('0),
      .spill_rsp      (bank_spill_rsp[b]),
      .clear_done     (unit_clear_done[b]),
      .slots          (slots[b])
    );
  end

  pool_unit u_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pool_req_valid (pool_req_valid),
    .pool_req_ready (pool_req_ready),
    .pool_req       (pool_req),
    .pool_rsp_valid (pool_rsp_valid),
    .pool_rsp       (pool_rsp),
    .hop_valid      (hop_valid),
    .hop_req        (hop_req),
    .hop_ack        (hop_ack),
    .cand_valid     (cand_valid[8]),
    .cand           (cand[8]),
    .cand_ack       (cand_ack[8]),
    .spill_valid    (1'b0),
    .spill_req      ('0),
    .spill_rsp      (pool_spill_rsp),
    .clear_done     (unit_clear_done[8]),
    .slots          (slots[8]),
    .pool_used      (pool_used)
  );

  probe_port u_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand       (cand),
    .cand_ack   (cand_ack),
    .prb_valid  (prb_valid),
    .prb_ready  (prb_ready),
    .prb_data   (prb_data),
    .sent_valid (probe_sent),
    .sent_entry (probe_entry)
  );

  record_port #(.TRACKER_DEPTH(DEPTH)) u_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_done   (clear_done),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_id       (rec_id),
    .rec_addr     (rec_addr),
    .rec_len      (rec_len),
    .rec_last     (rec_last),
    .wait_record  (wait_record),
    .cand_addr    (cand_addr),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_accept  (head_accept),
    .head_data    (head_data),
    .head_id      (head_id),
    .head_len     (head_len),
    .head_take    (head_take),
    .record_taken (record_taken),
    .record_entry (record_entry),
    .ev_stale     (ev_stale)
  );

  key_buffer u_key_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (1'b0),
    .write_row   ('0),
    .write_data  ('0),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  key_compare #(.TRACKER_DEPTH(DEPTH)) u_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_accept    (head_accept),
    .head_data      (head_data),
    .head_id        (head_id),
    .head_len       (head_len),
    .head_take      (head_take),
    .first_beat     (first_beat),
    .key_length     (key_length),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .result_valid   (compare_valid),
    .result_entry   (compare_entry),
    .result_match   (compare_match)
  );

  // two 16-byte keys in buckets of their own
  localparam logic [127:0]          KEY_K = 128'h0f1e2d3c_4b5a6978_8796a5b4_c3d2e1f0;
  localparam logic [127:0]          KEY_L = 128'h11223344_55667788_99aabbcc_ddeeff00;
  localparam logic [ADDR_BITS-1:0]  ADDR_K = 30'h0000_1a40;
  localparam logic [ADDR_BITS-1:0]  ADDR_L = 30'h0000_2b80;

  function automatic logic [127:0] key_at(logic [ADDR_BITS-1:0] addr);
    return (addr == ADDR_L) ? KEY_L : KEY_K;
  endfunction

  // responses as they leave the tracker
  typedef struct {
    logic [5:0]           tag;
    status_t              status;
    logic [ADDR_BITS-1:0] addr;
    int unsigned          cycle;
  } response_t;

  response_t responses [$];

  always @(posedge clk) begin
    if (rst_n && response_valid && response_ready) begin
      responses.push_back('{response_data[63:58], status_t'(response_data[57:54]),
                            response_data[ADDR_BITS-1:0], cycle});
    end
  end

  // Flash keeps every probe it takes and returns them in order while returns
  // are let through. An id may be taken again only after the return of the
  // probe that last carried it, or after a core reset.
  typedef struct {
    logic [ENTRY_BITS-1:0] id;
    logic [ADDR_BITS-1:0]  addr;
    int unsigned           generation;
  } probe_t;

  probe_t      flash [$];
  bit          outstanding [64];
  int unsigned generation = 0;
  bit          returns_go = 1'b0;
  int unsigned stale_count = 0;
  int unsigned probe_cycle [logic [ADDR_BITS-1:0]];

  always @(negedge rst_n) begin
    generation++;
    foreach (outstanding[i]) outstanding[i] = 1'b0;
    probe_cycle.delete();
  end

  always @(posedge clk) begin
    if (rst_n && prb_valid && prb_ready) begin
      if (outstanding[prb_data[43:38]]) begin
        $display("ERROR: cycle %0d: probe id %0d sent again while its earlier probe has not returned",
                 cycle, prb_data[43:38]);
        errors++;
      end
      $display("cycle %0d: probe id %0d address %h taken", cycle, prb_data[43:38], prb_data[ADDR_BITS-1:0]);
      outstanding[prb_data[43:38]] = 1'b1;
      flash.push_back('{prb_data[43:38], prb_data[ADDR_BITS-1:0], generation});
      probe_cycle[prb_data[ADDR_BITS-1:0]] = cycle;
    end
    if (rst_n && ev_stale) begin
      $display("cycle %0d: return drained as stale", cycle);
      stale_count++;
    end
  end

  initial begin
    probe_t next;
    forever begin
      @(posedge clk);
      if (returns_go && flash.size() > 0) begin
        next = flash.pop_front();
        rec_valid <= 1'b1;
        rec_id <= next.id;
        rec_addr <= next.addr;
        rec_data <= key_at(next.addr);
        rec_len <= 7'd15;
        rec_last <= 1'b1;
        do @(posedge clk); while (!rec_ready);
        $display("cycle %0d: return id %0d address %h sent%s", cycle, next.id, next.addr,
                 (next.generation == generation) ? "" : ", from before the reset");
        rec_valid <= 1'b0;
        if (next.generation == generation) begin
          outstanding[next.id] = 1'b0;
        end
      end
    end
  end

  // one command through allocation and the hashed stage
  task automatic command(input opcode_t opcode, input logic [5:0] tag, input logic [127:0] key,
                         input logic [ADDR_BITS-1:0] addr, input logic [2:0] bank,
                         input logic [7:0] bucket);
    logic [ENTRY_BITS-1:0] entry;
    while (!alloc_ready) @(posedge clk);
    alloc_valid <= 1'b1;
    alloc_header <= {opcode, tag, 7'd15, 3'd2, addr};
    alloc_beat <= key;
    @(posedge clk);
    entry = alloc_entry;
    alloc_valid <= 1'b0;
    @(posedge clk);
    fields_valid <= 1'b1;
    fields_entry <= entry;
    fields_bank <= bank;
    fields_bucket <= bucket;
    fields_sig <= key[SIG_BITS-1:0];
    fields_words <= 5'd3;
    @(posedge clk);
    fields_valid <= 1'b0;
  endtask

  task automatic expect_response(input logic [5:0] tag, input status_t status,
                                 input logic [ADDR_BITS-1:0] addr, input int unsigned limit,
                                 output int unsigned answered);
    response_t found;
    int unsigned waited = 0;
    answered = 0;
    while (responses.size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      $display("ERROR: cycle %0d: no response for tag %0d", cycle, tag);
      errors++;
      return;
    end
    found = responses.pop_front();
    answered = found.cycle;
    if (found.tag != tag || found.status != status || (status == ST_HIT && found.addr != addr)) begin
      $display("ERROR: cycle %0d: tag %0d answered %s at %h, expected tag %0d %s at %h", cycle,
               found.tag, found.status.name(), found.addr, tag, status.name(), addr);
      errors++;
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (!clear_done) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // A return from before a core reset meets the offered probe of the same id
  // and record address.
  task automatic stale_return_at_offered_probe();
    int unsigned answered;

    core_reset();
    command(OP_PUT, 6'd1, KEY_K, ADDR_K, 3'd0, 8'd17);
    expect_response(6'd1, ST_INSERTED, ADDR_K, 200, answered);

    // get of K, whose probe flash keeps
    command(OP_GET, 6'd2, KEY_K, ADDR_K, 3'd0, 8'd17);
    while (flash.size() == 0) @(posedge clk);

    core_reset();
    command(OP_PUT, 6'd3, KEY_K, ADDR_K, 3'd0, 8'd17);
    expect_response(6'd3, ST_INSERTED, ADDR_K, 200, answered);
    command(OP_PUT, 6'd4, KEY_L, ADDR_L, 3'd1, 8'd42);
    expect_response(6'd4, ST_INSERTED, ADDR_L, 200, answered);
    stale_count = 0;

    // get of K offered and not taken, then the old return
    prb_ready <= 1'b0;
    command(OP_GET, 6'd5, KEY_K, ADDR_K, 3'd0, 8'd17);
    while (!prb_valid) @(posedge clk);
    repeat (3) @(posedge clk);
    returns_go = 1'b1;
    repeat (12) @(posedge clk);

    // get of L behind it, then flash takes the probes
    command(OP_GET, 6'd6, KEY_L, ADDR_L, 3'd1, 8'd42);
    repeat (12) @(posedge clk);
    prb_ready <= 1'b1;

    expect_response(6'd5, ST_HIT, ADDR_K, 200, answered);
    if (!probe_cycle.exists(ADDR_K) || probe_cycle[ADDR_K] >= answered) begin
      $display("ERROR: cycle %0d: the get of K was answered before flash took its probe", answered);
      errors++;
    end
    expect_response(6'd6, ST_HIT, ADDR_L, 200, answered);
    while (flash.size() > 0 || rec_valid) @(posedge clk);
    repeat (10) @(posedge clk);
    if (stale_count != 1) begin
      $display("ERROR: %0d returns drained as stale, expected the one from before the reset", stale_count);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (!clear_done) @(posedge clk);

    stale_return_at_offered_probe();

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: watchdog");
    $error("FAIL");
    $finish;
  end

endmodule

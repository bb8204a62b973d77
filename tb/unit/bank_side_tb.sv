`timescale 1ns/1ps

module bank_side_tb;
  import hie_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  int errors = 0;

  // units under test
  logic [7:0]        bank_req_valid = '0;
  logic [7:0]        bank_req_ready;
  bank_req_t [7:0]   bank_req;
  logic [7:0]        bank_rsp_valid;
  bank_rsp_t [7:0]   bank_rsp;
  logic [7:0]        hop_valid;
  hop_req_t [7:0]    hop_req;
  logic [7:0]        hop_ack;
  logic [8:0]        cand_valid;
  probe_cand_t [8:0] cand;
  logic [8:0]        cand_ack;
  logic [7:0]        bank_spill_valid;
  spill_req_t        spill_req;
  spill_rsp_t [7:0]  bank_spill_rsp;
  logic              pool_spill_valid;
  spill_rsp_t        pool_spill_rsp;
  logic [8:0]        clear_done;
  logic [8:0][11:0]  slots;
  logic [7:0]        pool_used;
  logic              pool_req_valid = 1'b0;
  logic              pool_req_ready;
  bank_req_t         pool_req;
  logic              pool_rsp_valid;
  bank_rsp_t         pool_rsp;
  logic              prb_valid;
  logic              prb_ready = 1'b1;
  logic [63:0]       prb_data;
  logic              sent_valid;
  logic [5:0]        sent_entry;
  logic              enable = 1'b0;
  logic [10:0]       range_mask = '0;
  logic [10:0]       range_value = '0;
  logic              spill_start = 1'b0;
  logic              fill_start = 1'b0;
  logic [7:0]        fill_count = '0;
  logic              spill_running;
  logic              fill_running;
  logic              ev_spill_done;
  logic              ev_fill_done;
  logic              ev_fill_refused;
  logic              ev_fill_error;
  logic              ev_cmd_error;
  logic [7:0]        spill_buckets;
  logic [11:0]       spill_images;
  logic              range_spilled;
  logic [10:0]       spilled_mask;
  logic [10:0]       spilled_value;
  logic              range_busy = 1'b0;
  logic              spl_valid;
  logic              spl_ready = 1'b1;
  logic              spl_first;
  logic              spl_last;
  logic [127:0]      spl_data;
  logic              fil_valid = 1'b0;
  logic              fil_ready;
  logic              fil_first = 1'b0;
  logic              fil_last = 1'b0;
  logic [127:0]      fil_data = '0;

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
      .spill_valid    (bank_spill_valid[b]),
      .spill_req      (spill_req),
      .spill_rsp      (bank_spill_rsp[b]),
      .clear_done     (clear_done[b]),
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
    .spill_valid    (pool_spill_valid),
    .spill_req      (spill_req),
    .spill_rsp      (pool_spill_rsp),
    .clear_done     (clear_done[8]),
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
    .sent_valid (sent_valid),
    .sent_entry (sent_entry)
  );

  spill_engine u_spill (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .range_mask       (range_mask),
    .range_value      (range_value),
    .spill_start      (spill_start),
    .fill_start       (fill_start),
    .fill_count       (fill_count),
    .spill_running    (spill_running),
    .fill_running     (fill_running),
    .ev_spill_done    (ev_spill_done),
    .ev_fill_done     (ev_fill_done),
    .ev_fill_refused  (ev_fill_refused),
    .ev_fill_error    (ev_fill_error),
    .ev_cmd_error     (ev_cmd_error),
    .spill_buckets    (spill_buckets),
    .spill_images     (spill_images),
    .range_spilled    (range_spilled),
    .spilled_mask     (spilled_mask),
    .spilled_value    (spilled_value),
    .range_busy       (range_busy),
    .spl_valid        (spl_valid),
    .spl_ready        (spl_ready),
    .spl_first        (spl_first),
    .spl_last         (spl_last),
    .spl_data         (spl_data),
    .fil_valid        (fil_valid),
    .fil_ready        (fil_ready),
    .fil_first        (fil_first),
    .fil_last         (fil_last),
    .fil_data         (fil_data),
    .bank_spill_valid (bank_spill_valid),
    .pool_spill_valid (pool_spill_valid),
    .spill_req        (spill_req),
    .bank_spill_rsp   (bank_spill_rsp),
    .pool_spill_rsp   (pool_spill_rsp)
  );

  // model of every bucket row
  // unit 0..7 banks, 8 pool
  bucket_row_t m_row [9][256];
  ptr_t        m_ptr [9][256][8];
  int          m_key [9][256][8];
  bit          m_free [256];
  int          m_reserved = 0;
  int          fill_allocs [$];
  bit          watch_fill_allocs = 0;

  function automatic void model_reset();
    for (int u = 0; u < 9; u++) for (int k = 0; k < 256; k++) begin
      m_row[u][k] = '0;
      for (int s = 0; s < 8; s++) begin m_ptr[u][k][s] = '0; m_key[u][k][s] = -1; end
    end
    for (int k = 0; k < 256; k++) m_free[k] = (k != 0);
    m_reserved = 0;
  endfunction

  function automatic int free_total();
    int n = 0;
    for (int k = 0; k < 256; k++) n += m_free[k];
    return n;
  endfunction

  function automatic int lowest_free();
    for (int k = 1; k < 256; k++) if (m_free[k]) return k;
    return 0;
  endfunction

  function automatic int model_slots(int u);
    int n = 0;
    for (int k = 0; k < 256; k++) n += $countones(m_row[u][k].occupancy);
    return n;
  endfunction

  // A candidate from the pool reports the walk's hop count in link, counted
  // from 0 at the first pool bucket, or from the count that a lookup resumed in
  // the pool carries in its request.
  function automatic bank_rsp_t exp_lookup(int bank, bucket_loc_t loc, logic [13:0] sig, logic [4:0] kw,
                                            logic [7:0] skip, int entry, logic [7:0] hops = 8'd0);
    bank_rsp_t r = '0;
    bucket_loc_t cur = loc;
    bucket_loc_t prev = '0;
    logic [7:0] sk = skip;
    int u;
    r.entry = 6'(entry);
    forever begin
      u = cur.is_pool ? 8 : bank;
      for (int s = 0; s < 8; s++) begin
        if (m_row[u][cur.bucket].occupancy[s] && !sk[s] && m_row[u][cur.bucket].sig[s] == sig) begin
          if (m_ptr[u][cur.bucket][s].key_words == kw) begin
            r.kind = BRS_CAND; r.loc = cur; r.prev = prev; r.slot = 3'(s);
            r.next_skip = sk | (8'd1 << s); r.ptr = m_ptr[u][cur.bucket][s];
            r.link = cur.is_pool ? hops : m_row[u][cur.bucket].link;
            return r;
          end
          sk[s] = 1'b1;
        end
      end
      if (m_row[u][cur.bucket].link == 0) begin
        r.kind = BRS_MISS; r.loc = cur; r.prev = prev; r.next_skip = sk;
        return r;
      end
      if (cur.is_pool) hops++;
      prev = cur;
      cur.is_pool = 1'b1;
      cur.bucket = m_row[u][prev.bucket].link;
      sk = '0;
    end
  endfunction

  // applies the insert to the model
  function automatic bank_rsp_t exp_insert(int bank, bucket_loc_t loc, logic [13:0] sig, ptr_t ptr, int key, int entry);
    bank_rsp_t r = '0;
    bucket_loc_t cur = loc;
    bucket_loc_t prev = '0;
    int u;
    r.entry = 6'(entry);
    forever begin
      u = cur.is_pool ? 8 : bank;
      for (int s = 0; s < 8; s++) begin
        if (!m_row[u][cur.bucket].occupancy[s]) begin
          m_row[u][cur.bucket].occupancy[s] = 1'b1;
          m_row[u][cur.bucket].sig[s] = sig;
          m_ptr[u][cur.bucket][s] = ptr;
          m_key[u][cur.bucket][s] = key;
          r.kind = BRS_INSERTED; r.loc = cur; r.prev = prev; r.slot = 3'(s); r.ptr = ptr;
          r.link = m_row[u][cur.bucket].link;
          return r;
        end
      end
      if (m_row[u][cur.bucket].link == 0) begin
        r.kind = BRS_TAIL_FULL; r.loc = cur; r.prev = prev;
        return r;
      end
      prev = cur;
      cur.is_pool = 1'b1;
      cur.bucket = m_row[u][prev.bucket].link;
    end
  endfunction

  function automatic void compare(string what, bank_rsp_t got, bank_rsp_t want);
    if (got !== want) begin
      errors++;
      $error("%s: got kind %0d entry %0d loc %0d/%0d prev %0d/%0d slot %0d skip %b ptr %h link %0d emptied %0d, want kind %0d entry %0d loc %0d/%0d prev %0d/%0d slot %0d skip %b ptr %h link %0d emptied %0d",
             what, got.kind, got.entry, got.loc.is_pool, got.loc.bucket, got.prev.is_pool, got.prev.bucket, got.slot,
             got.next_skip, got.ptr, got.link, got.emptied,
             want.kind, want.entry, want.loc.is_pool, want.loc.bucket, want.prev.is_pool, want.prev.bucket, want.slot,
             want.next_skip, want.ptr, want.link, want.emptied);
    end
  endfunction

  // tracker side
  semaphore    channel [9];
  semaphore    entries;
  bit          entry_used [64];
  bank_op_t    entry_op [64];
  int          entry_key [64];
  ptr_t        entry_ptr [64];
  bank_rsp_t   rsp_store [64];
  bit          rsp_got [64];
  int unsigned rsp_cycle [64];
  int          rsp_unit [64];
  bit          probe_wait [64];
  logic [37:0] probe_expect [64];
  int          probes = 0;
  int unsigned probe_cycle [64];
  int          cands = 0;

  initial begin
    for (int u = 0; u < 9; u++) channel[u] = new(1);
    entries = new(1);
  end

  task automatic take_entry(output int e);
    forever begin
      entries.get(1);
      e = -1;
      for (int i = 0; i < 64; i++) if (!entry_used[i]) begin e = i; break; end
      if (e >= 0) entry_used[e] = 1;
      entries.put(1);
      if (e >= 0) return;
      @(negedge clk);
    end
  endtask

  task automatic send(int unit, bank_req_t r, output int unsigned accepted);
    channel[unit].get(1);
    @(negedge clk);
    entry_op[r.entry] = r.op;
    if (unit == 8) begin pool_req_valid = 1'b1; pool_req = r; end
    else begin bank_req_valid[unit] = 1'b1; bank_req[unit] = r; end
    while (!(unit == 8 ? pool_req_ready : bank_req_ready[unit])) @(negedge clk);
    @(negedge clk);
    accepted = cycle;
    if (unit == 8) pool_req_valid = 1'b0;
    else bank_req_valid[unit] = 1'b0;
    channel[unit].put(1);
  endtask

  task automatic request(int unit, bank_req_t r, output bank_rsp_t rsp, output int latency);
    int unsigned accepted;
    send(unit, r, accepted);
    while (!rsp_got[r.entry]) @(negedge clk);
    rsp = rsp_store[r.entry];
    rsp_got[r.entry] = 0;
    latency = int'(rsp_cycle[r.entry] - accepted);
  endtask

  // results, pool free-map effects and probes, all seen in order at the falling edge
  function automatic void take_result(int unit, bank_rsp_t r);
    int e = r.entry;
    if (rsp_got[e]) begin errors++; $error("second result for entry %0d", e); end
    rsp_store[e] = r;
    rsp_got[e] = 1;
    rsp_cycle[e] = cycle;
    rsp_unit[e] = unit;
    if (r.kind == BRS_CAND) begin
      cands++;
      if (probe_wait[e]) begin errors++; $error("entry %0d has two probes", e); end
      probe_wait[e] = 1;
      probe_expect[e] = r.ptr[37:0];
    end
    if (unit == 8 && entry_op[e] == BOP_ALLOC) begin
      int want = lowest_free();
      if (free_total() > m_reserved) begin
        if (r.kind != BRS_INSERTED || r.loc.bucket != 8'(want)) begin
          errors++; $error("alloc gave kind %0d bucket %0d, lowest free %0d", r.kind, r.loc.bucket, want);
        end
        m_free[want] = 0;
        m_row[8][want] = '0;
        m_row[8][want].occupancy = 8'd1;
        m_row[8][want].sig[0] = rsp_sig(e);
        for (int s = 0; s < 8; s++) m_key[8][want][s] = -1;
        m_ptr[8][want][0] = entry_ptr[e];
        m_key[8][want][0] = entry_key[e];
      end else if (r.kind != BRS_NO_POOL) begin
        errors++; $error("alloc with %0d free and %0d reserved gave kind %0d", free_total(), m_reserved, r.kind);
      end
    end
    if (unit == 8 && entry_op[e] == BOP_FREE) m_free[r.loc.bucket] = 1;
  endfunction

  logic [13:0] entry_sig [64];
  function automatic logic [13:0] rsp_sig(int e);
    return entry_sig[e];
  endfunction

  int prb_ready_percent = 100;
  logic pool_spill_seen;
  spill_req_t pool_spill_op;

  bit reserve_ok;
  int probe_entry;
  bit probe_taken = 0;
  bit taken_armed = 0;
  int taken_entry;

  always @(negedge clk) begin
    for (int b = 0; b < 8; b++) if (bank_rsp_valid[b]) take_result(b, bank_rsp[b]);
    if (pool_rsp_valid) take_result(8, pool_rsp);
    // pool requests of the spill engine
    if (pool_spill_rsp.done && pool_spill_valid) begin
      case (spill_req.op)
        SOP_RESERVE: begin
          reserve_ok = free_total() - m_reserved >= int'(spill_req.bucket);
          if (pool_spill_rsp.ok != reserve_ok) begin errors++; $error("reserve %0d: ok %0d, want %0d", spill_req.bucket, pool_spill_rsp.ok, reserve_ok); end
          if (reserve_ok) m_reserved += int'(spill_req.bucket);
        end
        SOP_RELEASE: m_reserved = 0;
        SOP_ALLOC: begin
          if (m_reserved > 0) begin
            if (!pool_spill_rsp.ok || pool_spill_rsp.bucket != 8'(lowest_free())) begin
              errors++; $error("fill alloc gave %0d/%0d, lowest free %0d", pool_spill_rsp.ok, pool_spill_rsp.bucket, lowest_free());
            end
            m_free[pool_spill_rsp.bucket] = 0;
            m_reserved--;
            if (watch_fill_allocs) fill_allocs.push_back(int'(pool_spill_rsp.bucket));
          end else if (pool_spill_rsp.ok) begin
            errors++; $error("fill alloc granted without a reservation");
          end
        end
        SOP_FREE: m_free[spill_req.bucket] = 1;
        default: ;
      endcase
    end
    // the port reports exactly the probe taken at the last rising edge
    if (rst_n && taken_armed) begin
      if (sent_valid !== probe_taken || (probe_taken && int'(sent_entry) != taken_entry)) begin
        errors++; $error("probe taken %0d (entry %0d) reported as %b (entry %0d)", probe_taken, taken_entry, sent_valid, sent_entry);
      end
    end
    taken_armed = rst_n;
    probe_taken = 0;

    // probe ready chosen here for the next rising edge
    prb_ready = ($urandom_range(99) < prb_ready_percent);
    if (prb_valid && prb_ready) begin
      probe_entry = int'(prb_data[43:38]);
      probe_taken = 1;
      taken_entry = probe_entry;
      probes++;
      if (prb_data[63:44] != 0) begin errors++; $error("probe reserved bits %h", prb_data); end
      if (!probe_wait[probe_entry] || probe_expect[probe_entry] != prb_data[37:0]) begin
        errors++; $error("probe for entry %0d with %h not expected (waiting %0d, want %h)", probe_entry, prb_data[37:0], probe_wait[probe_entry], probe_expect[probe_entry]);
      end
      probe_wait[probe_entry] = 0;
      probe_cycle[probe_entry] = cycle;
    end
  end

  // keys and commands
  localparam int KEYS = 740;
  int          key_limit = 700;
  int          key_bank [KEYS];
  int          key_bucket [KEYS];
  logic [13:0] key_sig [KEYS];
  logic [4:0]  key_words [KEYS];
  bit          key_present [KEYS];
  ptr_t        key_ptr [KEYS];
  bit          chain_busy [8][256];
  int          range_inflight = 0;
  bit          range_closed = 0;
  logic [10:0] closed_mask;
  logic [10:0] closed_value;
  int          commands_done = 0;
  int          full_answers = 0;
  int          hop_hits = 0;

  function automatic bit in_range(int bank, int bucket, logic [10:0] mask, logic [10:0] value);
    logic [10:0] n = {3'(bank), 8'(bucket)};
    return (n & mask) == (value & mask);
  endfunction

  task automatic lock_chain(int bank, int bucket);
    forever begin
      if (!chain_busy[bank][bucket]) begin chain_busy[bank][bucket] = 1; return; end
      @(negedge clk);
    end
  endtask

  function automatic ptr_t new_pointer(logic [4:0] kw);
    ptr_t p;
    p.valid = 1'b1;
    p.size_class = 3'($urandom_range(7));
    p.key_words = kw;
    p.addr = 30'($urandom);
    return p;
  endfunction

  // kind 0 is a get, 1 a put and 2 a delete
  task automatic run_command(int key, int kind);
    int e;
    int kb = key_bank[key];
    int kk = key_bucket[key];
    logic [13:0] ks = key_sig[key];
    logic [4:0] kw = key_words[key];
    bucket_loc_t loc;
    bucket_loc_t prev;
    logic [7:0] skip;
    logic [7:0] carried;
    bit found = 0;
    logic [2:0] slot;
    bank_req_t r;
    bank_rsp_t rsp;
    bank_rsp_t want;
    int latency;
    int u;
    bit counted;

    counted = in_range(kb, kk, closed_mask, closed_value);
    if (counted) range_inflight++;
    lock_chain(kb, kk);
    take_entry(e);

    loc = '{is_pool: 1'b0, bucket: 8'(kk)};
    prev = '0;
    skip = '0;
    carried = '0;
    forever begin
      r = '0;
      r.op = BOP_LOOKUP; r.entry = 6'(e); r.bucket = loc.bucket; r.sig = ks; r.key_words = kw; r.skip = skip;
      r.link = carried;
      want = exp_lookup(kb, loc, ks, kw, skip, e, loc.is_pool ? carried : 8'd0);
      request(loc.is_pool ? 8 : kb, r, rsp, latency);
      compare($sformatf("lookup key %0d", key), rsp, want);
      if (rsp.kind != BRS_CAND) break;
      if (rsp.loc.is_pool) hop_hits++;
      while (probe_wait[e]) @(negedge clk);
      if (rsp.loc != loc) prev = rsp.prev;
      loc = rsp.loc;
      u = loc.is_pool ? 8 : kb;
      if (m_key[u][loc.bucket][rsp.slot] == key) begin found = 1; slot = rsp.slot; break; end
      skip = rsp.next_skip;
      carried = rsp.link;
    end
    if (found != key_present[key]) begin errors++; $error("key %0d found %0d, present %0d", key, found, key_present[key]); end

    if (kind == 1 && found) begin
      ptr_t p = new_pointer(kw);
      r = '0; r.op = BOP_WRITE_PTR; r.entry = 6'(e); r.bucket = loc.bucket; r.slot = slot; r.ptr = p;
      want = '0; want.kind = BRS_DONE; want.entry = 6'(e); want.loc = loc; want.slot = slot; want.ptr = p;
      m_ptr[u][loc.bucket][slot] = p;
      key_ptr[key] = p;
      request(u, r, rsp, latency);
      compare("write pointer", rsp, want);
    end else if (kind == 1) begin
      ptr_t p = new_pointer(kw);
      r = '0; r.op = BOP_INSERT; r.entry = 6'(e); r.bucket = 8'(kk); r.sig = ks; r.key_words = kw; r.ptr = p;
      want = exp_insert(kb, '{is_pool: 1'b0, bucket: 8'(kk)}, ks, p, key, e);
      request(kb, r, rsp, latency);
      compare($sformatf("insert key %0d", key), rsp, want);
      if (rsp.kind == BRS_INSERTED) begin
        key_present[key] = 1; key_ptr[key] = p;
      end else begin
        bucket_loc_t tail = rsp.loc;
        r = '0; r.op = BOP_ALLOC; r.entry = 6'(e); r.sig = ks; r.key_words = kw; r.ptr = p;
        entry_key[e] = key; entry_ptr[e] = p; entry_sig[e] = ks;
        request(8, r, rsp, latency);
        if (rsp.kind == BRS_INSERTED) begin
          want = '0; want.kind = BRS_INSERTED; want.entry = 6'(e); want.loc = rsp.loc; want.ptr = p;
          compare("alloc", rsp, want);
          r = '0; r.op = BOP_SET_LINK; r.entry = 6'(e); r.bucket = tail.bucket; r.link = rsp.loc.bucket;
          u = tail.is_pool ? 8 : kb;
          m_row[u][tail.bucket].link = rsp.loc.bucket;
          want = '0; want.kind = BRS_DONE; want.entry = 6'(e); want.loc = tail; want.link = rsp.loc.bucket;
          want.emptied = m_row[u][tail.bucket].occupancy == 0;
          request(u, r, rsp, latency);
          compare("set link", rsp, want);
          key_present[key] = 1; key_ptr[key] = p;
        end else begin
          full_answers++;
        end
      end
    end else if (kind == 2 && found) begin
      logic [7:0] link;
      r = '0; r.op = BOP_CLEAR_SLOT; r.entry = 6'(e); r.bucket = loc.bucket; r.slot = slot;
      m_row[u][loc.bucket].occupancy[slot] = 1'b0;
      m_key[u][loc.bucket][slot] = -1;
      link = m_row[u][loc.bucket].link;
      want = '0; want.kind = BRS_DONE; want.entry = 6'(e); want.loc = loc; want.slot = slot; want.link = link;
      want.emptied = m_row[u][loc.bucket].occupancy == 0;
      request(u, r, rsp, latency);
      compare("clear slot", rsp, want);
      key_present[key] = 0;
      if (rsp.emptied && loc.is_pool) begin
        int pu = prev.is_pool ? 8 : kb;
        r = '0; r.op = BOP_SET_LINK; r.entry = 6'(e); r.bucket = prev.bucket; r.link = link;
        m_row[pu][prev.bucket].link = link;
        want = '0; want.kind = BRS_DONE; want.entry = 6'(e); want.loc = prev; want.link = link;
        want.emptied = m_row[pu][prev.bucket].occupancy == 0;
        request(pu, r, rsp, latency);
        compare("unlink", rsp, want);
        r = '0; r.op = BOP_FREE; r.entry = 6'(e); r.bucket = loc.bucket;
        m_row[8][loc.bucket] = '0;
        want = '0; want.kind = BRS_DONE; want.entry = 6'(e); want.loc = loc; want.prev = '0; want.emptied = 1'b1;
        request(8, r, rsp, latency);
        compare("free", rsp, want);
      end
    end

    entry_used[e] = 0;
    if (counted) range_inflight--;
    chain_busy[kb][kk] = 0;
    commands_done++;
  endtask

  // random commands, keys of a closed range left out
  int running = 0;
  task automatic random_traffic(int count, int parallel, int put_percent, int delete_percent);
    for (int i = 0; i < count; i++) begin
      int key;
      int kind;
      int pick = $urandom_range(99);
      do key = $urandom_range(key_limit - 1);
      while (range_closed && in_range(key_bank[key], key_bucket[key], closed_mask, closed_value));
      kind = pick < put_percent ? 1 : (pick < put_percent + delete_percent ? 2 : 0);
      while (running >= parallel) @(negedge clk);
      running++;
      fork
        automatic int k = key;
        automatic int c = kind;
        begin
          run_command(k, c);
          running--;
        end
      join_none
      if ($urandom_range(3) == 0) @(negedge clk);
    end
    while (running != 0) @(negedge clk);
  endtask

  // the counts follow a write by three cycles
  task automatic check_slots(string when);
    repeat (3) @(negedge clk);
    for (int u = 0; u < 9; u++) begin
      if (int'(slots[u]) != model_slots(u)) begin
        errors++; $error("%s: unit %0d counts %0d slots, model %0d", when, u, slots[u], model_slots(u));
      end
    end
    if (int'(pool_used) != 255 - free_total()) begin
      errors++; $error("%s: pool_used %0d, model %0d", when, pool_used, 255 - free_total());
    end
  endtask

  // spill and fill
  typedef logic [129:0] beat_t;   // {first, last, data}
  beat_t spilled [$];
  beat_t expected [$];
  int    spill_ready_percent = 100;

  always @(negedge clk) begin
    spl_ready = ($urandom_range(99) < spill_ready_percent);
    if (spl_valid && spl_ready) spilled.push_back({spl_first, spl_last, spl_data});
  end

  // expected images from the model, which also clears the range in the model rows
  function automatic int image_model(logic [10:0] mask, logic [10:0] value, bit clear);
    int pool_buckets = 0;
    expected.delete();
    for (int n = 0; n < 2048; n++) begin
      logic [10:0] number = 11'(n);
      if ((number & mask) == (value & mask)) begin
        int u = n >> 8;
        int k = n & 255;
        bit first = 1;
        forever begin
          bucket_row_t row = m_row[u][k];
          logic [127:0] b0, b1, b2, b3;
          logic [7:0][13:0] sigs;
          ptr_t [7:0] ptrs;
          for (int s = 0; s < 8; s++) begin
            sigs[s] = row.occupancy[s] ? row.sig[s] : '0;
            ptrs[s] = row.occupancy[s] ? m_ptr[u][k][s] : '0;
          end
          b0 = {7'd0, row.link != 0, row.occupancy, sigs};
          b1 = {number, ptrs[2], ptrs[1], ptrs[0]};
          b2 = {11'd0, ptrs[5], ptrs[4], ptrs[3]};
          b3 = {50'd0, ptrs[7], ptrs[6]};
          expected.push_back({first, 1'b0, b0});
          expected.push_back({1'b0, 1'b0, b1});
          expected.push_back({1'b0, 1'b0, b2});
          expected.push_back({1'b0, row.link == 0, b3});
          if (clear) begin
            m_row[u][k] = '0;
            for (int s = 0; s < 8; s++) m_key[u][k][s] = -1;
          end
          if (u == 8) pool_buckets++;
          if (row.link == 0) break;
          u = 8;
          k = row.link;
          first = 0;
        end
      end
    end
    return pool_buckets;
  endfunction

  // rows, pointers and keys of the range in stream order, kept for the fill
  bucket_row_t saved_row [$];
  ptr_t        saved_ptr [$][8];
  int          saved_key [$][8];
  int          saved_image_start [$];

  function automatic void save_range(logic [10:0] mask, logic [10:0] value);
    saved_row.delete(); saved_ptr.delete(); saved_key.delete(); saved_image_start.delete();
    for (int n = 0; n < 2048; n++) begin
      if ((11'(n) & mask) == (value & mask)) begin
        int u = n >> 8;
        int k = n & 255;
        saved_image_start.push_back(saved_row.size());
        forever begin
          ptr_t p [8];
          int kk [8];
          for (int s = 0; s < 8; s++) begin p[s] = m_ptr[u][k][s]; kk[s] = m_key[u][k][s]; end
          saved_row.push_back(m_row[u][k]);
          saved_ptr.push_back(p);
          saved_key.push_back(kk);
          if (m_row[u][k].link == 0) break;
          k = m_row[u][k].link;
          u = 8;
        end
      end
    end
  endfunction

  // rebuild the model after a fill from the saved range and the buckets the fill took
  function automatic void restore_range(logic [10:0] mask, logic [10:0] value);
    int index = 0;
    int alloc = 0;
    for (int n = 0; n < 2048; n++) begin
      if ((11'(n) & mask) == (value & mask)) begin
        int u = n >> 8;
        int k = n & 255;
        forever begin
          bit more = saved_row[index].link != 0;
          m_row[u][k] = saved_row[index];
          m_row[u][k].link = more ? 8'(fill_allocs[alloc]) : 8'd0;
          for (int s = 0; s < 8; s++) begin
            m_ptr[u][k][s] = saved_ptr[index][s];
            m_key[u][k][s] = saved_row[index].occupancy[s] ? saved_key[index][s] : -1;
          end
          index++;
          if (!more) break;
          k = fill_allocs[alloc];
          u = 8;
          alloc++;
        end
      end
    end
    if (alloc != fill_allocs.size()) begin errors++; $error("fill took %0d buckets, chains need %0d", fill_allocs.size(), alloc); end
  endfunction

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  typedef enum int {SPILL_DONE, FILL_DONE, FILL_REFUSED, FILL_ERROR} event_t;

  function automatic bit seen(event_t which);
    case (which)
      SPILL_DONE:   return ev_spill_done;
      FILL_DONE:    return ev_fill_done;
      FILL_REFUSED: return ev_fill_refused;
      default:      return ev_fill_error;
    endcase
  endfunction

  task automatic wait_event(event_t which, int limit, string what);
    int n = 0;
    while (!seen(which)) begin
      @(negedge clk);
      n++;
      if (n > limit) begin errors++; $error("no %s after %0d cycles", what, limit); return; end
    end
    @(negedge clk);
  endtask

  // range_busy as the tracker drives it, from the commands of the closed range in flight
  always @(negedge clk) begin
    if (range_busy && spill_running && (bank_spill_valid != 0 || pool_spill_valid)) begin
      errors++; $error("spill request while commands of the range are in flight");
    end
    range_busy = range_inflight != 0;
  end

  int fill_valid_percent = 100;
  bit fill_abort = 0;
  bit puts_beside_fill = 0;
  // a beat presented at a falling edge with fil_ready high is taken at the next rising edge
  task automatic send_fill(beat_t beats [$], int junk);
    int i = 0;
    @(negedge clk);
    for (int j = 0; j < junk; j++) begin
      fil_valid = 1'b1; fil_first = 1'b0; fil_last = 1'b0; fil_data = {4{$urandom}};
      while (!fil_ready) begin if (fill_abort) break; @(negedge clk); end
      @(negedge clk);
    end
    while (i < beats.size()) begin
      if ($urandom_range(99) < fill_valid_percent) begin
        fil_valid = 1'b1;
        {fil_first, fil_last, fil_data} = beats[i];
        while (!fil_ready && !fill_abort) @(negedge clk);
        if (fill_abort) break;
        i++;
      end else begin
        fil_valid = 1'b0;
      end
      @(negedge clk);
    end
    fil_valid = 1'b0;
  endtask

  // the spill stream as a fill stream, with fil_first on its first beat only
  function automatic void fill_from_spill(ref beat_t beats [$]);
    beats = spilled;
    for (int i = 0; i < beats.size(); i++) beats[i][129] = (i == 0);
  endfunction

  // hit path timing
  task automatic directed_timing();
    int e;
    bank_req_t r;
    bank_rsp_t rsp;
    int latency;
    ptr_t p;
    int prb_at;
    take_entry(e);
    // eight keys in bucket 17 of bank 5, then two pool buckets by hand
    for (int s = 0; s < 8; s++) begin
      p = new_pointer(5'd3);
      r = '0; r.op = BOP_INSERT; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'(100 + s); r.key_words = 5'd3; r.ptr = p;
      void'(exp_insert(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'(100 + s), p, 1000 + s, e));
      request(5, r, rsp, latency);
      if (rsp.kind != BRS_INSERTED || rsp.slot != 3'(s)) begin errors++; $error("directed insert %0d: kind %0d slot %0d", s, rsp.kind, rsp.slot); end
    end
    // bank hit three edges after the request register
    r = '0; r.op = BOP_LOOKUP; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'd103; r.key_words = 5'd3;
    request(5, r, rsp, latency);
    compare("bank hit", rsp, exp_lookup(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd103, 5'd3, 8'd0, e));
    if (latency != 3) begin errors++; $error("bank hit: candidate %0d edges after the request register, want 3", latency); end
    prb_at = rsp_cycle[e];
    while (probe_wait[e]) @(negedge clk);
    $display("bank hit: candidate at +%0d edges, probe register loaded %0d edge after the candidate", latency, probe_cycle[e] - prb_at);
    if (probe_cycle[e] - prb_at != 1) begin errors++; $error("probe register loaded %0d edges after the candidate", probe_cycle[e] - prb_at); end
    // same signature in slot 2 with another word count
    p = new_pointer(5'd7);
    r = '0; r.op = BOP_WRITE_PTR; r.entry = 6'(e); r.bucket = 8'd17; r.slot = 3'd2; r.ptr = p;
    m_ptr[5][17][2] = p;
    request(5, r, rsp, latency);
    m_row[5][17].sig[2] = 14'd103;
    r = '0; r.op = BOP_CLEAR_SLOT; r.entry = 6'(e); r.bucket = 8'd17; r.slot = 3'd2;
    request(5, r, rsp, latency);
    m_row[5][17].occupancy[2] = 1'b0;
    r = '0; r.op = BOP_INSERT; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'd103; r.key_words = 5'd7; r.ptr = p;
    void'(exp_insert(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd103, p, 2002, e));
    request(5, r, rsp, latency);
    if (rsp.slot != 3'd2) begin errors++; $error("reinsert went to slot %0d", rsp.slot); end
    r = '0; r.op = BOP_LOOKUP; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'd103; r.key_words = 5'd3;
    request(5, r, rsp, latency);
    compare("word count skip", rsp, exp_lookup(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd103, 5'd3, 8'd0, e));
    $display("word count skip: candidate at +%0d edges (slot %0d, tried %b)", latency, rsp.slot, rsp.next_skip);
    if (latency != 5) begin errors++; $error("one skipped slot should cost two cycles, took %0d", latency); end
    while (probe_wait[e]) @(negedge clk);
    // full bucket, then alloc and link
    r = '0; r.op = BOP_INSERT; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'd200; r.key_words = 5'd3; r.ptr = new_pointer(5'd3);
    request(5, r, rsp, latency);
    compare("tail full", rsp, exp_insert(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd200, r.ptr, 3000, e));
    for (int hop = 0; hop < 2; hop++) begin
      bucket_loc_t tail = rsp.loc;
      ptr_t q = new_pointer(5'd3);
      r = '0; r.op = BOP_ALLOC; r.entry = 6'(e); r.sig = 14'(300 + hop); r.key_words = 5'd3; r.ptr = q;
      entry_key[e] = 3000 + hop; entry_ptr[e] = q; entry_sig[e] = 14'(300 + hop);
      request(8, r, rsp, latency);
      r = '0; r.op = BOP_SET_LINK; r.entry = 6'(e); r.bucket = tail.bucket; r.link = rsp.loc.bucket;
      m_row[tail.is_pool ? 8 : 5][tail.bucket].link = rsp.loc.bucket;
      request(tail.is_pool ? 8 : 5, r, rsp, latency);
      // fill the new pool bucket so that the next insert walks past it
      for (int s = 1; s < 8 && hop == 0; s++) begin
        q = new_pointer(5'd3);
        r = '0; r.op = BOP_INSERT; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'(400 + s); r.key_words = 5'd3; r.ptr = q;
        void'(exp_insert(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'(400 + s), q, 4000 + s, e));
        request(5, r, rsp, latency);
        if (rsp.kind != BRS_INSERTED || !rsp.loc.is_pool) begin errors++; $error("pool insert: kind %0d loc %0d", rsp.kind, rsp.loc.is_pool); end
      end
      if (hop == 0) begin
        r = '0; r.op = BOP_INSERT; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'd201; r.key_words = 5'd3; r.ptr = new_pointer(5'd3);
        request(5, r, rsp, latency);
        compare("pool tail full", rsp, exp_insert(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd201, r.ptr, 3001, e));
      end
    end
    // hit one hop away and two hops away
    r = '0; r.op = BOP_LOOKUP; r.entry = 6'(e); r.bucket = 8'd17; r.sig = 14'd300; r.key_words = 5'd3;
    request(5, r, rsp, latency);
    compare("one hop", rsp, exp_lookup(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd300, 5'd3, 8'd0, e));
    $display("hit one hop away: candidate at +%0d edges", latency);
    if (latency != 5) begin errors++; $error("one hop: +%0d, want 5", latency); end
    while (probe_wait[e]) @(negedge clk);
    r.sig = 14'd301;
    request(5, r, rsp, latency);
    compare("two hops", rsp, exp_lookup(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd301, 5'd3, 8'd0, e));
    $display("hit two hops away: candidate at +%0d edges", latency);
    if (latency != 6) begin errors++; $error("two hops: +%0d, want 6", latency); end
    while (probe_wait[e]) @(negedge clk);
    r.sig = 14'd999;
    request(5, r, rsp, latency);
    compare("chain miss", rsp, exp_lookup(5, '{is_pool: 1'b0, bucket: 8'd17}, 14'd999, 5'd3, 8'd0, e));
    $display("miss at the end of a three-bucket chain: result at +%0d edges", latency);
    // the pool's own requests continue a walk
    r = '0; r.op = BOP_LOOKUP; r.entry = 6'(e); r.bucket = m_row[5][17].link; r.sig = 14'd301; r.key_words = 5'd3;
    request(8, r, rsp, latency);
    compare("pool lookup", rsp, exp_lookup(5, '{is_pool: 1'b1, bucket: m_row[5][17].link}, 14'd301, 5'd3, 8'd0, e));
    while (probe_wait[e]) @(negedge clk);
    entry_used[e] = 0;
    check_slots("directed");
  endtask

  // tear down bank 5 bucket 17 by the tracker protocol, so that its keys leave the model
  task automatic clear_directed_chain();
    int e;
    bank_req_t r;
    bank_rsp_t rsp;
    int latency;
    take_entry(e);
    forever begin
      bucket_loc_t loc = '{is_pool: 1'b0, bucket: 8'd17};
      bucket_loc_t prev = '0;
      bit any = 0;
      int u;
      // delete the last occupied slot of the chain
      forever begin
        u = loc.is_pool ? 8 : 5;
        if (m_row[u][loc.bucket].link == 0) break;
        prev = loc;
        loc = '{is_pool: 1'b1, bucket: m_row[u][loc.bucket].link};
      end
      u = loc.is_pool ? 8 : 5;
      for (int s = 7; s >= 0; s--) begin
        if (m_row[u][loc.bucket].occupancy[s]) begin
          r = '0; r.op = BOP_CLEAR_SLOT; r.entry = 6'(e); r.bucket = loc.bucket; r.slot = 3'(s);
          m_row[u][loc.bucket].occupancy[s] = 1'b0;
          m_key[u][loc.bucket][s] = -1;
          request(u, r, rsp, latency);
          any = 1;
          if (rsp.emptied && loc.is_pool) begin
            r = '0; r.op = BOP_SET_LINK; r.entry = 6'(e); r.bucket = prev.bucket; r.link = 8'd0;
            m_row[prev.is_pool ? 8 : 5][prev.bucket].link = 8'd0;
            request(prev.is_pool ? 8 : 5, r, rsp, latency);
            r = '0; r.op = BOP_FREE; r.entry = 6'(e); r.bucket = loc.bucket;
            m_row[8][loc.bucket] = '0;
            request(8, r, rsp, latency);
          end
          break;
        end
      end
      if (!any) break;
    end
    entry_used[e] = 0;
    check_slots("directed chain cleared");
  endtask

  // no control output is unknown once the reset has acted, and no payload while valid
  always @(negedge clk) begin
    if (rst_n && cycle > 8) begin
      if ($isunknown({bank_req_ready, bank_rsp_valid, hop_valid, hop_ack, cand_valid, cand_ack, pool_req_ready,
                      pool_rsp_valid, prb_valid, sent_valid, spl_valid, fil_ready, clear_done, slots, pool_used, range_spilled,
                      spill_running, fill_running, ev_spill_done, ev_fill_done, ev_fill_refused, ev_fill_error,
                      ev_cmd_error, bank_spill_valid, pool_spill_valid})) begin
        errors++; $error("unknown control output");
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_rsp_valid[b] && $isunknown(bank_rsp[b])) begin errors++; $error("unknown result of bank %0d", b); end
        if (hop_valid[b] && $isunknown(hop_req[b])) begin errors++; $error("unknown hop of bank %0d", b); end
      end
      for (int i = 0; i < 9; i++) begin
        if (cand_valid[i] && $isunknown(cand[i])) begin errors++; $error("unknown candidate %0d", i); end
      end
      if (pool_rsp_valid && $isunknown(pool_rsp)) begin errors++; $error("unknown pool result"); end
      if (prb_valid && $isunknown(prb_data)) begin errors++; $error("unknown probe"); end
      if (spl_valid && $isunknown({spl_first, spl_last, spl_data})) begin errors++; $error("unknown spill beat"); end
      if ((bank_spill_valid != 0 || pool_spill_valid) && $isunknown(spill_req)) begin errors++; $error("unknown spill request"); end
      if (range_spilled && $isunknown({spilled_mask, spilled_value})) begin errors++; $error("unknown spilled range"); end
    end
  end

  // a waiting candidate or hop sees at most one grant to each other requester
  int probe_passed [9];
  int hop_passed [10];
  int most_passed = 0;

  always @(negedge clk) begin
    for (int i = 0; i < 9; i++) begin
      if (cand_ack[i] || !cand_valid[i]) probe_passed[i] = 0;
      else if (cand_ack != 0) probe_passed[i]++;
      if (probe_passed[i] > 8) begin errors++; $error("candidate %0d passed over %0d times", i, probe_passed[i]); probe_passed[i] = 0; end
      if (probe_passed[i] > most_passed) most_passed = probe_passed[i];
    end
    for (int b = 0; b < 8; b++) begin
      if (hop_ack[b] || !hop_valid[b]) hop_passed[b] = 0;
      else if (u_pool.first) hop_passed[b]++;
      if (hop_passed[b] > 9) begin errors++; $error("hop of bank %0d passed over %0d times", b, hop_passed[b]); hop_passed[b] = 0; end
      if (hop_passed[b] > most_passed) most_passed = hop_passed[b];
    end
  end

  // corners reached
  int cover_bank_hold = 0;
  int cover_pool_hold = 0;
  int cover_hops_waiting = 0;
  int cover_bank_both = 0;
  int cover_pool_both = 0;
  int cover_retry = 0;
  int cover_no_pool = 0;
  int cover_chained = 0;

  always @(negedge clk) begin
    int waiting;
    waiting = 0;
    for (int b = 0; b < 8; b++) waiting += hop_valid[b];
    if (waiting > 1) cover_hops_waiting++;
    if (u_pool.state == 5) cover_pool_hold++;
    if (u_pool.state == 4) cover_retry++;
    if (pool_rsp_valid && pool_rsp.kind == BRS_NO_POOL) cover_no_pool++;
    if (u_pool.state == 1 && u_pool.request[9] && (u_pool.request[8:0] != 0)) cover_pool_both++;
  end

  for (genvar b = 0; b < 8; b++) begin : g_cover
    always @(negedge clk) begin
      if (g_bank[b].u_bank.state == 5) cover_bank_hold++;
      if (g_bank[b].u_bank.state == 4) cover_retry++;
      if (g_bank[b].u_bank.ending && g_bank[b].u_bank.next_ready) cover_chained++;
      if (g_bank[b].u_bank.state == 1 && g_bank[b].u_bank.req_valid && g_bank[b].u_bank.spill_pending) cover_bank_both++;
    end
  end

  // sequence
  beat_t fill_beats [$];
  int    pool_in_range;

  task automatic start_up();
    model_reset();
    for (int k = 0; k < KEYS; k++) begin
      key_bank[k] = $urandom_range(7);
      key_bucket[k] = $urandom_range(5) < 4 ? $urandom_range(3) : 252 + $urandom_range(3);
      key_sig[k] = 14'($urandom_range(5));
      key_words[k] = 5'($urandom_range(1, 2));
      key_present[k] = 0;
    end
    // keys of one bucket used only while a fill holds the pool
    for (int k = 700; k < KEYS; k++) begin
      key_bank[k] = 7;
      key_bucket[k] = 200;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    first_access("first reset");
  endtask

  // a request waits through the clear and is taken in the first cycle after it
  task automatic first_access(string when);
    bank_req_t r;
    bank_rsp_t want;
    int waited = 0;
    r = '0;
    r.op = BOP_LOOKUP;
    r.entry = 6'd63;
    r.bucket = 8'd9;
    r.sig = 14'd1;
    r.key_words = 5'd1;
    entry_op[63] = BOP_LOOKUP;
    bank_req[3] = r;
    bank_req_valid[3] = 1'b1;
    while (!bank_req_ready[3]) begin
      @(negedge clk);
      waited++;
      if (bank_req_ready != 0 && !bank_req_ready[3]) begin errors++; $error("%s: bank ready out of step", when); end
      if (pool_req_ready && waited < 255) begin errors++; $error("%s: pool ready during the clear", when); end
    end
    if (waited != 256 || clear_done != 9'h1ff) begin errors++; $error("%s: ready after %0d cycles, clear done %b", when, waited, clear_done); end
    @(negedge clk);
    bank_req_valid[3] = 1'b0;
    while (!rsp_got[63]) @(negedge clk);
    rsp_got[63] = 0;
    want = exp_lookup(3, '{is_pool: 1'b0, bucket: 8'd9}, 14'd1, 5'd1, 8'd0, 63);
    compare({when, ": first access"}, rsp_store[63], want);
    $display("%s: clear took %0d cycles, first request taken in the first ready cycle", when, waited);
  endtask

  task automatic spill_and_fill();
    // buckets 0 to 3 of every bank, while other traffic runs
    closed_mask = 11'b000_1111_1100;
    closed_value = 11'b000_0000_0000;
    range_mask = closed_mask;
    range_value = closed_value;
    spill_ready_percent = 70;
    spilled.delete();
    fork
      random_traffic(600, 16, 40, 20);
      begin
        // the mark comes while commands of the range are in flight
        while (range_inflight < 4) @(negedge clk);
        range_closed = 1;
        pulse(spill_start);
        while (range_inflight != 0) @(negedge clk);
        save_range(closed_mask, closed_value);
        pool_in_range = image_model(closed_mask, closed_value, 1);
        wait_event(SPILL_DONE, 200000, "spill done");
      end
    join
    check_slots("after spill");
    if (spilled.size() != expected.size()) begin errors++; $error("spill sent %0d beats, want %0d", spilled.size(), expected.size()); end
    for (int i = 0; i < spilled.size() && i < expected.size(); i++) begin
      if (spilled[i] !== expected[i]) begin errors++; $error("spill beat %0d: %h, want %h", i, spilled[i], expected[i]); break; end
    end
    if (spill_images != 12'd32 || int'(spill_buckets) != pool_in_range) begin
      errors++; $error("spill result %0d images %0d buckets, want 32 and %0d", spill_images, spill_buckets, pool_in_range);
    end
    if (!range_spilled || spill_running || spilled_mask != closed_mask) begin errors++; $error("range state after spill"); end
    $display("spill: %0d beats, %0d images, %0d pool buckets", spilled.size(), spill_images, spill_buckets);

    // commands that are refused
    pulse(spill_start);
    if (!ev_cmd_error) begin errors++; $error("spill while spilled not refused"); end
    // one pool bucket in use at least, so that a count of one more than the free ones fits
    if (free_total() == 255) for (int k = 700; k < 709; k++) run_command(k, 1);
    fill_count = 8'(free_total() + 1);
    pulse(fill_start);
    wait_event(FILL_REFUSED, 20, "fill refused");
    repeat (5) @(negedge clk);
    if (fil_ready || fill_running || !range_spilled) begin errors++; $error("refused fill left fil_ready %0d running %0d", fil_ready, fill_running); end

    // an over-sized reservation, seen by puts while the stream is held back
    enable = 1'b1;
    fill_count = 8'(free_total() - 2);
    pulse(fill_start);
    while (!fill_running) @(negedge clk);
    if (m_reserved != int'(fill_count)) begin errors++; $error("reserved %0d, want %0d", m_reserved, fill_count); end
    $display("fill reserved %0d of %0d free pool buckets", m_reserved, free_total());
    full_answers = 0;
    for (int k = 700; k < KEYS; k++) run_command(k, 1);
    key_limit = KEYS;
    check_slots("puts during a reservation");
    $display("puts during the reservation: %0d answered full, pool used %0d", full_answers, pool_used);
    if (full_answers == 0) begin errors++; $error("no put ran into the reservation"); end
    if (free_total() - m_reserved != 0) begin errors++; $error("%0d unreserved buckets left free", free_total() - m_reserved); end

    fill_from_spill(fill_beats);
    fill_allocs.delete();
    watch_fill_allocs = 1;
    fill_valid_percent = 60;
    // fil_ready follows CTRL.ENABLE
    enable = 1'b0;
    repeat (3) @(negedge clk);
    if (fil_ready) begin errors++; $error("fil_ready while disabled"); end
    enable = 1'b1;
    // puts beside the stream see the reservation shrink with the free count
    puts_beside_fill = 1;
    fork
      send_fill(fill_beats, 3);
      wait_event(FILL_DONE, 200000, "fill done");
    join
    wait (!puts_beside_fill);
    watch_fill_allocs = 0;
    restore_range(closed_mask, closed_value);
    range_closed = 0;
    if (range_spilled || fill_running || m_reserved != 0) begin errors++; $error("range state after fill: spilled %0d running %0d reserved %0d", range_spilled, fill_running, m_reserved); end
    check_slots("after fill");
    $display("fill: %0d beats, %0d pool buckets taken", fill_beats.size(), fill_allocs.size());

    // the same range spilled again gives the same images
    range_closed = 1;
    spilled.delete();
    pulse(spill_start);
    save_range(closed_mask, closed_value);
    pool_in_range = image_model(closed_mask, closed_value, 1);
    wait_event(SPILL_DONE, 200000, "second spill done");
    for (int i = 0; i < spilled.size() && i < expected.size(); i++) begin
      if (spilled[i] !== expected[i]) begin errors++; $error("second spill beat %0d differs", i); break; end
    end
    if (spilled.size() != fill_beats.size()) begin errors++; $error("second spill %0d beats, fill had %0d", spilled.size(), fill_beats.size()); end
    fill_from_spill(fill_beats);
    fill_count = 8'(pool_in_range);
    fill_allocs.delete();
    watch_fill_allocs = 1;
    pulse(fill_start);
    fork
      send_fill(fill_beats, 0);
      wait_event(FILL_DONE, 200000, "second fill done");
    join
    watch_fill_allocs = 0;
    restore_range(closed_mask, closed_value);
    range_closed = 0;
    check_slots("after second fill");
  endtask

  task automatic faulty_fill(beat_t beats [$], string what, int limit);
    fork
      send_fill(beats, 0);
      begin
        fill_abort = 0;
        wait_event(FILL_ERROR, limit, what);
        fill_abort = 1;
      end
    join
    fill_abort = 0;
    fil_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (!range_spilled || fill_running || m_reserved != 0) begin
      errors++; $error("after %s: spilled %0d running %0d reserved %0d", what, range_spilled, fill_running, m_reserved);
    end
  endtask

  // one bucket of one bank, then faults in its fill
  task automatic fill_faults();
    beat_t bad [$];
    closed_mask = 11'h7ff;
    closed_value = {3'd2, 8'd1};
    range_mask = closed_mask;
    range_value = closed_value;
    range_closed = 1;
    spilled.delete();
    pulse(spill_start);
    save_range(closed_mask, closed_value);
    pool_in_range = image_model(closed_mask, closed_value, 1);
    wait_event(SPILL_DONE, 20000, "one-bucket spill");
    $display("one-bucket spill: %0d beats, %0d pool buckets", spilled.size(), spill_buckets);
    fill_from_spill(fill_beats);
    fill_count = 8'(pool_in_range);
    // fil_last on the second beat
    pulse(fill_start);
    bad = fill_beats;
    bad[1][128] = 1'b1;
    faulty_fill(bad, "framing error", 2000);
    // wrong image number
    pulse(fill_start);
    bad = fill_beats;
    bad[1][127:117] = {3'd2, 8'd2};
    faulty_fill(bad, "order error", 2000);
    // too small a reservation
    if (pool_in_range > 0) begin
      fill_count = 8'(pool_in_range - 1);
      pulse(fill_start);
      faulty_fill(fill_beats, "reservation error", 5000);
    end
    // a fill while a fill runs, then spill and fill at once
    fill_count = 8'd0;
    pulse(fill_start);
    @(negedge clk);
    fill_start = 1'b1;
    @(negedge clk);
    fill_start = 1'b0;
    if (!ev_cmd_error) begin errors++; $error("fill during a fill not refused"); end
    spill_start = 1'b1;
    fill_start = 1'b1;
    @(negedge clk);
    spill_start = 1'b0;
    fill_start = 1'b0;
    if (!ev_cmd_error) begin errors++; $error("spill and fill at once not refused"); end
    $display("fill faults checked");
  endtask

  // core reset with traffic, a fill waiting and a spill stream held back
  task automatic reset_in_traffic();
    fork
      random_traffic(200, 8, 50, 10);
    join_none
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    disable fork;
    @(negedge clk);
    if (prb_valid || spl_valid || fil_ready || bank_rsp_valid != 0 || pool_rsp_valid || hop_valid != 0 || clear_done != 0 || range_spilled) begin
      errors++; $error("outputs after reset: prb %0d spl %0d fil %0d rsp %h pool %0d hop %h clear %h spilled %0d",
                       prb_valid, spl_valid, fil_ready, bank_rsp_valid, pool_rsp_valid, hop_valid, clear_done, range_spilled);
    end
    bank_req_valid = '0;
    pool_req_valid = 1'b0;
    fil_valid = 1'b0;
    // candidates still in flight at the reset are dropped
    for (int i = 0; i < 64; i++) cands -= probe_wait[i];
    for (int u = 0; u < 9; u++) channel[u] = new(1);
    for (int i = 0; i < 64; i++) begin entry_used[i] = 0; rsp_got[i] = 0; probe_wait[i] = 0; end
    for (int b = 0; b < 8; b++) for (int k = 0; k < 256; k++) chain_busy[b][k] = 0;
    running = 0;
    range_inflight = 0;
    range_closed = 0;
    model_reset();
    for (int k = 0; k < KEYS; k++) key_present[k] = 0;
    @(negedge clk);
    rst_n = 1'b1;
    first_access("reset in traffic");
    check_slots("after the reset");
    random_traffic(500, 12, 60, 20);
    check_slots("after reset traffic");

    // again in the middle of a spill stream
    closed_mask = 11'b000_1111_1100;
    closed_value = '0;
    range_mask = closed_mask;
    range_value = closed_value;
    range_closed = 1;
    spill_ready_percent = 10;
    spilled.delete();
    pulse(spill_start);
    while (spilled.size() < 6) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (spl_valid || range_spilled || spill_running) begin errors++; $error("spill outputs after reset: spl %0d spilled %0d running %0d", spl_valid, range_spilled, spill_running); end
    spill_ready_percent = 100;
    range_closed = 0;
    model_reset();
    for (int k = 0; k < KEYS; k++) key_present[k] = 0;
    @(negedge clk);
    rst_n = 1'b1;
    first_access("reset in a spill");
    random_traffic(300, 12, 60, 20);
    check_slots("after the second reset");
  endtask

  // the steps run as separate processes, one after the other
  int step = 0;

  initial begin
    wait (puts_beside_fill);
    for (int k = 700; k < KEYS; k++) run_command(k, 1);
    puts_beside_fill = 0;
  end

  initial begin
    start_up();
    directed_timing();
    clear_directed_chain();
    step = 1;
  end

  // random traffic with probe back-pressure
  initial begin
    wait (step == 1);
    prb_ready_percent = 60;
    random_traffic(3000, 12, 60, 15);
    check_slots("random 1");
    $display("random 1: %0d commands, %0d candidates, %0d probes, %0d hits in the pool, %0d full, pool used %0d",
             commands_done, cands, probes, hop_hits, full_answers, pool_used);
    step = 2;
  end

  initial begin
    wait (step == 2);
    spill_and_fill();
    step = 3;
  end

  initial begin
    wait (step == 3);
    random_traffic(2000, 12, 40, 40);
    check_slots("random 2");
    step = 4;
  end

  initial begin
    wait (step == 4);
    fill_faults();
    step = 5;
  end

  initial begin
    wait (step == 5);
    reset_in_traffic();
    step = 6;
  end

  initial begin
    wait (step == 6);
    $display("corners: bank hold %0d, pool hold %0d, hops waiting %0d, bank tracker and spill %0d, pool spill and other %0d, retries %0d, no pool %0d, chained starts %0d",
             cover_bank_hold, cover_pool_hold, cover_hops_waiting, cover_bank_both, cover_pool_both, cover_retry, cover_no_pool, cover_chained);
    $display("most grants to others while waiting: %0d", most_passed);
    $display("%0d commands, %0d candidates, %0d probes, %0d errors", commands_done, cands, probes, errors);
    if (errors == 0 && cands == probes) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    $error("watchdog");
    $finish;
  end

endmodule

module order_tracker
  import hie_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    alloc_valid,
  output logic                                    alloc_ready,
  output logic [ENTRY_BITS-1:0]                   alloc_entry,
  input  logic [47:0]                             alloc_header,
  input  logic [127:0]                            alloc_beat,

  input  logic                                    fields_valid,
  input  logic                                    fields_open,
  input  logic                                    fields_address,
  input  logic [ENTRY_BITS-1:0]                   fields_entry,
  input  logic                                    fields_bad,
  input  logic                                    fields_spilled,
  input  logic [2:0]                              fields_bank,
  input  logic [7:0]                              fields_bucket,
  input  logic [SIG_BITS-1:0]                     fields_sig,
  input  logic [4:0]                              fields_words,
  input  logic [ADDR_BITS-1:0]                    fields_expect,

  input  logic [10:0]                             spilled_mask,
  input  logic [10:0]                             spilled_value,
  output logic                                    range_busy,

  output logic [7:0]                              bank_req_valid,
  input  logic [7:0]                              bank_req_ready,
  output bank_req_t [7:0]                         bank_req,
  input  logic [7:0]                              bank_rsp_valid,
  input  bank_rsp_t [7:0]                         bank_rsp,

  output logic                                    pool_req_valid,
  input  logic                                    pool_req_ready,
  output bank_req_t                               pool_req,
  input  logic                                    pool_rsp_valid,
  input  bank_rsp_t                               pool_rsp,

  input  logic                                    probe_sent,
  input  logic [ENTRY_BITS-1:0]                   probe_entry,
  output logic [TRACKER_DEPTH-1:0]                wait_record,
  output logic [TRACKER_DEPTH-1:0][ADDR_BITS-1:0] cand_addr,
  output logic [TRACKER_DEPTH-1:0][127:0]         first_beat,
  output logic [TRACKER_DEPTH-1:0][6:0]           key_length,
  input  logic                                    record_taken,
  input  logic [ENTRY_BITS-1:0]                   record_entry,
  input  logic                                    compare_valid,
  input  logic [ENTRY_BITS-1:0]                   compare_entry,
  input  logic                                    compare_match,

  output logic                                    response_valid,
  input  logic                                    response_ready,
  output logic [63:0]                             response_data
);

  localparam int SOURCES = 9;
  localparam int POOL = 8;

  // bit i set when any bit below i is set, in log depth
  function automatic logic [TRACKER_DEPTH-1:0] any_below(logic [TRACKER_DEPTH-1:0] bits);
    logic [TRACKER_DEPTH-1:0] seen;
    seen = bits << 1;
    for (int step = 1; step < TRACKER_DEPTH; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return seen;
  endfunction

  function automatic logic [TRACKER_DEPTH-1:0] lowest(logic [TRACKER_DEPTH-1:0] bits);
    return bits & ~any_below(bits);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(logic [TRACKER_DEPTH-1:0] one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      index = index | (ENTRY_BITS'(e) & {ENTRY_BITS{one_hot[e]}});
    end
    return index;
  endfunction

  // the first requester after the last winner, wrapping around
  function automatic logic [TRACKER_DEPTH-1:0] rotate_pick(logic [TRACKER_DEPTH-1:0] request,
                                                          logic [TRACKER_DEPTH-1:0] last);
    logic [TRACKER_DEPTH-1:0] after;
    after = request & any_below(last);
    return (after != '0) ? lowest(after) : lowest(request);
  endfunction

  typedef enum logic [3:0] {
    PH_FREE    = 4'd0,
    PH_LOAD    = 4'd1,
    PH_HOLD    = 4'd2,
    PH_ISSUE   = 4'd3,
    PH_BUSY    = 4'd4,
    PH_RECORD  = 4'd5,
    PH_COMPARE = 4'd6,
    PH_RESPOND = 4'd7,
    PH_DONE    = 4'd8,
    PH_PROBE   = 4'd9,
    PH_ADDRESS = 4'd10
  } phase_t;

  typedef enum logic [2:0] {
    STEP_LOOKUP = 3'd0,
    STEP_INSERT = 3'd1,
    STEP_WRITE  = 3'd2,
    STEP_CLEAR  = 3'd3,
    STEP_ALLOC  = 3'd4,
    STEP_APPEND = 3'd5,
    STEP_UNLINK = 3'd6,
    STEP_FREE   = 3'd7
  } step_t;

  // entry fields the issue and response selects read
  typedef struct packed {
    step_t                step;
    logic                 resume;
    logic [1:0]           opcode;
    logic [5:0]           tag;
    logic [6:0]           length;
    logic [2:0]           size_class;
    logic [ADDR_BITS-1:0] addr;
    logic [2:0]           bank;
    logic [7:0]           bucket;
    logic [SIG_BITS-1:0]  sig;
    bucket_loc_t          loc;
    bucket_loc_t          prev;
    logic [2:0]           slot;
    logic [7:0]           skip;
    logic [7:0]           aux;
    status_t              status;
    ptr_t                 ptr;
  } entry_view_t;

  // control state
  phase_t [TRACKER_DEPTH-1:0]                phase;
  step_t  [TRACKER_DEPTH-1:0]                step;
  status_t [TRACKER_DEPTH-1:0]               status;
  logic [TRACKER_DEPTH-1:0]                  keyed;
  logic [TRACKER_DEPTH-1:0]                  tail;
  logic [TRACKER_DEPTH-1:0]                  spilled;
  logic [TRACKER_DEPTH-1:0]                  resume;
  logic [TRACKER_DEPTH-1:0]                  addressed;
  logic [TRACKER_DEPTH-1:0]                  bad_close;
  logic [TRACKER_DEPTH-1:0][ENTRY_BITS-1:0]  pred;

  // data written at allocation, at the hashed stage and by results
  logic [TRACKER_DEPTH-1:0][47:0]            header;
  logic [TRACKER_DEPTH-1:0][127:0]           beat;
  logic [TRACKER_DEPTH-1:0][2:0]             bank;
  logic [TRACKER_DEPTH-1:0][7:0]             bucket;
  logic [TRACKER_DEPTH-1:0][SIG_BITS-1:0]    sig;
  logic [TRACKER_DEPTH-1:0][ADDR_BITS-1:0]   expected;
  bucket_loc_t [TRACKER_DEPTH-1:0]           loc;
  bucket_loc_t [TRACKER_DEPTH-1:0]           prev;
  logic [TRACKER_DEPTH-1:0][2:0]             slot;
  logic [TRACKER_DEPTH-1:0][7:0]             skip;
  ptr_t [TRACKER_DEPTH-1:0]                  ptr;
  logic [TRACKER_DEPTH-1:0][7:0]             aux;

  logic [TRACKER_DEPTH-1:0]                  valid;
  logic [TRACKER_DEPTH-1:0]                  retiring;
  logic [TRACKER_DEPTH-1:0]                  match;
  logic [TRACKER_DEPTH-1:0]                  in_range;
  logic [TRACKER_DEPTH-1:0]                  issue_request;
  logic [TRACKER_DEPTH-1:0]                  issue_grant;
  logic [TRACKER_DEPTH-1:0]                  respond_request;
  logic [TRACKER_DEPTH-1:0]                  respond_grant;
  entry_view_t [TRACKER_DEPTH-1:0]           view;

  // result sources: banks 0 to 7, then the pool
  logic [SOURCES-1:0]                        source_valid;
  bank_rsp_t [SOURCES-1:0]                   source;

  always_comb begin
    source_valid = {pool_rsp_valid, bank_rsp_valid};
    for (int s = 0; s < 8; s++) begin
      source[s] = bank_rsp[s];
    end
    source[POOL] = pool_rsp;
  end

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_valid
    assign valid[e] = phase[e] != PH_FREE;
  end

  // free entry for the next first beat
  logic [TRACKER_DEPTH-1:0] free_bits;

  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      free_bits[e] = ~valid[e] & ~(alloc_valid & (alloc_entry == ENTRY_BITS'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      alloc_entry <= '0;
    end else begin
      alloc_ready <= free_bits != '0;
      alloc_entry <= encode(lowest(free_bits));
    end
  end

  // issue register toward banks and pool
  logic                        stage_valid;
  logic [SOURCES-1:0]          stage_target;
  bank_req_t                   stage_req;
  logic                        stage_taken;
  logic                        stage_load;
  logic                        issue_found;
  logic [TRACKER_DEPTH-1:0]    issue_last;
  logic [ENTRY_BITS-1:0]       issue_index;
  entry_view_t                 issue_view;
  logic                        issue_pool;
  bank_req_t                   issue_req;
  logic [SOURCES-1:0]          issue_target;

  // response register
  logic                        respond_valid;
  logic [ENTRY_BITS-1:0]       respond_entry;
  logic                        respond_taken;
  logic                        respond_load;
  logic                        respond_found;
  logic [TRACKER_DEPTH-1:0]    respond_last;
  logic [ENTRY_BITS-1:0]       respond_index;
  entry_view_t                 respond_view;
  ptr_t                        respond_ptr;

  assign respond_taken = respond_valid & response_ready;

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_retire
    assign retiring[e] = respond_taken & (respond_entry == ENTRY_BITS'(e));
  end

  // same-bucket hold behind the youngest entry of the bucket
  logic                  fields_keyed;
  logic                  hold;
  logic [ENTRY_BITS-1:0] match_index;
  logic                  new_issue;
  logic [7:0]            new_go;
  logic                  new_taken;
  bank_req_t             new_req;

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_match
    assign match[e] = keyed[e] & tail[e] & valid[e] & ~retiring[e] & (bank[e] == fields_bank) & (bucket[e] == fields_bucket);
  end

  assign fields_keyed = fields_valid & ~fields_bad;

  // a bucket has one tail, so at most one entry matches
  assign hold = match != '0;
  assign match_index = encode(match);

  assign new_issue = fields_keyed & ~fields_spilled & ~hold;

  for (genvar b = 0; b < 8; b++) begin : g_new_go
    assign new_go[b] = new_issue & (fields_bank == 3'(b)) & bank_req_ready[b] & ~(stage_valid & stage_target[b]);
  end

  assign new_taken = |new_go;

  always_comb begin
    new_req = '0;
    new_req.op = BOP_LOOKUP;
    new_req.entry = fields_entry;
    new_req.bucket = fields_bucket;
    new_req.sig = fields_sig;
    new_req.key_words = fields_words;
  end

  // bank and pool request ports, issue register first
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_req_valid[b] = (stage_valid & stage_target[b]) | new_go[b];
      bank_req[b] = stage_target[b] ? stage_req : new_req;
    end
    pool_req_valid = stage_valid & stage_target[POOL];
    pool_req = stage_req;
  end

  // commands in flight that the spilled range must wait for
  logic fields_in_range;

  assign fields_in_range = (({fields_bank, fields_bucket} ^ spilled_value) & spilled_mask) == 11'd0;

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_range
    assign in_range[e] = valid[e] & keyed[e] & ~spilled[e] & ((({bank[e], bucket[e]} ^ spilled_value) & spilled_mask) == 11'd0);
  end

  assign range_busy = (|in_range) | (fields_keyed & ~fields_spilled & fields_in_range);

  // per entry state
  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_entry
    logic                  alloc_here;
    logic                  fields_here;
    logic                  sent_here;
    logic                  address_here;
    logic                  record_here;
    logic                  compare_here;
    logic                  pred_valid;
    logic [SOURCES-1:0]    result_hit;
    logic                  result_here;
    bank_rsp_t             result;
    logic                  store_result;
    logic                  store_done;
    logic                  address_ok;
    logic                  first_clock;
    logic                  fields_clock;
    logic                  expect_clock;
    logic                  result_clock;

    assign alloc_here = alloc_valid & (alloc_entry == ENTRY_BITS'(e));
    assign fields_here = fields_valid & (fields_entry == ENTRY_BITS'(e));
    assign sent_here = probe_sent & (probe_entry == ENTRY_BITS'(e));
    assign address_here = fields_address & (fields_entry == ENTRY_BITS'(e));
    assign record_here = record_taken & (record_entry == ENTRY_BITS'(e));
    assign compare_here = compare_valid & (compare_entry == ENTRY_BITS'(e));

    always_comb begin
      pred_valid = 1'b0;
      for (int p = 0; p < TRACKER_DEPTH; p++) begin
        pred_valid = pred_valid | (valid[p] & (pred[e] == ENTRY_BITS'(p)));
      end
    end

    // results for this entry
    always_comb begin
      result = '0;
      for (int s = 0; s < SOURCES; s++) begin
        result_hit[s] = source_valid[s] & (source[s].entry == ENTRY_BITS'(e));
        result = result | (source[s] & {$bits(bank_rsp_t){result_hit[s]}});
      end
    end

    assign result_here = (|result_hit) & (phase[e] == PH_BUSY);
    assign store_result = result_here & ((result.kind == BRS_CAND) | (result.kind == BRS_TAIL_FULL));
    assign store_done = result_here & ((step[e] == STEP_ALLOC) | (step[e] == STEP_CLEAR) | (result.kind == BRS_CAND));

    // A relocate looked up ahead of its address beat is answered only after it, and
    // a bad close then turns whatever the lookup found into bad length.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addressed[e] <= 1'b0;
        bad_close[e] <= 1'b0;
      end else if (fields_here) begin
        addressed[e] <= ~fields_open;
        bad_close[e] <= 1'b0;
      end else if (address_here) begin
        addressed[e] <= 1'b1;
        bad_close[e] <= fields_bad;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[e] <= PH_FREE;
        step[e] <= STEP_LOOKUP;
        status[e] <= ST_MISS;
        keyed[e] <= 1'b0;
        tail[e] <= 1'b0;
        spilled[e] <= 1'b0;
        resume[e] <= 1'b0;
        pred[e] <= '0;
      end else begin
        if (alloc_here) begin
          phase[e] <= PH_LOAD;
          keyed[e] <= 1'b0;
          tail[e] <= 1'b0;
          spilled[e] <= 1'b0;
          resume[e] <= 1'b0;
        end else if (fields_here) begin
          step[e] <= STEP_LOOKUP;
          if (fields_bad) begin
            phase[e] <= PH_RESPOND;
            status[e] <= ST_BAD_LEN;
          end else begin
            keyed[e] <= 1'b1;
            tail[e] <= 1'b1;
            spilled[e] <= fields_spilled;
            pred[e] <= match_index;
            if (hold) begin
              phase[e] <= PH_HOLD;
            end else if (fields_spilled) begin
              phase[e] <= PH_RESPOND;
              status[e] <= ST_SPILLED;
            end else if (new_taken) begin
              phase[e] <= PH_BUSY;
            end else begin
              phase[e] <= PH_ISSUE;
            end
          end
        end else begin
          if (fields_keyed & match[e]) begin
            tail[e] <= 1'b0;
          end
          case (phase[e])
            PH_HOLD: begin
              if (!pred_valid) begin
                if (spilled[e]) begin
                  phase[e] <= PH_RESPOND;
                  status[e] <= ST_SPILLED;
                end else begin
                  phase[e] <= PH_ISSUE;
                end
              end
            end
            PH_ISSUE: begin
              if (issue_grant[e] & stage_load) begin
                phase[e] <= PH_BUSY;
              end
            end
            PH_BUSY: begin
              if (result_here) begin
                case (step[e])
                  STEP_LOOKUP: begin
                    if (result.kind == BRS_CAND) begin
                      phase[e] <= PH_PROBE;
                    end else if (result.kind == BRS_LOOP) begin
                      phase[e] <= PH_RESPOND;
                      status[e] <= ST_CHAIN;
                    end else if (opcode_t'(header[e][47:46]) == OP_PUT) begin
                      phase[e] <= PH_ISSUE;
                      step[e] <= STEP_INSERT;
                    end else begin
                      phase[e] <= PH_RESPOND;
                      status[e] <= ST_MISS;
                    end
                  end
                  STEP_INSERT: begin
                    if (result.kind == BRS_TAIL_FULL) begin
                      phase[e] <= PH_ISSUE;
                      step[e] <= STEP_ALLOC;
                    end else begin
                      phase[e] <= PH_RESPOND;
                      status[e] <= (result.kind == BRS_INSERTED) ? ST_INSERTED : ST_CHAIN;
                    end
                  end
                  STEP_ALLOC: begin
                    if (result.kind == BRS_NO_POOL) begin
                      phase[e] <= PH_RESPOND;
                      status[e] <= ST_FULL;
                    end else begin
                      phase[e] <= PH_ISSUE;
                      step[e] <= STEP_APPEND;
                    end
                  end
                  STEP_APPEND: begin
                    phase[e] <= PH_RESPOND;
                    status[e] <= ST_INSERTED;
                  end
                  STEP_CLEAR: begin
                    if (result.emptied & loc[e].is_pool) begin
                      phase[e] <= PH_ISSUE;
                      step[e] <= STEP_UNLINK;
                    end else begin
                      phase[e] <= PH_RESPOND;
                    end
                  end
                  STEP_UNLINK: begin
                    phase[e] <= PH_ISSUE;
                    step[e] <= STEP_FREE;
                  end
                  default: begin
                    phase[e] <= PH_RESPOND;
                  end
                endcase
              end
            end
            // A return can be matched only once flash holds the probe. The entry is
            // the probe id, so it must not be answered and taken again while its
            // probe still waits at the port.
            PH_PROBE: begin
              if (sent_here) begin
                phase[e] <= PH_RECORD;
              end
            end
            PH_RECORD, PH_COMPARE: begin
              if (compare_here) begin
                if (!compare_match) begin
                  phase[e] <= PH_ISSUE;
                  step[e] <= STEP_LOOKUP;
                  resume[e] <= 1'b1;
                end else begin
                  case (opcode_t'(header[e][47:46]))
                    OP_GET: begin
                      phase[e] <= PH_RESPOND;
                      status[e] <= ST_HIT;
                    end
                    OP_PUT: begin
                      phase[e] <= PH_ISSUE;
                      step[e] <= STEP_WRITE;
                      status[e] <= ST_UPDATED;
                    end
                    OP_DELETE: begin
                      phase[e] <= PH_ISSUE;
                      step[e] <= STEP_CLEAR;
                      status[e] <= ST_DELETED;
                    end
                    default: begin
                      phase[e] <= PH_ADDRESS;
                    end
                  endcase
                end
              end else if (record_here & (phase[e] == PH_RECORD)) begin
                phase[e] <= PH_COMPARE;
              end
            end
            PH_ADDRESS: begin
              if (addressed[e]) begin
                if (bad_close[e]) begin
                  phase[e] <= PH_RESPOND;
                end else if (address_ok) begin
                  phase[e] <= PH_ISSUE;
                  step[e] <= STEP_WRITE;
                  status[e] <= ST_RELOCATED;
                end else begin
                  phase[e] <= PH_RESPOND;
                  status[e] <= ST_STALE;
                end
              end
            end
            PH_RESPOND: begin
              if (respond_grant[e] & respond_load) begin
                phase[e] <= PH_DONE;
              end
            end
            PH_DONE: begin
              if (retiring[e]) begin
                phase[e] <= PH_FREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    // header and first key beat, loaded once per command
    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gclk        (first_clock)
    );

    logic [47:0]  header_q;
    logic [127:0] beat_q;

    always_ff @(posedge first_clock) begin
      header_q <= alloc_header;
      beat_q <= alloc_beat;
    end

    assign header[e] = header_q;
    assign beat[e] = beat_q;

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_here),
      .test_enable (scan_en),
      .gclk        (fields_clock)
    );

    logic [2:0]           bank_q;
    logic [7:0]           bucket_q;
    logic [SIG_BITS-1:0]  sig_q;
    logic [ADDR_BITS-1:0] expected_q;

    always_ff @(posedge fields_clock) begin
      bank_q <= fields_bank;
      bucket_q <= fields_bucket;
      sig_q <= fields_sig;
    end

    assign bank[e] = bank_q;
    assign bucket[e] = bucket_q;
    assign sig[e] = sig_q;

    // expected old address of a relocate
    clock_gate u_expect_gate (
      .clk         (clk),
      .enable      (address_here),
      .test_enable (scan_en),
      .gclk        (expect_clock)
    );

    always_ff @(posedge expect_clock) begin
      expected_q <= fields_expect;
    end

    assign expected[e] = expected_q;

    // place in the chain, from a candidate or a full tail
    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (store_result),
      .test_enable (scan_en),
      .gclk        (result_clock)
    );

    // A lookup resumed at a pool bucket reports no predecessor when it matches in that
    // same bucket, so the one already held is kept for a later unlink.
    bucket_loc_t          loc_q;
    bucket_loc_t          prev_q;
    logic [2:0]           slot_q;
    logic [7:0]           skip_q;
    ptr_t                 ptr_q;

    always_ff @(posedge result_clock) begin
      loc_q <= result.loc;
      if (!(resume[e] & (result.loc == loc_q))) begin
        prev_q <= result.prev;
      end
      slot_q <= result.slot;
      skip_q <= result.next_skip;
      ptr_q <= result.ptr;
    end

    assign loc[e] = loc_q;
    assign prev[e] = prev_q;
    assign slot[e] = slot_q;
    assign skip[e] = skip_q;
    assign ptr[e] = ptr_q;

    // the allocated pool bucket, the link of the bucket just cleared, or the hop
    // count of a candidate, which a lookup resumed in the pool carries on
    always_ff @(posedge clk) begin
      if (store_done) begin
        aux[e] <= (step[e] == STEP_ALLOC) ? result.loc.bucket : result.link;
      end
    end

    always_comb begin
      view[e].step = step[e];
      view[e].resume = resume[e];
      view[e].opcode = header[e][47:46];
      view[e].tag = header[e][45:40];
      view[e].length = header[e][39:33];
      view[e].size_class = header[e][32:30];
      view[e].addr = header[e][29:0];
      view[e].bank = bank[e];
      view[e].bucket = bucket[e];
      view[e].sig = sig[e];
      view[e].loc = loc[e];
      view[e].prev = prev[e];
      view[e].slot = slot[e];
      view[e].skip = skip[e];
      view[e].aux = aux[e];
      view[e].status = bad_close[e] ? ST_BAD_LEN : status[e];
      view[e].ptr = ptr[e];
    end

    // An entry asks for the issue register only while its target is ready, to keep
    // a busy bank from blocking the register.
    logic to_pool;

    always_comb begin
      case (step[e])
        STEP_LOOKUP: to_pool = resume[e] & loc[e].is_pool;
        STEP_INSERT: to_pool = 1'b0;
        STEP_UNLINK: to_pool = prev[e].is_pool;
        STEP_ALLOC,
        STEP_FREE:   to_pool = 1'b1;
        default:     to_pool = loc[e].is_pool;
      endcase
    end

    assign issue_request[e] = (phase[e] == PH_ISSUE) & (to_pool ? pool_req_ready : bank_req_ready[bank[e]]);
    assign respond_request[e] = (phase[e] == PH_RESPOND) & addressed[e];
    assign wait_record[e] = phase[e] == PH_RECORD;
    assign cand_addr[e] = ptr[e].addr;
    assign first_beat[e] = beat[e];
    assign key_length[e] = header[e][39:33];
    assign address_ok = expected[e] == ptr[e].addr;
  end

  // issue select
  assign issue_found = issue_request != '0;
  assign issue_grant = rotate_pick(issue_request, issue_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_last <= '0;
    end else if (stage_load) begin
      issue_last <= issue_grant;
    end
  end

  always_comb begin
    issue_view = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      issue_view = issue_view | (view[e] & {$bits(entry_view_t){issue_grant[e]}});
    end
    issue_index = encode(issue_grant);
  end

  always_comb begin
    issue_req = '0;
    issue_req.entry = issue_index;
    issue_req.sig = issue_view.sig;
    issue_req.key_words = issue_view.length[6:2];
    issue_req.slot = issue_view.slot;
    issue_req.link = issue_view.aux;
    issue_req.ptr.valid = 1'b1;
    issue_req.ptr.size_class = issue_view.size_class;
    issue_req.ptr.key_words = issue_view.length[6:2];
    issue_req.ptr.addr = issue_view.addr;
    issue_req.bucket = issue_view.loc.bucket;
    issue_pool = issue_view.loc.is_pool;
    case (issue_view.step)
      STEP_LOOKUP: begin
        issue_req.op = BOP_LOOKUP;
        if (issue_view.resume) begin
          issue_req.skip = issue_view.skip;
        end else begin
          issue_req.bucket = issue_view.bucket;
          issue_pool = 1'b0;
        end
      end
      STEP_INSERT: begin
        issue_req.op = BOP_INSERT;
        issue_req.bucket = issue_view.bucket;
        issue_pool = 1'b0;
      end
      STEP_WRITE: begin
        issue_req.op = BOP_WRITE_PTR;
      end
      STEP_CLEAR: begin
        issue_req.op = BOP_CLEAR_SLOT;
      end
      STEP_ALLOC: begin
        issue_req.op = BOP_ALLOC;
        issue_req.bucket = 8'd0;
        issue_req.slot = 3'd0;
        issue_pool = 1'b1;
      end
      STEP_APPEND: begin
        issue_req.op = BOP_SET_LINK;
      end
      STEP_UNLINK: begin
        issue_req.op = BOP_SET_LINK;
        issue_req.bucket = issue_view.prev.bucket;
        issue_pool = issue_view.prev.is_pool;
      end
      default: begin
        issue_req.op = BOP_FREE;
        issue_pool = 1'b1;
      end
    endcase
    for (int b = 0; b < 8; b++) begin
      issue_target[b] = ~issue_pool & (issue_view.bank == 3'(b));
    end
    issue_target[POOL] = issue_pool;
  end

  assign stage_taken = stage_valid & (|(stage_target & {pool_req_ready, bank_req_ready}));
  assign stage_load = issue_found & (~stage_valid | stage_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_target <= '0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      stage_target <= issue_target;
    end else if (stage_taken) begin
      stage_valid <= 1'b0;
      stage_target <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_req <= issue_req;
    end
  end

  // response select
  assign respond_found = respond_request != '0;
  assign respond_grant = rotate_pick(respond_request, respond_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_last <= '0;
    end else if (respond_load) begin
      respond_last <= respond_grant;
    end
  end

  always_comb begin
    respond_view = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      respond_view = respond_view | (view[e] & {$bits(entry_view_t){respond_grant[e]}});
    end
    respond_index = encode(respond_grant);
  end

  always_comb begin
    case (respond_view.status)
      ST_HIT, ST_UPDATED, ST_DELETED, ST_RELOCATED, ST_STALE: begin
        respond_ptr = respond_view.ptr;
      end
      ST_INSERTED: begin
        respond_ptr.valid = 1'b1;
        respond_ptr.size_class = respond_view.size_class;
        respond_ptr.key_words = respond_view.length[6:2];
        respond_ptr.addr = respond_view.addr;
      end
      default: begin
        respond_ptr = '0;
      end
    endcase
  end

  assign respond_load = respond_found & (~respond_valid | respond_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_valid <= 1'b0;
    end else if (respond_load) begin
      respond_valid <= 1'b1;
    end else if (respond_taken) begin
      respond_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (respond_load) begin
      respond_entry <= respond_index;
      response_data <= response_word(respond_view.tag, respond_view.status, opcode_t'(respond_view.opcode), respond_ptr);
    end
  end

  assign response_valid = respond_valid;

endmodule

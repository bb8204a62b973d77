const
  ENTRIES: 2;
  SLOTS: 8;

  -- pool buckets are cut to one slot so that two keys make a chain of two
  POOL_SLOTS: 1;
  POOL_BUCKETS: 2;
  FILLER_WORDS: 4;
  FILLER_SIGNATURE: 5;
  NONE: 6;
  DRAIN_CYCLES: 96;

  -- a walk makes at most POOL_BUCKETS hops from pool bucket to pool bucket
  HOP_LIMIT: POOL_BUCKETS;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  pool_id_t: 1..POOL_BUCKETS;
  loc_t: 0..POOL_BUCKETS;
  hops_t: 0..HOP_LIMIT;
  key_t: 0..1;
  version_t: 0..1;
  record_t: 0..FILLER_SIGNATURE;
  pointer_t: 0..NONE;
  mask_t: array [slot_t] of boolean;

  opcode_t: enum { OP_GET, OP_PUT, OP_DELETE, OP_RELOCATE };
  status_t: enum { ST_HIT, ST_MISS, ST_INSERTED, ST_UPDATED, ST_DELETED, ST_FULL,
                   ST_CHAIN, ST_RELOCATED, ST_STALE, ST_BAD_LEN };
  phase_t: enum { IDLE, HASHING, WAITING, ISSUE, BUSY, PROBING, ADDRESS, RESPOND };

  -- the address beat of a relocate in this cycle, and whether its close makes
  -- the command bad length
  address_t: enum { NO_ADDRESS, GOOD_CLOSE, BAD_CLOSE };
  step_t: enum { STEP_LOOKUP, STEP_INSERT, STEP_WRITE, STEP_CLEAR, STEP_UNLINK,
                 STEP_FREE, STEP_ALLOC, STEP_APPEND };
  bank_op_t: enum { BOP_LOOKUP, BOP_INSERT, BOP_WRITE_PTR, BOP_CLEAR_SLOT,
                    BOP_SET_LINK, BOP_ALLOC, BOP_FREE };
  result_kind_t: enum { BRS_CAND, BRS_MISS, BRS_INSERTED, BRS_TAIL_FULL,
                        BRS_DONE, BRS_NO_POOL, BRS_LOOP };
  stage_t: enum { UNIT_IDLE, UNIT_READ, UNIT_ROW, UNIT_POINTER };
  pool_event_t: enum { NO_EVENT, OTHER_TAKES, OTHER_FREES, RESERVE, RELEASE,
                       LINK_FLIPS };

  row_t: record
    occupied: array [slot_t] of boolean;
    pointer: array [slot_t] of record_t;
    link: loc_t;
  end;

  entry_rec_t: record
    phase: phase_t;
    op: opcode_t;
    key: key_t;
    new_record: record_t;
    expected: record_t;
    addressed: boolean;
    bad: boolean;
    behind: entry_t;
    step: step_t;
    loc: loc_t;
    prev: loc_t;
    mask: mask_t;
    slot: slot_t;
    found: record_t;
    tail: loc_t;
    link: loc_t;
    hops: hops_t;
    status: status_t;
    answer: pointer_t;
  end;

  request_t: record
    op: bank_op_t;
    entry: entry_t;
    loc: loc_t;
    prev: loc_t;
    mask: mask_t;
    slot: slot_t;
    pointer: record_t;
    link: loc_t;
    hops: hops_t;
  end;

  unit_t: record
    stage: stage_t;
    request: request_t;
  end;

  result_t: record
    valid: boolean;
    kind: result_kind_t;
    entry: entry_t;
    loc: loc_t;
    prev: loc_t;
    slot: slot_t;
    mask: mask_t;
    pointer: record_t;
    link: loc_t;
    emptied: boolean;
    hops: hops_t;
  end;

  hop_t: record
    valid: boolean;
    request: request_t;
  end;

  hardware_t: record
    entry: array [entry_t] of entry_rec_t;
    row: array [loc_t] of row_t;
    free: array [pool_id_t] of boolean;
    reserved: 0..1;
    bank: unit_t;
    pool: unit_t;
    bank_result: result_t;
    pool_result: result_t;
    hop: hop_t;
    response: boolean;
  end;

var
  hw: hardware_t;

  -- pool buckets held by chains of other bank buckets
  other: array [pool_id_t] of boolean;

  -- the tail of the chain was made to link back to its first pool bucket
  looped: boolean;
  loop_tail: loc_t;

  -- reference index in arrival order
  reference: array [key_t] of pointer_t;
  arrival: array [0..ENTRIES-1] of entry_t;
  arrivals: 0..ENTRIES;

function key_record(k: key_t; v: version_t): record_t;
begin
  return k + 2 * v;
end;

function signature_match(r: record_t): boolean;
begin
  return r != FILLER_SIGNATURE;
end;

function words_match(r: record_t): boolean;
begin
  return r < FILLER_WORDS;
end;

function unreserved_free(): 0..POOL_BUCKETS;
var n: 0..POOL_BUCKETS;
begin
  n := 0;
  for b: pool_id_t do
    if hw.free[b] then n := n + 1; end;
  end;
  if n < hw.reserved then return 0; end;
  return n - hw.reserved;
end;

function active(e: entry_t): boolean;
begin
  return hw.entry[e].phase = ISSUE | hw.entry[e].phase = BUSY
       | hw.entry[e].phase = PROBING | hw.entry[e].phase = ADDRESS
       | hw.entry[e].phase = RESPOND;
end;

procedure clear_entry(e: entry_t);
begin
  undefine hw.entry[e];
  hw.entry[e].phase := IDLE;
end;

procedure clear_mask(var m: mask_t);
begin
  for s: slot_t do m[s] := false; end;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_unit(var u: unit_t);
begin
  undefine u;
  u.stage := UNIT_IDLE;
end;

-- request of the step an entry is at
function build_request(e: entry_t): request_t;
var q: request_t;
begin
  alias r: hw.entry[e] do
    undefine q;
    q.entry := e;
    switch r.step
    case STEP_LOOKUP:
      q.op := BOP_LOOKUP;
      q.loc := r.loc;
      if r.loc != 0 then q.prev := r.prev; q.hops := r.hops; end;
      q.mask := r.mask;
    case STEP_INSERT:
      q.op := BOP_INSERT;
      q.loc := 0;
      q.pointer := r.new_record;
    case STEP_WRITE:
      q.op := BOP_WRITE_PTR;
      q.loc := r.loc;
      q.slot := r.slot;
      q.pointer := r.new_record;
    case STEP_CLEAR:
      q.op := BOP_CLEAR_SLOT;
      q.loc := r.loc;
      q.slot := r.slot;
    case STEP_UNLINK:
      q.op := BOP_SET_LINK;
      q.loc := r.prev;
      q.link := r.link;
    case STEP_FREE:
      q.op := BOP_FREE;
      q.loc := r.loc;
    case STEP_ALLOC:
      q.op := BOP_ALLOC;
      q.pointer := r.new_record;
    case STEP_APPEND:
      q.op := BOP_SET_LINK;
      q.loc := r.tail;
      q.link := r.link;
    end;
  end;
  return q;
end;

function to_pool(q: request_t): boolean;
begin
  return q.op = BOP_ALLOC | q.op = BOP_FREE | q.loc != 0;
end;

-- answer of a sequential index in arrival order
procedure check_response(e: entry_t);
var k: key_t;
    status: status_t;
    pointer: pointer_t;
begin
  alias r: hw.entry[e] do
    assert arrivals > 0 & arrival[0] = e "same-bucket command completes out of arrival order";
    assert r.addressed "relocate answered before its address beat";
    k := r.key;
    pointer := r.answer;
    if r.bad then status := ST_BAD_LEN; else status := r.status; end;
    switch r.op
    case OP_GET:
      if reference[k] != NONE then
        assert status = ST_HIT & pointer = reference[k] "get does not return the latest put";
      elsif looped then
        assert status = ST_CHAIN "walk round the loop not ended with chain error";
      else
        assert status = ST_MISS "get of an absent key";
      end;
    case OP_PUT:
      if reference[k] != NONE then
        assert status = ST_UPDATED & pointer = reference[k] "put answer";
        reference[k] := r.new_record;
      elsif status = ST_FULL then
        assert unreserved_free() = 0 "full while a pool bucket is free";
      else
        assert status = ST_INSERTED & pointer = r.new_record "put answer";
        reference[k] := r.new_record;
      end;
    case OP_DELETE:
      if reference[k] != NONE then
        assert status = ST_DELETED & pointer = reference[k] "delete answer";
        reference[k] := NONE;
      elsif looped then
        assert status = ST_CHAIN "walk round the loop not ended with chain error";
      else
        assert status = ST_MISS "delete of an absent key";
      end;
    case OP_RELOCATE:
      if r.bad then
        assert status = ST_BAD_LEN "relocate with a bad close not answered bad length";
      elsif reference[k] = NONE then
        assert status = ST_MISS "relocate of an absent key";
      elsif reference[k] = r.expected then
        assert status = ST_RELOCATED & pointer = reference[k] "relocate answer";
        reference[k] := r.new_record;
      else
        assert status = ST_STALE & pointer = reference[k] "late relocate not stale";
      end;
    end;
  end;

  if arrivals = 2 then
    arrival[0] := arrival[1];
  else
    undefine arrival[0];
  end;
  undefine arrival[1];
  arrivals := arrivals - 1;
end;

-- the answer is checked when it enters the response register, where a bad
-- close of a relocate overrides the status
procedure respond(e: entry_t; status: status_t; pointer: pointer_t);
begin
  hw.entry[e].status := status;
  hw.entry[e].answer := pointer;
  hw.entry[e].phase := RESPOND;
end;

procedure issue(e: entry_t; step: step_t);
begin
  hw.entry[e].step := step;
  hw.entry[e].phase := ISSUE;
end;

-- one result of a bank or pool unit, taken by the tracker in the cycle after
procedure take_result(res: result_t; previous: entry_rec_t);
var e: entry_t;
begin
  e := res.entry;
  if previous.phase != BUSY then error "result for an entry that has no request"; end;
  alias r: hw.entry[e] do
    switch r.step
    case STEP_LOOKUP:
      if res.kind = BRS_CAND then
        r.loc := res.loc;
        if res.loc != 0 then r.prev := res.prev; else undefine r.prev; end;
        r.slot := res.slot;
        r.mask := res.mask;
        r.found := res.pointer;
        if res.loc != 0 then r.hops := res.hops; else undefine r.hops; end;
        r.phase := PROBING;
      elsif res.kind = BRS_LOOP then
        undefine r.loc;
        undefine r.prev;
        undefine r.mask;
        undefine r.hops;
        respond(e, ST_CHAIN, NONE);
      elsif res.kind = BRS_MISS then
        undefine r.loc;
        undefine r.prev;
        undefine r.mask;
        switch r.op
        case OP_GET: respond(e, ST_MISS, NONE);
        case OP_DELETE: respond(e, ST_MISS, NONE);
        case OP_RELOCATE: respond(e, ST_MISS, NONE);
        case OP_PUT: issue(e, STEP_INSERT);
        end;
      else
        error "lookup result";
      end;
    case STEP_INSERT:
      if res.kind = BRS_INSERTED then
        respond(e, ST_INSERTED, r.new_record);
      elsif res.kind = BRS_TAIL_FULL then
        r.tail := res.loc;
        issue(e, STEP_ALLOC);
      elsif res.kind = BRS_LOOP then
        respond(e, ST_CHAIN, NONE);
      else
        error "insert result";
      end;
    case STEP_ALLOC:
      if res.kind = BRS_INSERTED then
        r.link := res.loc;
        issue(e, STEP_APPEND);
      elsif res.kind = BRS_NO_POOL then
        undefine r.tail;
        respond(e, ST_FULL, NONE);
      else
        error "allocate result";
      end;
    case STEP_APPEND:
      if res.kind != BRS_DONE then error "append result"; end;
      undefine r.tail;
      undefine r.link;
      respond(e, ST_INSERTED, r.new_record);
    case STEP_WRITE:
      if res.kind != BRS_DONE then error "pointer write result"; end;
      if r.op = OP_RELOCATE then
        respond(e, ST_RELOCATED, r.found);
      else
        respond(e, ST_UPDATED, r.found);
      end;
    case STEP_CLEAR:
      if res.kind != BRS_DONE then error "slot clear result"; end;
      if r.loc != 0 & res.emptied then
        r.link := res.link;
        issue(e, STEP_UNLINK);
      else
        respond(e, ST_DELETED, r.found);
      end;
    case STEP_UNLINK:
      if res.kind != BRS_DONE then error "unlink result"; end;
      issue(e, STEP_FREE);
    case STEP_FREE:
      if res.kind != BRS_DONE then error "free result"; end;
      respond(e, ST_DELETED, r.found);
    end;
  end;
end;

-- a bank or pool unit for one cycle, on its own rows only
procedure advance_unit(var u: unit_t; var result: result_t; is_pool: boolean;
                       hop_free: boolean);
var q: request_t;
    s: slot_t;
    found: boolean;
    chosen: pool_id_t;
    any: boolean;
begin
  switch u.stage
  case UNIT_IDLE:

  case UNIT_READ:
    u.stage := UNIT_ROW;

  case UNIT_ROW:
    q := u.request;
    if q.op = BOP_ALLOC then
      result.valid := true;
      result.entry := q.entry;
      if unreserved_free() = 0 then
        result.kind := BRS_NO_POOL;
      else
        found := false;
        for b: pool_id_t do
          if !found & hw.free[b] then
            found := true;
            chosen := b;
          end;
        end;
        hw.free[chosen] := false;
        undefine hw.row[chosen];
        hw.row[chosen].occupied[0] := true;
        hw.row[chosen].pointer[0] := q.pointer;
        for t: slot_t do
          if t != 0 then hw.row[chosen].occupied[t] := false; end;
        end;
        hw.row[chosen].link := 0;
        result.kind := BRS_INSERTED;
        result.loc := chosen;
        result.slot := 0;
      end;
      clear_unit(u);
      return;
    end;

    alias row: hw.row[q.loc] do
      switch q.op
      case BOP_LOOKUP:
        found := false;
        for t: slot_t do
          if !found & row.occupied[t] then
            if signature_match(row.pointer[t]) & !q.mask[t] then
              found := true;
              s := t;
            end;
          end;
        end;
        if found then
          u.request.slot := s;
          u.stage := UNIT_POINTER;
        elsif row.link = 0 then
          result.valid := true;
          result.kind := BRS_MISS;
          result.entry := q.entry;
          result.loc := q.loc;
          clear_unit(u);
        elsif is_pool then
          if q.hops = HOP_LIMIT then
            result.valid := true;
            result.kind := BRS_LOOP;
            result.entry := q.entry;
            clear_unit(u);
          else
            -- the next pool bucket is addressed from the row just read
            u.request.prev := q.loc;
            u.request.loc := row.link;
            u.request.hops := q.hops + 1;
            clear_mask(u.request.mask);
            u.stage := UNIT_READ;
          end;
        elsif hop_free then
          hw.hop.valid := true;
          hw.hop.request := q;
          hw.hop.request.prev := 0;
          hw.hop.request.loc := row.link;
          hw.hop.request.hops := 0;
          clear_mask(hw.hop.request.mask);
          clear_unit(u);
        end;

      case BOP_INSERT:
        found := false;
        for t: slot_t do
          if !found & !row.occupied[t] & (q.loc = 0 | t < POOL_SLOTS) then
            found := true;
            s := t;
          end;
        end;
        if found then
          row.occupied[s] := true;
          row.pointer[s] := q.pointer;
          result.valid := true;
          result.kind := BRS_INSERTED;
          result.entry := q.entry;
          result.loc := q.loc;
          result.slot := s;
          clear_unit(u);
        elsif row.link = 0 then
          result.valid := true;
          result.kind := BRS_TAIL_FULL;
          result.entry := q.entry;
          result.loc := q.loc;
          clear_unit(u);
        elsif is_pool then
          if q.hops = HOP_LIMIT then
            result.valid := true;
            result.kind := BRS_LOOP;
            result.entry := q.entry;
            clear_unit(u);
          else
            u.request.prev := q.loc;
            u.request.loc := row.link;
            u.request.hops := q.hops + 1;
            u.stage := UNIT_READ;
          end;
        elsif hop_free then
          hw.hop.valid := true;
          hw.hop.request := q;
          hw.hop.request.prev := 0;
          hw.hop.request.loc := row.link;
          hw.hop.request.hops := 0;
          clear_unit(u);
        end;

      case BOP_WRITE_PTR:
        assert row.occupied[q.slot] "pointer written into an empty slot";
        row.pointer[q.slot] := q.pointer;
        result.valid := true;
        result.kind := BRS_DONE;
        result.entry := q.entry;
        clear_unit(u);

      case BOP_CLEAR_SLOT:
        assert row.occupied[q.slot] "slot cleared twice";
        row.occupied[q.slot] := false;
        undefine row.pointer[q.slot];
        any := false;
        for t: slot_t do
          if row.occupied[t] then any := true; end;
        end;
        result.valid := true;
        result.kind := BRS_DONE;
        result.entry := q.entry;
        result.emptied := !any;
        result.link := row.link;
        clear_unit(u);

      case BOP_SET_LINK:
        row.link := q.link;
        result.valid := true;
        result.kind := BRS_DONE;
        result.entry := q.entry;
        clear_unit(u);

      case BOP_FREE:
        assert !hw.free[q.loc] "pool bucket freed twice";
        hw.free[q.loc] := true;
        undefine hw.row[q.loc];
        result.valid := true;
        result.kind := BRS_DONE;
        result.entry := q.entry;
        clear_unit(u);
      end;
    end;

  case UNIT_POINTER:
    q := u.request;
    alias row: hw.row[q.loc] do
      if words_match(row.pointer[q.slot]) then
        result.valid := true;
        result.kind := BRS_CAND;
        result.entry := q.entry;
        result.loc := q.loc;
        if q.loc != 0 then result.prev := q.prev; end;
        result.slot := q.slot;
        result.mask := q.mask;
        result.mask[q.slot] := true;
        result.pointer := row.pointer[q.slot];
        if q.loc != 0 then result.hops := q.hops; end;
        clear_unit(u);
      else
        -- word count differs, search the same row again
        u.request.mask[q.slot] := true;
        u.stage := UNIT_ROW;
      end;
    end;
  end;
end;

startstate
begin
  for e: entry_t do clear_entry(e); end;

  -- the bank bucket is full with keys that never change, and slot 0 has the
  -- signature of the two keys with another word count
  undefine hw.row;
  for s: slot_t do
    hw.row[0].occupied[s] := true;
    if s = 0 then
      hw.row[0].pointer[s] := FILLER_WORDS;
    else
      hw.row[0].pointer[s] := FILLER_SIGNATURE;
    end;
  end;
  hw.row[0].link := 0;
  for b: pool_id_t do
    hw.free[b] := true;
    other[b] := false;
  end;
  hw.reserved := 0;
  looped := false;
  undefine loop_tail;

  clear_unit(hw.bank);
  clear_unit(hw.pool);
  clear_result(hw.bank_result);
  clear_result(hw.pool_result);
  undefine hw.hop;
  hw.hop.valid := false;
  hw.response := false;

  for k: key_t do reference[k] := NONE; end;
  undefine arrival;
  arrivals := 0;
end;

-- one clock cycle of the tracker, the units and the ports
procedure clock(command: 0..9; hash: boolean; compare: boolean; drain: boolean;
                event: pool_event_t; bucket: pool_id_t; address: address_t);
var previous: hardware_t;
    retiring: array [entry_t] of boolean;
    response_free: boolean;
    hop_free: boolean;
    q: request_t;
    taken: boolean;
    bank_taken: boolean;
    chosen: entry_t;
begin
  previous := hw;

  -- response port
  if drain then hw.response := false; end;
  response_free := !previous.response | drain;

  -- retire into the response register, lowest entry first, and a relocate
  -- only once its address beat has closed the command
  for e: entry_t do
    retiring[e] := previous.entry[e].phase = RESPOND & previous.entry[e].addressed
                   & response_free;
    if retiring[e] then
      response_free := false;
      hw.response := true;
      check_response(e);
      clear_entry(e);
    end;
  end;

  -- the address beat reaches the one relocate that is looked up and open
  if address != NO_ADDRESS then
    for e: entry_t do
      if previous.entry[e].phase != IDLE & previous.entry[e].phase != HASHING
         & !previous.entry[e].addressed then
        alias r: hw.entry[e] do
          r.addressed := true;
          if address = BAD_CLOSE then
            r.bad := true;
          else
            r.expected := key_record(0, 0);
          end;
        end;
      end;
    end;
  end;

  -- same-bucket compare, ignoring entries that retire in this cycle
  for e: entry_t do
    if hash & previous.entry[e].phase = HASHING then
      for f: entry_t do
        if f != e & previous.entry[f].phase != IDLE & previous.entry[f].phase != HASHING
           & !retiring[f] then
          hw.entry[e].behind := f;
        end;
      end;
      hw.entry[e].loc := 0;
      clear_mask(hw.entry[e].mask);
      if isundefined(hw.entry[e].behind) then
        issue(e, STEP_LOOKUP);
      else
        hw.entry[e].step := STEP_LOOKUP;
        hw.entry[e].phase := WAITING;
      end;
    end;
  end;

  -- a waiter tests the valid level of the entry it waits behind
  for e: entry_t do
    if previous.entry[e].phase = WAITING then
      if previous.entry[previous.entry[e].behind].phase = IDLE then
        undefine hw.entry[e].behind;
        hw.entry[e].phase := ISSUE;
      end;
    end;
  end;

  -- results of the last cycle
  if previous.bank_result.valid then
    take_result(previous.bank_result, previous.entry[previous.bank_result.entry]);
  end;
  if previous.pool_result.valid then
    take_result(previous.pool_result, previous.entry[previous.pool_result.entry]);
  end;
  clear_result(hw.bank_result);
  clear_result(hw.pool_result);

  -- key compare of a returned record
  for e: entry_t do
    if compare & previous.entry[e].phase = PROBING then
      alias r: hw.entry[e] do
        if r.found % 2 = r.key then
          undefine r.mask;
          switch r.op
          case OP_GET:
            respond(e, ST_HIT, r.found);
          case OP_PUT:
            undefine r.prev;
            issue(e, STEP_WRITE);
          case OP_DELETE:
            issue(e, STEP_CLEAR);
          case OP_RELOCATE:
            r.phase := ADDRESS;
          end;
        else
          -- false signature match, the walk goes on
          undefine r.found;
          undefine r.slot;
          issue(e, STEP_LOOKUP);
        end;
      end;
    end;
  end;

  -- a matched relocate waits for the level of its address
  for e: entry_t do
    if previous.entry[e].phase = ADDRESS & previous.entry[e].addressed then
      alias r: hw.entry[e] do
        if r.bad then
          respond(e, ST_BAD_LEN, NONE);
        elsif r.expected = r.found then
          undefine r.prev;
          issue(e, STEP_WRITE);
        else
          respond(e, ST_STALE, r.found);
        end;
      end;
    end;
  end;

  -- units, before new requests are accepted
  hop_free := !previous.hop.valid;
  advance_unit(hw.bank, hw.bank_result, false, hop_free);
  advance_unit(hw.pool, hw.pool_result, true, false);

  -- pool port priority, other chain, hop, tracker
  taken := false;
  if previous.pool.stage = UNIT_IDLE then
    switch event
    case OTHER_TAKES:
      hw.free[bucket] := false;
      other[bucket] := true;
      taken := true;
    case OTHER_FREES:
      hw.free[bucket] := true;
      other[bucket] := false;
      taken := true;
    case RESERVE:
      hw.reserved := 1;
      taken := true;
    case RELEASE:
      hw.reserved := 0;
      taken := true;
    case LINK_FLIPS:
      loop_tail := hw.row[hw.row[0].link].link;
      hw.row[loop_tail].link := hw.row[0].link;
      looped := true;
      taken := true;
    else
    end;
    if !taken & previous.hop.valid then
      hw.pool.stage := UNIT_READ;
      hw.pool.request := previous.hop.request;
      undefine hw.hop;
      hw.hop.valid := false;
      taken := true;
    end;
  end;

  -- tracker issue, ready taken from the unit state of the last cycle
  bank_taken := false;
  for e: entry_t do
    if previous.entry[e].phase = ISSUE then
      q := build_request(e);
      if to_pool(q) then
        if previous.pool.stage = UNIT_IDLE & !taken then
          hw.pool.stage := UNIT_READ;
          hw.pool.request := q;
          hw.entry[e].phase := BUSY;
          taken := true;
        end;
      elsif previous.bank.stage = UNIT_IDLE & !bank_taken then
        hw.bank.stage := UNIT_READ;
        hw.bank.request := q;
        hw.entry[e].phase := BUSY;
        bank_taken := true;
      end;
    end;
  end;

  -- first beat of a new command takes the lowest free entry
  if command != 0 then
    taken := false;
    for e: entry_t do
      if !taken & previous.entry[e].phase = IDLE then
        taken := true;
        chosen := e;
      end;
    end;
    alias r: hw.entry[chosen] do
      r.phase := HASHING;
      r.key := (command - 1) % 2;
      r.addressed := true;
      r.bad := false;
      if command <= 2 then
        r.op := OP_GET;
      elsif command <= 4 then
        r.op := OP_DELETE;
      elsif command <= 8 then
        r.op := OP_PUT;
        r.new_record := key_record(r.key, (command - 5) / 2);
      else
        -- one relocate, of key 0 from its first record to its second, covers
        -- every outcome, since a put can store either
        r.op := OP_RELOCATE;
        r.key := 0;
        r.new_record := key_record(0, 1);
        r.addressed := false;
      end;
    end;
    arrival[arrivals] := chosen;
    arrivals := arrivals + 1;
  end;
end;

-- A soft error in the tail's link makes the chain loop back to its first pool
-- bucket. After it only gets are sent, and deletes of the key in the bucket
-- that closes the loop, whose unlink leaves the first pool bucket linked to
-- itself. Other unlinks in a looping chain can free a bucket that the loop
-- still reaches.
function loop_delete(command: 0..9): boolean;
begin
  if !looped then return false; end;
  if command < 3 | command > 4 then return false; end;
  if hw.free[loop_tail] | other[loop_tail] then return false; end;
  if !hw.row[loop_tail].occupied[0] then return false; end;
  return hw.row[loop_tail].pointer[0] % 2 = (command - 1) % 2;
end;

-- a relocate whose lookup has started and whose address beat has not come
function open_relocate(): boolean;
begin
  return exists e: entry_t do
    hw.entry[e].phase != IDLE & hw.entry[e].phase != HASHING & !hw.entry[e].addressed
  end;
end;

function two_pool_buckets(): boolean;
begin
  if hw.row[0].link = 0 then return false; end;
  if hw.row[hw.row[0].link].link = 0 then return false; end;
  return hw.row[hw.row[hw.row[0].link].link].link = 0;
end;

-- one rule is one clock cycle, with the inputs of the cycle as its parameters
-- other chains change the pool only while the tracker is empty, since a
-- command sees the free map only in its allocation
ruleset command: 0..9; hash: boolean; compare: boolean; drain: boolean;
        event: pool_event_t; bucket: pool_id_t; address: address_t do
  rule "clock"
    -- inputs that cannot act in this state are left at their idle value, and
    -- a first beat comes only after the open command has closed
    (command = 0 | (exists e: entry_t do hw.entry[e].phase = IDLE end
                    & forall e: entry_t do hw.entry[e].phase != HASHING end
                    & forall e: entry_t do hw.entry[e].phase = IDLE | hw.entry[e].addressed end))
    & (address = NO_ADDRESS | open_relocate())
    & (!hash | exists e: entry_t do hw.entry[e].phase = HASHING end)
    & (!compare | exists e: entry_t do hw.entry[e].phase = PROBING end)
    & (!drain | hw.response)
    & (event = NO_EVENT | forall e: entry_t do hw.entry[e].phase = IDLE end)
    & (event != NO_EVENT | bucket = 1)
    & (event != OTHER_TAKES | (hw.free[bucket] & unreserved_free() > 0))
    & (event != OTHER_FREES | other[bucket])
    & (event != RESERVE | (bucket = 1 & hw.reserved = 0 & unreserved_free() > 0))
    & (event != RELEASE | (bucket = 1 & hw.reserved = 1))
    & (event != LINK_FLIPS | (bucket = 1 & !looped & two_pool_buckets()))
    & ((!looped & event != LINK_FLIPS) | command <= 2 | loop_delete(command))
  ==>
  begin
    clock(command, hash, compare, drain, event, bucket, address);
  end;
end;

-- properties

-- the chain walk stops at a bucket that no chain owns, whose row is undefined
function unowned(l: loc_t): boolean;
begin
  if l = 0 then return false; end;
  return hw.free[l] | other[l];
end;

function in_chain(b: pool_id_t): boolean;
var l: loc_t;
begin
  l := hw.row[0].link;
  for i: 1..POOL_BUCKETS do
    if l = 0 then return false; end;
    if l = b then return true; end;
    if unowned(l) then return false; end;
    l := hw.row[l].link;
  end;
  return false;
end;

function held_by_entry(b: pool_id_t): boolean;
begin
  for e: entry_t do
    alias r: hw.entry[e] do
      if r.phase = ISSUE | r.phase = BUSY then
        if r.step = STEP_APPEND & r.link = b & !in_chain(b) then return true; end;
        if (r.step = STEP_UNLINK | r.step = STEP_FREE) & r.loc = b
           & !in_chain(b) & !hw.free[b] then
          return true;
        end;
      end;
    end;
  end;
  if hw.pool_result.valid then
    if hw.pool_result.kind = BRS_INSERTED & hw.pool_result.loc = b
       & hw.entry[hw.pool_result.entry].step = STEP_ALLOC then
      return true;
    end;
  end;
  return false;
end;

function owners(b: pool_id_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if hw.free[b] then n := n + 1; end;
  if other[b] then n := n + 1; end;
  if in_chain(b) then n := n + 1; end;
  if held_by_entry(b) then n := n + 1; end;
  return n;
end;

function chain_ends(): boolean;
var l: loc_t;
begin
  l := hw.row[0].link;
  for i: 1..POOL_BUCKETS + 1 do
    if l = 0 | unowned(l) then return true; end;
    l := hw.row[l].link;
  end;
  return false;
end;

function copies(k: key_t): 0..SLOTS * (POOL_BUCKETS + 1);
var n: 0..SLOTS * (POOL_BUCKETS + 1);
    l: loc_t;
begin
  n := 0;
  l := 0;
  for i: 0..POOL_BUCKETS do
    if unowned(l) then return n; end;
    for s: slot_t do
      if hw.row[l].occupied[s] then
        if words_match(hw.row[l].pointer[s]) then
          if hw.row[l].pointer[s] % 2 = k then n := n + 1; end;
        end;
      end;
    end;
    l := hw.row[l].link;
    if l = 0 then return n; end;
  end;
  return n;
end;

invariant "at most one entry walks or changes the chain or responds"
  forall e: entry_t do forall f: entry_t do e = f | !active(e) | !active(f) end end;

invariant "chain ends unless a link flipped"
  looped | chain_ends();

invariant "a pool bucket is free or in one chain"
  forall b: pool_id_t do owners(b) = 1 end;

invariant "reservation within the free buckets"
  hw.reserved = 0 | exists b: pool_id_t do hw.free[b] end;

invariant "each key at most once in the index"
  chain_ends() -> forall k: key_t do copies(k) <= 1 end;

function tracker_empty(): boolean;
begin
  return forall e: entry_t do hw.entry[e].phase = IDLE end;
end;

-- runs the hardware on from this state, with every input given as soon as
-- it can act and no new command, and puts the state back
function drains(): boolean;
var saved_hw: hardware_t;
    saved_reference: array [key_t] of pointer_t;
    saved_arrival: array [0..ENTRIES-1] of entry_t;
    saved_arrivals: 0..ENTRIES;
    done: boolean;
begin
  saved_hw := hw;
  saved_reference := reference;
  saved_arrival := arrival;
  saved_arrivals := arrivals;

  done := tracker_empty();
  for i: 1..DRAIN_CYCLES do
    if !done then
      clock(0, exists e: entry_t do hw.entry[e].phase = HASHING end,
            exists e: entry_t do hw.entry[e].phase = PROBING end,
            hw.response, NO_EVENT, 1, open_relocate() ? GOOD_CLOSE : NO_ADDRESS);
      done := tracker_empty();
    end;
  end;

  hw := saved_hw;
  reference := saved_reference;
  arrival := saved_arrival;
  arrivals := saved_arrivals;
  return done;
end;

invariant "every command completes"
  drains();

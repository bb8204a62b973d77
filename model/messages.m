const
  ENTRIES: 2;
  FLASH_DEPTH: 2;
  POOL_SIZE: 2;
  NONE: 4;

type
  entry_t: 0..ENTRIES-1;
  key_t: 0..1;
  addr_t: 0..3;
  pointer_t: 0..NONE;
  position_t: 0..2;
  pool_count_t: 0..POOL_SIZE;

  opcode_t: enum { OP_GET, OP_PUT, OP_DELETE, OP_RELOCATE };
  status_t: enum { ST_HIT, ST_MISS, ST_INSERTED, ST_UPDATED, ST_DELETED,
                   ST_RELOCATED, ST_FULL, ST_SPILLED, ST_STALE };
  phase_t: enum { FREE, CHECKED, WAITING, WALKING, OFFERED, PROBING, RESPONDING };
  spill_t: enum { NO_SPILL, DRAINING };
  fill_t: enum { NO_FILL, AWAIT_FIRST, AWAIT_POOL };
  firmware_t: enum { FIRMWARE_IDLE, SPILL_STARTED, IMAGE_HELD, FILL_STARTED };

  entry_rec_t: record
    phase: phase_t;
    op: opcode_t;
    key: key_t;
    addr: addr_t;
    expected: addr_t;
    spilled: boolean;
    behind: entry_t;
    position: position_t;
    probe_addr: addr_t;
    status: status_t;
    pointer: pointer_t;
  end;

  probe_t: record
    valid: boolean;
    id: entry_t;
    addr: addr_t;
    stale: boolean;
  end;

  image_t: record
    bank: pointer_t;
    pool: pointer_t;
  end;

  fill_beat_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    content: pointer_t;
    stale: boolean;
    wrong: boolean;
  end;

var
  -- engine
  running: boolean;
  entry: array [entry_t] of entry_rec_t;
  bank_slot: pointer_t;
  pool_slot: pointer_t;
  other_pool: pool_count_t;
  reserved: pool_count_t;
  spilled_mark: boolean;
  spill: spill_t;
  fill: fill_t;

  -- probe port and flash
  port: probe_t;
  flash: array [0..FLASH_DEPTH-1] of probe_t;

  -- firmware and DMA
  firmware: firmware_t;
  image: image_t;
  fill_count: 0..1;
  dma_next: 0..2;
  fill_in: fill_beat_t;

  -- reference index in arrival order
  reference: array [key_t] of pointer_t;
  arrival: array [0..ENTRIES-1] of entry_t;
  arrivals: 0..ENTRIES;
  resets_left: 0..1;
  fill_errors_left: 0..1;
  stale_returns: 0..FLASH_DEPTH;

-- both keys lie in one bank bucket with one signature, and record address a
-- holds key a mod 2
function key_of(a: addr_t): key_t;
begin
  return a % 2;
end;

function chain_pool(): pool_count_t;
begin
  if pool_slot = NONE then return 0; else return 1; end;
end;

function pool_unreserved(): pool_count_t;
begin
  return POOL_SIZE - other_pool - chain_pool() - reserved;
end;

function slot_at(p: position_t): pointer_t;
begin
  if p = 0 then return bank_slot; else return pool_slot; end;
end;

function next_position(p: position_t): position_t;
begin
  if p = 0 & bank_slot != NONE then return 0; end;
  if p <= 1 & pool_slot != NONE then return 1; end;
  return 2;
end;

function index_of(k: key_t): pointer_t;
begin
  if bank_slot != NONE then
    if key_of(bank_slot) = k then return bank_slot; end;
  end;
  if pool_slot != NONE then
    if key_of(pool_slot) = k then return pool_slot; end;
  end;
  return NONE;
end;

function in_flight(e: entry_t): boolean;
begin
  if entry[e].phase = FREE then return false; end;
  return !entry[e].spilled;
end;

function linked(e: entry_t): boolean;
begin
  return entry[e].phase != FREE & entry[e].phase != CHECKED;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].phase := FREE;
end;

procedure clear_probe(i: 0..FLASH_DEPTH-1);
begin
  undefine flash[i];
  flash[i].valid := false;
end;

procedure clear_port();
begin
  undefine port;
  port.valid := false;
end;

-- keep the flash queue in one canonical order
function probe_before(a: probe_t; b: probe_t): boolean;
begin
  if !a.valid then return false; end;
  if !b.valid then return true; end;
  if a.stale != b.stale then return a.stale; end;
  if a.id != b.id then return a.id < b.id; end;
  return a.addr < b.addr;
end;

procedure sort_flash();
var swap: probe_t;
begin
  if probe_before(flash[1], flash[0]) then
    swap := flash[0];
    flash[0] := flash[1];
    flash[1] := swap;
  end;
end;

procedure set_slot(p: position_t; value: pointer_t);
begin
  if p = 0 then bank_slot := value; else pool_slot := value; end;
end;

-- lookup result applied in one read-modify-write
procedure act(e: entry_t; found: boolean);
var stored: pointer_t;
begin
  alias r: entry[e] do
    if found then stored := slot_at(r.position); else stored := NONE; end;
    r.pointer := NONE;
    switch r.op
    case OP_GET:
      if found then r.status := ST_HIT; r.pointer := stored; else r.status := ST_MISS; end;
    case OP_PUT:
      if found then
        r.status := ST_UPDATED;
        r.pointer := stored;
        set_slot(r.position, r.addr);
      elsif bank_slot = NONE then
        r.status := ST_INSERTED;
        r.pointer := r.addr;
        bank_slot := r.addr;
      elsif pool_slot != NONE then
        error "a chain of two slots is full with one key";
      elsif pool_unreserved() > 0 then
        r.status := ST_INSERTED;
        r.pointer := r.addr;
        pool_slot := r.addr;
      else
        r.status := ST_FULL;
      end;
    case OP_DELETE:
      if found then
        r.status := ST_DELETED;
        r.pointer := stored;
        set_slot(r.position, NONE);
      else
        r.status := ST_MISS;
      end;
    case OP_RELOCATE:
      if !found then
        r.status := ST_MISS;
      elsif stored = r.expected then
        r.status := ST_RELOCATED;
        r.pointer := stored;
        set_slot(r.position, r.addr);
      else
        r.status := ST_STALE;
        r.pointer := stored;
      end;
    end;
    undefine r.position;
    undefine r.probe_addr;
    r.phase := RESPONDING;
  end;
end;

-- answer of a sequential index in arrival order
procedure check_response(e: entry_t);
var k: key_t;
begin
  alias r: entry[e] do
    assert arrivals > 0 & arrival[0] = e "same-bucket response out of arrival order";
    if r.spilled then
      assert r.status = ST_SPILLED & r.pointer = NONE "command after the mark not answered spilled";
    else
      assert r.status != ST_SPILLED "command before the mark answered spilled";
      k := r.key;
      switch r.op
      case OP_GET:
        if reference[k] != NONE then
          assert r.status = ST_HIT & r.pointer = reference[k] "get answer";
        else
          assert r.status = ST_MISS & r.pointer = NONE "get answer";
        end;
      case OP_PUT:
        if reference[k] != NONE then
          assert r.status = ST_UPDATED & r.pointer = reference[k] "put answer";
          reference[k] := r.addr;
        elsif r.status = ST_FULL then
          assert reference[1 - k] != NONE & r.pointer = NONE "full with a free bank slot";
        else
          assert r.status = ST_INSERTED & r.pointer = r.addr "put answer";
          reference[k] := r.addr;
        end;
      case OP_DELETE:
        if reference[k] != NONE then
          assert r.status = ST_DELETED & r.pointer = reference[k] "delete answer";
          reference[k] := NONE;
        else
          assert r.status = ST_MISS & r.pointer = NONE "delete answer";
        end;
      case OP_RELOCATE:
        if reference[k] = NONE then
          assert r.status = ST_MISS & r.pointer = NONE "relocate answer";
        elsif reference[k] = r.expected then
          assert r.status = ST_RELOCATED & r.pointer = reference[k] "relocate answer";
          reference[k] := r.addr;
        else
          assert r.status = ST_STALE & r.pointer = reference[k] "late relocate not stale";
        end;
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

procedure finish_fill();
begin
  reserved := 0;
  spilled_mark := false;
  fill := NO_FILL;
  firmware := FIRMWARE_IDLE;
  undefine image;
  undefine dma_next;
  undefine fill_count;
  for k: key_t do
    assert index_of(k) = reference[k] "fill does not restore the index";
  end;
end;

-- A fill error empties the range again and returns its pool bucket, so that
-- firmware can start the same fill from the state that the spill left.
procedure fail_fill();
begin
  bank_slot := NONE;
  pool_slot := NONE;
  reserved := 0;
  fill := NO_FILL;
  firmware := IMAGE_HELD;
  undefine dma_next;
  assert spilled_mark "fill error cleared the spilled mark";
end;

startstate
begin
  running := true;
  for e: entry_t do clear_entry(e); end;
  bank_slot := NONE;
  pool_slot := NONE;
  other_pool := 0;
  reserved := 0;
  spilled_mark := false;
  spill := NO_SPILL;
  fill := NO_FILL;

  clear_port();
  for i: 0..FLASH_DEPTH-1 do clear_probe(i); end;

  firmware := FIRMWARE_IDLE;
  undefine image;
  undefine fill_count;
  undefine dma_next;
  undefine fill_in;
  fill_in.valid := false;

  for k: key_t do reference[k] := NONE; end;
  undefine arrival;
  arrivals := 0;
  resets_left := 1;
  fill_errors_left := 1;
  stale_returns := 0;
end;

-- command taken and range checked

ruleset e: entry_t; op: opcode_t; k: key_t; v: 0..1 do
  rule "command taken"
    running & entry[e].phase = FREE
    & forall f: entry_t do f >= e | entry[f].phase != FREE end
    & forall f: entry_t do entry[f].phase != CHECKED end
    & (v = 0 | op = OP_PUT | op = OP_RELOCATE)
  ==>
  begin
    -- a command after the mark is answered from its range check alone
    alias r: entry[e] do
      r.spilled := spilled_mark;
      if !spilled_mark then
        r.op := op;
        r.key := k;
        if op = OP_PUT then
          r.addr := k + 2 * v;
        elsif op = OP_RELOCATE then
          r.expected := k + 2 * v;
          r.addr := k + 2 * (1 - v);
        end;
      end;
      r.phase := CHECKED;
    end;
    arrival[arrivals] := e;
    arrivals := arrivals + 1;
  end;
end;

ruleset e: entry_t do

-- same-bucket link, then a wait on the valid of the older entry

  rule "tracker links"
    entry[e].phase = CHECKED
  ==>
  begin
    for f: entry_t do
      if f != e & linked(f) then entry[e].behind := f; end;
    end;
    entry[e].phase := WAITING;
  end;

  rule "waiter starts"
    entry[e].phase = WAITING & isundefined(entry[e].behind)
  ==>
  begin
    if entry[e].spilled then
      entry[e].status := ST_SPILLED;
      entry[e].pointer := NONE;
      entry[e].phase := RESPONDING;
    else
      entry[e].position := 0;
      entry[e].phase := WALKING;
    end;
  end;

-- chain walk

  rule "walk issues probe"
    entry[e].phase = WALKING & next_position(entry[e].position) < 2
    & !port.valid
  ==>
  begin
    alias r: entry[e] do
      r.position := next_position(r.position);
      r.probe_addr := slot_at(r.position);
      port.valid := true;
      port.id := e;
      port.addr := r.probe_addr;
      port.stale := false;
      r.phase := OFFERED;
    end;
  end;

  rule "walk ends without match"
    entry[e].phase = WALKING & next_position(entry[e].position) = 2
  ==>
  begin
    act(e, false);
  end;

  rule "response sent"
    entry[e].phase = RESPONDING
  ==>
  begin
    check_response(e);
    clear_entry(e);

    -- a waiter samples the valid level in the next cycle, before the entry
    -- can be taken again, so it is released here
    for f: entry_t do
      if entry[f].phase = WAITING & !isundefined(entry[f].behind) then
        if entry[f].behind = e then undefine entry[f].behind; end;
      end;
    end;
  end;
end;

-- flash takes the probe at the port when it has room, and only then does the
-- entry wait for its record

rule "flash takes probe"
  running & port.valid & !flash[FLASH_DEPTH-1].valid
==>
begin
  if entry[port.id].phase = OFFERED then entry[port.id].phase := PROBING; end;
  flash[FLASH_DEPTH-1] := port;
  sort_flash();
  clear_port();
end;

-- record returns, in any order

ruleset i: 0..FLASH_DEPTH-1 do
  rule "flash returns record"
    running & flash[i].valid
  ==>
  var returned: probe_t;
      taken: boolean;
      held: boolean;
  begin
    returned := flash[i];
    clear_probe(i);
    taken := false;

    alias r: entry[returned.id] do
      if r.phase = PROBING then
        taken := r.probe_addr = returned.addr;
      end;

      -- a return from before the reset stands in for the probe in flash, whose
      -- own return is then the one drained
      if taken & returned.stale then
        held := false;
        for j: 0..FLASH_DEPTH-1 do
          if flash[j].valid & !held then
            if !flash[j].stale & flash[j].id = returned.id & flash[j].addr = returned.addr then
              flash[j].stale := true;
              held := true;
            end;
          end;
        end;
        assert held "record taken for a probe that flash does not hold";
      end;
      sort_flash();

      if taken then
        assert returned.addr = r.probe_addr "record of another address compared";
        if key_of(returned.addr) = r.key then
          act(returned.id, true);
        else
          r.position := r.position + 1;
          undefine r.probe_addr;
          r.phase := WALKING;
        end;
      else
        assert stale_returns > 0 "more returns drained than probes lost to the reset";
        stale_returns := stale_returns - 1;
      end;
    end;
  end;
end;

-- spill

rule "firmware starts spill"
  running & firmware = FIRMWARE_IDLE & !spilled_mark
==>
begin
  spilled_mark := true;
  spill := DRAINING;
  firmware := SPILL_STARTED;
end;

rule "spill images bucket"
  spill = DRAINING & forall e: entry_t do !in_flight(e) end
==>
begin
  for e: entry_t do
    assert entry[e].phase = FREE | entry[e].spilled
      "bucket imaged while a command checked before the mark is in flight";
  end;
  for k: key_t do
    assert index_of(k) = reference[k] "image differs from the reference";
  end;
  image.bank := bank_slot;
  image.pool := pool_slot;
  fill_count := chain_pool();
  bank_slot := NONE;
  pool_slot := NONE;
  spill := NO_SPILL;
  firmware := IMAGE_HELD;
end;

-- fill

rule "firmware starts fill"
  running & firmware = IMAGE_HELD
==>
begin
  if pool_unreserved() >= fill_count then
    reserved := fill_count;
    fill := AWAIT_FIRST;
    dma_next := 0;
    firmware := FILL_STARTED;
  else
    assert spilled_mark & fill = NO_FILL & reserved = 0 "refused fill left state behind";
  end;
end;

-- a wrong beat is an image out of order or a chain beyond the reservation
ruleset wrong: boolean do
rule "DMA presents fill beat"
  firmware = FILL_STARTED & !fill_in.valid & dma_next < 2
  & (!wrong | fill_errors_left > 0)
==>
begin
  if wrong then fill_errors_left := fill_errors_left - 1; end;
  fill_in.valid := true;
  fill_in.stale := false;
  fill_in.wrong := wrong;
  if dma_next = 0 then
    fill_in.first := true;
    fill_in.content := image.bank;
    fill_in.last := image.pool = NONE;
    if fill_in.last then dma_next := 2; else dma_next := 1; end;
  else
    fill_in.first := false;
    fill_in.content := image.pool;
    fill_in.last := true;
    dma_next := 2;
  end;
end;
end;

rule "engine takes fill beat"
  running & fill_in.valid & fill != NO_FILL
==>
begin
  for e: entry_t do
    assert !in_flight(e) "fill beat while a command of the range is in flight";
  end;
  if fill = AWAIT_FIRST then
    if !fill_in.first then
      if !fill_in.stale then error "live fill beat dropped"; end;
    else
      if fill_in.stale then error "fill from before the reset taken"; end;
      assert bank_slot = NONE & pool_slot = NONE "fill into a bucket that is not empty";
      if fill_in.wrong then
        fail_fill();
      else
        bank_slot := fill_in.content;
        if fill_in.last then
          finish_fill();
        else
          fill := AWAIT_POOL;
        end;
      end;
    end;
  else
    if fill_in.first then error "first beat inside a fill"; end;
    if !fill_in.last then error "image longer than its chain"; end;
    if fill_in.wrong then
      fail_fill();
    else
      assert reserved > 0 "pool bucket of a fill not reserved";
      reserved := reserved - 1;
      pool_slot := fill_in.content;
      finish_fill();
    end;
  end;
  undefine fill_in;
  fill_in.valid := false;
end;

-- other ranges take and free pool buckets, only between commands of this
-- bucket, since a command sees the pool only in its read-modify-write
rule "other range takes pool bucket"
  running & pool_unreserved() > 0 & forall e: entry_t do entry[e].phase = FREE end
==>
begin
  other_pool := other_pool + 1;
end;

rule "other range frees pool bucket"
  running & other_pool > 0 & forall e: entry_t do entry[e].phase = FREE end
==>
begin
  other_pool := other_pool - 1;
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  running := false;

  for e: entry_t do clear_entry(e); end;
  bank_slot := NONE;
  pool_slot := NONE;
  other_pool := 0;
  reserved := 0;
  spilled_mark := false;
  spill := NO_SPILL;
  fill := NO_FILL;

  -- the probe at the port is withdrawn, and those in flash come back stale
  clear_port();
  for i: 0..FLASH_DEPTH-1 do
    if flash[i].valid then
      flash[i].stale := true;
      stale_returns := stale_returns + 1;
    end;
  end;
  sort_flash();

  undefine arrival;
  arrivals := 0;
  for k: key_t do reference[k] := NONE; end;

  -- firmware cancels the fill transfer, but a beat on the wire after the
  -- first one cannot be withdrawn and stays there
  firmware := FIRMWARE_IDLE;
  undefine image;
  undefine fill_count;
  undefine dma_next;
  if fill_in.valid & !fill_in.first then
    fill_in.stale := true;
  else
    undefine fill_in;
    fill_in.valid := false;
  end;
end;

rule "bucket clear ends"
  !running
==>
begin
  running := true;
end;

-- properties

invariant "pool buckets accounted"
  other_pool + chain_pool() + reserved <= POOL_SIZE;

invariant "each key at most once in the index"
  bank_slot = NONE | pool_slot = NONE | key_of(bank_slot) != key_of(pool_slot);

invariant "index equals the reference between commands"
  spilled_mark
  | (exists e: entry_t do entry[e].phase = RESPONDING & !entry[e].spilled end)
  | forall k: key_t do index_of(k) = reference[k] end;

function walks(e: entry_t): boolean;
begin
  return entry[e].phase = WALKING | entry[e].phase = OFFERED | entry[e].phase = PROBING;
end;

invariant "one command walks the bucket"
  forall e: entry_t do forall f: entry_t do
    e = f | !walks(e) | !walks(f)
  end end;

-- probes lost to the reset aside
invariant "two probes in flight never share an id"
  forall i: 0..FLASH_DEPTH-1 do
    !flash[i].valid | flash[i].stale
    | ((!port.valid | port.id != flash[i].id)
       & forall j: 0..FLASH_DEPTH-1 do
           j = i | !flash[j].valid | flash[j].stale | flash[j].id != flash[i].id
         end)
  end;

invariant "every lost probe drained"
  flash[0].valid | stale_returns = 0;

liveness "commands answered and the range filled again"
  !spilled_mark & firmware = FIRMWARE_IDLE & forall e: entry_t do entry[e].phase = FREE end;

-- SIZES
const
  BANKS: 2;
  INDEXES: 2;             -- blocks per bank
  BLOCKS: 4;
  PORTS: 2;
  IDS: 4;                 -- packet numbers per port, modulo
  DESC_SLOTS: 2;          -- descriptor FIFO entries, also the number of chains
  WALK_QUEUE: 1;
  LINK_QUEUE: 3;          -- link SRAM write queue entries
  PF_QUEUE: 2;            -- prefetch reads waiting for a link read slot
  -- Writes are decided first. The earliest write edge (WRITE_BASE + 1) is the latest
  -- read edge (READ_LEAD), and a read decided in the same cycle sees that write.
  WRITE_BASE: 2;          -- beat 0 written at WRITE_BASE + hops edges after the decision
  READ_LEAD: 3;           -- beat 0 read at READ_LEAD - hops edges after the decision
  FREE_DELAY: 1;          -- latest read edge less earliest write edge, plus one
  HORIZON: 5;             -- latest edge any decision reserves
  -- Extra cycles from a packet's last grant to its end. One is the least that keeps
  -- the first read of a far bank from landing ahead of the write.
  COMMIT_WAIT: 1;
  PACKETS: 4;             -- packets in one trace, so that the checker ends
  STALL_LIMIT: 8;         -- cycles without progress while draining

type
  bank_t: 0..BANKS-1;
  index_t: 0..INDEXES-1;
  block_t: 0..BLOCKS-1;
  port_t: 0..PORTS-1;
  id_t: 0..IDS-1;
  size_t: 1..2;           -- blocks of a packet
  beat_t: 0..1;
  slot_t: 0..HORIZON;
  access_t: enum { IDLE, READ, WRITE };
  field_t: enum { NEXT, FREE, CHAIN };
  arrival_t: enum { NONE, SHORT, LONG, BAD };
  free_t: enum { ENDED, KNOWN, PENDING };
  refill_t: enum { QUIET, WAITING, READING };

  tag_t: record           -- what a data word must hold
    port: port_t;
    id: id_t;
    seq: 0..1;
  end;

  desc_t: record
    first: block_t;
    blocks: size_t;
    id: id_t;
  end;

  access_rec: record
    kind: access_t;
    block: block_t;
    beat: beat_t;
    tag: tag_t;
  end;

  link_t: record
    next: block_t;
    free_next: 0..INDEXES;  -- INDEXES ends the list
    chain: desc_t;
  end;

  queued_t: record
    index: index_t;
    field: field_t;
    next: block_t;
    free_next: 0..INDEXES;
    chain: desc_t;
  end;

  fifo_entry_t: record
    pending: boolean;       -- slot waits for its prefetch answer
    desc: desc_t;
  end;

  walk_entry_t: record
    desc: desc_t;
    drop: boolean;
  end;

var
  cycle_odd: boolean;
  packets_left: 0..PACKETS;
  stall: 0..STALL_LIMIT;
  moved: boolean;           -- something advanced in this cycle
  priority: port_t;         -- walker that wins a shared bank or link port

  -- BANKS
  timeline: array [bank_t] of array [slot_t] of access_rec;
  data: array [block_t] of array [beat_t] of tag_t;
  link: array [block_t] of link_t;
  link_queue: array [bank_t] of array [0..LINK_QUEUE-1] of queued_t;
  link_queue_count: array [bank_t] of 0..LINK_QUEUE;
  link_port_busy: array [bank_t] of boolean;

  -- FREE LISTS
  free_head_valid: array [bank_t] of boolean;
  free_head: array [bank_t] of index_t;
  free_next_state: array [bank_t] of free_t;
  free_next: array [bank_t] of index_t;
  refill: array [bank_t] of refill_t;
  refill_entry: array [bank_t] of index_t;
  refill_to_head: array [bank_t] of boolean;
  refill_value: array [bank_t] of 0..INDEXES;
  free_pipe: array [0..FREE_DELAY-1] of array [port_t] of record
    valid: boolean;
    block: block_t;
  end;

  -- PARTITIONS
  staging: array [port_t] of record
    active: boolean;
    kind: arrival_t;
    id: id_t;
    done: 0..2;
    wait: 0..COMMIT_WAIT;
    first: block_t;
    last: block_t;
  end;
  next_id: array [port_t] of id_t;
  bus_taken: array [port_t] of boolean;  -- beat 1 of the last grant uses the next slot
  discard_waiting: array [port_t] of boolean;
  discard: array [port_t] of desc_t;
  fifo: array [port_t] of array [0..DESC_SLOTS-1] of fifo_entry_t;
  fifo_count: array [port_t] of 0..DESC_SLOTS;
  linked: array [port_t] of 0..BLOCKS;
  recent_first: array [port_t] of array [0..DESC_SLOTS-1] of block_t;  -- oldest first
  recent_count: array [port_t] of 0..DESC_SLOTS;
  pf_queue: array [port_t] of array [0..PF_QUEUE-1] of record
    block: block_t;
    slot: 0..DESC_SLOTS-1;
  end;
  pf_count: array [port_t] of 0..PF_QUEUE;
  pf_answer: array [port_t] of record
    valid: boolean;
    desc: desc_t;
    age: 0..1;
  end;
  requested: array [port_t] of array [0..WALK_QUEUE-1] of desc_t;
  requested_count: array [port_t] of 0..WALK_QUEUE;

  -- WALKERS
  walk_queue: array [port_t] of array [0..WALK_QUEUE-1] of walk_entry_t;
  walk_count: array [port_t] of 0..WALK_QUEUE;
  walker: array [port_t] of record
    active: boolean;
    entry: walk_entry_t;
    block: block_t;
    seq: 0..1;
    loop: 0..2;             -- cycles until the next pointer is in its register
    next: block_t;
  end;

  -- CHECKS
  owner_free: array [block_t] of boolean;
  owner: array [block_t] of tag_t;
  committed: array [port_t] of array [0..BLOCKS-1] of id_t;
  committed_count: array [port_t] of 0..BLOCKS;

-- HELPERS
function bank_of(block: block_t): bank_t;
begin
  return block / INDEXES;
end;

function index_of(block: block_t): index_t;
begin
  return block % INDEXES;
end;

function hops(bank: bank_t; port: port_t): 1..BANKS;
begin
  if bank >= port then return bank - port + 1; else return port - bank + 1; endif;
end;

function beats_of(kind: arrival_t; seq: 0..1): 1..2;
begin
  if kind = LONG & seq = 0 then return 2; endif;
  return 1;
end;

function blocks_of(kind: arrival_t): size_t;
begin
  if kind = LONG then return 2; endif;
  return 1;
end;

function edges_free(bank: bank_t; edge: slot_t; beats: 1..2): boolean;
begin
  if timeline[bank][edge].kind != IDLE then return false; endif;
  if beats = 2 then
    if edge + 1 > HORIZON then return false; endif;
    if timeline[bank][edge+1].kind != IDLE then return false; endif;
  endif;
  return true;
end;

procedure reserve(bank: bank_t; edge: slot_t; kind: access_t; block: block_t; beat: beat_t; tag: tag_t);
begin
  assert timeline[bank][edge].kind = IDLE "two accesses on one bank edge";
  timeline[bank][edge].kind := kind;
  timeline[bank][edge].block := block;
  timeline[bank][edge].beat := beat;
  timeline[bank][edge].tag := tag;
end;

-- LINK SRAM WRITE QUEUE
procedure enqueue_link(bank: bank_t; entry: queued_t);
begin
  assert link_queue_count[bank] < LINK_QUEUE "link write queue overflow";
  link_queue[bank][link_queue_count[bank]] := entry;
  link_queue_count[bank] := link_queue_count[bank] + 1;
end;

procedure queue_next(block: block_t; value: block_t);
var entry: queued_t;
begin
  undefine entry;
  entry.index := index_of(block);
  entry.field := NEXT;
  entry.next := value;
  enqueue_link(bank_of(block), entry);
end;

procedure queue_free(block: block_t; value: 0..INDEXES);
var entry: queued_t;
begin
  undefine entry;
  entry.index := index_of(block);
  entry.field := FREE;
  entry.free_next := value;
  enqueue_link(bank_of(block), entry);
end;

procedure queue_chain(block: block_t; value: desc_t);
var entry: queued_t;
begin
  undefine entry;
  entry.index := index_of(block);
  entry.field := CHAIN;
  entry.chain := value;
  enqueue_link(bank_of(block), entry);
end;

procedure write_link_head(bank: bank_t);
var entry: queued_t; block: block_t;
begin
  if link_queue_count[bank] > 0 then
    entry := link_queue[bank][0];
    block := bank * INDEXES + entry.index;
    switch entry.field
    case NEXT: link[block].next := entry.next;
    case FREE: link[block].free_next := entry.free_next;
    case CHAIN: link[block].chain := entry.chain;
    endswitch;
    for i: 1..LINK_QUEUE-1 do
      if i < link_queue_count[bank] then
        link_queue[bank][i-1] := link_queue[bank][i];
      else
        undefine link_queue[bank][i-1];
      endif;
    endfor;
    undefine link_queue[bank][LINK_QUEUE-1];
    link_queue_count[bank] := link_queue_count[bank] - 1;
  endif;
end;

-- A read takes the newest queued value of its field, else the SRAM.
function read_next(block: block_t): block_t;
var value: block_t; found: boolean;
begin
  found := false;
  for i: 0..LINK_QUEUE-1 do
    if i < link_queue_count[bank_of(block)] then
      if link_queue[bank_of(block)][i].index = index_of(block) & link_queue[bank_of(block)][i].field = NEXT then
        value := link_queue[bank_of(block)][i].next;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    value := link[block].next;
  endif;
  return value;
end;

function read_free(block: block_t): 0..INDEXES;
var value: 0..INDEXES; found: boolean;
begin
  found := false;
  for i: 0..LINK_QUEUE-1 do
    if i < link_queue_count[bank_of(block)] then
      if link_queue[bank_of(block)][i].index = index_of(block) & link_queue[bank_of(block)][i].field = FREE then
        value := link_queue[bank_of(block)][i].free_next;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    value := link[block].free_next;
  endif;
  return value;
end;

function read_chain(block: block_t): desc_t;
var value: desc_t; found: boolean;
begin
  found := false;
  for i: 0..LINK_QUEUE-1 do
    if i < link_queue_count[bank_of(block)] then
      if link_queue[bank_of(block)][i].index = index_of(block) & link_queue[bank_of(block)][i].field = CHAIN then
        value := link_queue[bank_of(block)][i].chain;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    value := link[block].chain;
  endif;
  return value;
end;

-- FREE LISTS
function read_pending(block: block_t; beat: beat_t): boolean;
begin
  for e: slot_t do
    if timeline[bank_of(block)][e].kind = READ then
      if timeline[bank_of(block)][e].block = block & timeline[bank_of(block)][e].beat = beat then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_free(block: block_t);
var bank: bank_t;
begin
  moved := true;
  bank := bank_of(block);
  assert !owner_free[block] "block freed twice";
  owner_free[block] := true;
  undefine owner[block];
  for beat: beat_t do
    if !read_pending(block, beat) then
      undefine data[block][beat];
    endif;
  endfor;
  undefine link[block].next;
  undefine link[block].chain;
  if free_head_valid[bank] then
    queue_free(block, free_head[bank]);
    free_next[bank] := free_head[bank];
    free_next_state[bank] := KNOWN;
    refill[bank] := QUIET;
    undefine refill_entry[bank];
    refill_to_head[bank] := false;
  else
    queue_free(block, INDEXES);
    free_next_state[bank] := ENDED;
    undefine free_next[bank];
    refill[bank] := QUIET;
    undefine refill_entry[bank];
    refill_to_head[bank] := false;
  endif;
  free_head[bank] := index_of(block);
  free_head_valid[bank] := true;
  undefine refill_value[bank];
end;

procedure pop_free(bank: bank_t; tag: tag_t);
var block: block_t;
begin
  moved := true;
  block := bank * INDEXES + free_head[bank];
  assert owner_free[block] "block held twice";
  owner_free[block] := false;
  owner[block] := tag;
  switch free_next_state[bank]
  case KNOWN:
    free_head[bank] := free_next[bank];
    undefine free_next[bank];
    free_next_state[bank] := PENDING;
    refill[bank] := WAITING;
    refill_entry[bank] := free_head[bank];
    refill_to_head[bank] := false;
  case ENDED:
    free_head_valid[bank] := false;
    undefine free_head[bank];
  case PENDING:
    -- the answer in flight now names the head
    free_head_valid[bank] := false;
    undefine free_head[bank];
    refill_to_head[bank] := true;
  endswitch;
end;

procedure refill_answer(bank: bank_t; value: 0..INDEXES);
begin
  if refill_to_head[bank] then
    if value = INDEXES then
      free_next_state[bank] := ENDED;
    else
      free_head[bank] := value;
      free_head_valid[bank] := true;
      refill[bank] := WAITING;
      refill_entry[bank] := value;
      refill_to_head[bank] := false;
      return;
    endif;
  else
    if value = INDEXES then
      free_next_state[bank] := ENDED;
    else
      free_next_state[bank] := KNOWN;
      free_next[bank] := value;
    endif;
  endif;
  refill[bank] := QUIET;
  undefine refill_entry[bank];
  refill_to_head[bank] := false;
end;

-- PARTITION QUEUES
procedure walk_push(port: port_t; desc: desc_t; drop: boolean);
begin
  moved := true;
  assert walk_count[port] < WALK_QUEUE "walker queue overflow";
  walk_queue[port][walk_count[port]].desc := desc;
  walk_queue[port][walk_count[port]].drop := drop;
  walk_count[port] := walk_count[port] + 1;
end;

procedure commit(port: port_t; desc: desc_t);
var target: block_t;
begin
  moved := true;
  committed[port][committed_count[port]] := desc.id;
  committed_count[port] := committed_count[port] + 1;
  if fifo_count[port] < DESC_SLOTS & linked[port] = 0 then
    fifo[port][fifo_count[port]].pending := false;
    fifo[port][fifo_count[port]].desc := desc;
    fifo_count[port] := fifo_count[port] + 1;
  else
    -- chain into the first block of the packet DESC_SLOTS places ahead
    assert recent_count[port] = DESC_SLOTS "chain target unknown";
    target := recent_first[port][0];
    queue_chain(target, desc);
    linked[port] := linked[port] + 1;
  endif;
  if recent_count[port] = DESC_SLOTS then
    for i: 1..DESC_SLOTS-1 do
      recent_first[port][i-1] := recent_first[port][i];
    endfor;
    recent_first[port][DESC_SLOTS-1] := desc.first;
  else
    recent_first[port][recent_count[port]] := desc.first;
    recent_count[port] := recent_count[port] + 1;
  endif;
end;

procedure fifo_pop(port: port_t);
begin
  for i: 1..DESC_SLOTS-1 do
    if i < fifo_count[port] then
      fifo[port][i-1] := fifo[port][i];
    else
      undefine fifo[port][i-1];
    endif;
  endfor;
  undefine fifo[port][DESC_SLOTS-1];
  fifo_count[port] := fifo_count[port] - 1;
end;

procedure head_request(port: port_t);
var desc: desc_t;
begin
  moved := true;
  desc := fifo[port][0].desc;
  fifo_pop(port);
  requested[port][requested_count[port]] := desc;
  requested_count[port] := requested_count[port] + 1;
  if linked[port] > 0 then
    assert pf_count[port] < PF_QUEUE "prefetch queue overflow";
    pf_queue[port][pf_count[port]].block := desc.first;
    pf_queue[port][pf_count[port]].slot := fifo_count[port];
    pf_count[port] := pf_count[port] + 1;
    fifo[port][fifo_count[port]].pending := true;
    undefine fifo[port][fifo_count[port]].desc;
    fifo_count[port] := fifo_count[port] + 1;
    linked[port] := linked[port] - 1;
  endif;
end;

procedure grant(port: port_t);
var desc: desc_t;
begin
  desc := requested[port][0];
  for i: 0..WALK_QUEUE-1 do
    if i + 1 < requested_count[port] then
      requested[port][i] := requested[port][i+1];
    else
      undefine requested[port][i];
    endif;
  endfor;
  requested_count[port] := requested_count[port] - 1;
  walk_push(port, desc, false);
end;

-- WALKERS
procedure walker_take(port: port_t);
begin
  if !walker[port].active & walk_count[port] > 0 then
    walker[port].entry := walk_queue[port][0];
    for i: 0..WALK_QUEUE-1 do
      if i + 1 < walk_count[port] then
        walk_queue[port][i] := walk_queue[port][i+1];
      else
        undefine walk_queue[port][i];
      endif;
    endfor;
    walk_count[port] := walk_count[port] - 1;
    if !walker[port].entry.drop then
      assert committed_count[port] > 0 & committed[port][0] = walker[port].entry.desc.id "packet out of order";
      for i: 1..BLOCKS-1 do
        if i < committed_count[port] then
          committed[port][i-1] := committed[port][i];
        else
          undefine committed[port][i-1];
        endif;
      endfor;
      undefine committed[port][BLOCKS-1];
      committed_count[port] := committed_count[port] - 1;
    endif;
    walker[port].active := true;
    walker[port].block := walker[port].entry.desc.first;
    walker[port].seq := 0;
    walker[port].loop := 0;
    undefine walker[port].next;
  endif;
end;

-- One walker decision: place the block's reads, read its next pointer, free it.
procedure walker_step(port: port_t);
var bank: bank_t; edge: slot_t; beats: 1..2; tag: tag_t; last: boolean; kind: arrival_t;
begin
  if !walker[port].active | walker[port].loop != 0 then
    return;
  endif;
  bank := bank_of(walker[port].block);
  last := walker[port].seq + 1 = walker[port].entry.desc.blocks;
  if walker[port].entry.desc.blocks = 2 then kind := LONG; else kind := SHORT; endif;
  beats := beats_of(kind, walker[port].seq);
  edge := READ_LEAD - hops(bank, port);
  if !walker[port].entry.drop & !edges_free(bank, edge, beats) then
    return;
  endif;
  if !last & link_port_busy[bank] then
    return;
  endif;

  if !walker[port].entry.drop then
    tag.port := port;
    tag.id := walker[port].entry.desc.id;
    tag.seq := walker[port].seq;
    for beat: 0..1 do
      if beat < beats then
        reserve(bank, edge + beat, READ, walker[port].block, beat, tag);
      endif;
    endfor;
  endif;

  moved := true;
  assert !owner_free[walker[port].block] "walker reads a free block";
  assert owner[walker[port].block].port = port & owner[walker[port].block].id = walker[port].entry.desc.id & owner[walker[port].block].seq = walker[port].seq "walker reads another packet's block";
  free_pipe[FREE_DELAY-1][port].valid := true;
  free_pipe[FREE_DELAY-1][port].block := walker[port].block;

  if last then
    walker[port].active := false;
    undefine walker[port].entry;
    undefine walker[port].block;
    walker[port].seq := 0;
    walker[port].loop := 0;
    undefine walker[port].next;
  else
    link_port_busy[bank] := true;
    walker[port].next := read_next(walker[port].block);
    walker[port].loop := 2;
  endif;
end;

-- Only the newest fifo_count first blocks can become chain targets while nothing is linked.
procedure trim_recent(port: port_t);
var keep: 0..DESC_SLOTS; drop: 0..DESC_SLOTS;
begin
  if linked[port] = 0 & recent_count[port] > fifo_count[port] then
    keep := fifo_count[port];
    drop := recent_count[port] - keep;
    for i: 0..DESC_SLOTS-1 do
      if i < keep then
        recent_first[port][i] := recent_first[port][i + drop];
      else
        undefine recent_first[port][i];
      endif;
    endfor;
    recent_count[port] := keep;
  endif;
end;

-- Packet numbers restart when a port holds nothing, which keeps equal states equal.
procedure renumber(port: port_t);
begin
  if staging[port].active | discard_waiting[port] | committed_count[port] > 0 | walker[port].active | walk_count[port] > 0 | fifo_count[port] > 0 | requested_count[port] > 0 then
    return;
  endif;
  for k: block_t do
    if !owner_free[k] then
      if owner[k].port = port then return; endif;
    endif;
  endfor;
  for b: bank_t do
    for e: slot_t do
      if timeline[b][e].kind != IDLE then
        if timeline[b][e].tag.port = port then return; endif;
      endif;
    endfor;
  endfor;
  next_id[port] := 0;
end;

-- Nothing left in the pipeline.
function idle(): boolean;
begin
  for k: block_t do
    if !owner_free[k] then return false; endif;
  endfor;
  for p: port_t do
    if staging[p].active | fifo_count[p] > 0 | linked[p] > 0 | walk_count[p] > 0 | walker[p].active then
      return false;
    endif;
  endfor;
  return true;
end;

-- ALLOCATOR
-- A bank is usable when the port wants a block, its bus is free, the bank has a free
-- block and the write's edges hold no write. No read is placed that far ahead.
function usable(port: port_t; bank: bank_t): boolean;
var edge: slot_t; beats: 1..2;
begin
  if !staging[port].active | staging[port].done >= blocks_of(staging[port].kind) then
    return false;
  endif;
  -- no grant right after a two-beat grant, whose second beat holds the port's bus
  if bus_taken[port] | !free_head_valid[bank] then
    return false;
  endif;
  beats := beats_of(staging[port].kind, staging[port].done);
  edge := WRITE_BASE + hops(bank, port);
  for beat: 0..1 do
    if beat < beats then
      assert timeline[bank][edge + beat].kind != READ "write waits for a read";
    endif;
  endfor;
  return edges_free(bank, edge, beats);
end;

procedure allocate(port: port_t; bank: bank_t; var granted_two: array [port_t] of boolean; var popped: array [bank_t] of boolean);
var edge: slot_t; beats: 1..2; block: block_t; tag: tag_t;
begin
  beats := beats_of(staging[port].kind, staging[port].done);
  edge := WRITE_BASE + hops(bank, port);
  block := bank * INDEXES + free_head[bank];
  tag.port := port;
  tag.id := staging[port].id;
  tag.seq := staging[port].done;
  pop_free(bank, tag);
  popped[bank] := true;
  for beat: 0..1 do
    if beat < beats then
      reserve(bank, edge + beat, WRITE, block, beat, tag);
    endif;
  endfor;
  if staging[port].done = 0 then
    staging[port].first := block;
  else
    queue_next(staging[port].last, block);
  endif;
  staging[port].last := block;
  staging[port].done := staging[port].done + 1;
  staging[port].wait := COMMIT_WAIT;
  granted_two[port] := beats = 2;
end;

-- CYCLE
procedure cycle(arrival: array [port_t] of arrival_t; grants: array [port_t] of boolean);
var granted_two: array [port_t] of boolean; popped: array [bank_t] of boolean; picked: array [port_t] of boolean; bank: bank_t; port: port_t; desc: desc_t; block: block_t;
begin
  -- SRAM edge
  moved := false;
  for b: bank_t do
    if timeline[b][0].kind != IDLE | link_queue_count[b] > 0 | refill[b] = READING then
      moved := true;
    endif;
    if timeline[b][0].kind = WRITE then
      data[timeline[b][0].block][timeline[b][0].beat] := timeline[b][0].tag;
    elsif timeline[b][0].kind = READ then
      assert !isundefined(data[timeline[b][0].block][timeline[b][0].beat].id) "walker reads a free block";
      assert data[timeline[b][0].block][timeline[b][0].beat] = timeline[b][0].tag "walker reads another packet's data";
      if owner_free[timeline[b][0].block] then
        undefine data[timeline[b][0].block][timeline[b][0].beat];
      endif;
    endif;
    for s: 1..HORIZON do
      timeline[b][s-1] := timeline[b][s];
    endfor;
    timeline[b][HORIZON].kind := IDLE;
    undefine timeline[b][HORIZON].block;
    undefine timeline[b][HORIZON].beat;
    undefine timeline[b][HORIZON].tag;
  endfor;

  -- link writes and returning link reads
  for b: bank_t do
    write_link_head(b);
    link_port_busy[b] := false;
    if refill[b] = READING then
      refill_answer(b, refill_value[b]);
      undefine refill_value[b];
    endif;
  endfor;
  for p: port_t do
    if walker[p].active & walker[p].loop > 0 then
      walker[p].loop := walker[p].loop - 1;
      if walker[p].loop = 0 then
        walker[p].block := walker[p].next;
        walker[p].seq := walker[p].seq + 1;
        undefine walker[p].next;
      endif;
    endif;
    if pf_answer[p].valid | walker[p].loop > 0 then
      moved := true;
    endif;
    if pf_answer[p].valid then
      if pf_answer[p].age = 0 then
        pf_answer[p].age := 1;
      else
        for i: 0..DESC_SLOTS-1 do
          if i < fifo_count[p] & fifo[p][i].pending then
            fifo[p][i].pending := false;
            fifo[p][i].desc := pf_answer[p].desc;
            pf_answer[p].valid := false;
            undefine pf_answer[p].desc;
            pf_answer[p].age := 0;
          endif;
        endfor;
        assert !pf_answer[p].valid "prefetch answer without a slot";
      endif;
    endif;
  endfor;

  -- free pipe
  for p: port_t do
    if free_pipe[0][p].valid then
      push_free(free_pipe[0][p].block);
    endif;
  endfor;
  for s: 0..FREE_DELAY-1 do
    if s + 1 < FREE_DELAY then
      free_pipe[s] := free_pipe[s+1];
    endif;
  endfor;
  for p: port_t do
    free_pipe[FREE_DELAY-1][p].valid := false;
    undefine free_pipe[FREE_DELAY-1][p].block;
  endfor;

  -- partitions: end of packet, grants, head requests
  for p: port_t do
    if staging[p].active & staging[p].done = blocks_of(staging[p].kind) & staging[p].wait > 0 then
      staging[p].wait := staging[p].wait - 1;
    elsif staging[p].active & staging[p].done = blocks_of(staging[p].kind) then
      desc.first := staging[p].first;
      desc.blocks := blocks_of(staging[p].kind);
      desc.id := staging[p].id;
      if staging[p].kind = BAD then
        discard_waiting[p] := true;
        discard[p] := desc;
      else
        commit(p, desc);
      endif;
      staging[p].active := false;
      undefine staging[p];
      staging[p].active := false;
    endif;
    -- A discard takes a walker queue place like a head request.
    if discard_waiting[p] & requested_count[p] + walk_count[p] < WALK_QUEUE then
      walk_push(p, discard[p], true);
      discard_waiting[p] := false;
      undefine discard[p];
    endif;
    if grants[p] then
      grant(p);
    endif;
    if fifo_count[p] > 0 & requested_count[p] + walk_count[p] < WALK_QUEUE then
      if !fifo[p][0].pending then
        head_request(p);
      endif;
    endif;
  endfor;

  -- allocator, ahead of the walkers: primary column (p + cycle) mod 2, then the
  -- other port's primary bank when the other port does not take it
  for b: bank_t do
    popped[b] := false;
  endfor;
  for p: port_t do
    granted_two[p] := false;
    picked[p] := false;
  endfor;
  for p: port_t do
    if cycle_odd then bank := (p + 1) % BANKS; else bank := p; endif;
    if usable(p, bank) then
      picked[p] := true;
      allocate(p, bank, granted_two, popped);
    endif;
  endfor;
  for p: port_t do
    if cycle_odd then bank := p; else bank := (p + 1) % BANKS; endif;
    if !picked[p] & !picked[1 - p] & usable(p, bank) then
      allocate(p, bank, granted_two, popped);
    endif;
  endfor;
  for p: port_t do
    bus_taken[p] := granted_two[p];
  endfor;

  -- walkers, rotating priority
  for p: port_t do
    walker_take(p);
  endfor;
  walker_step(priority);
  walker_step(1 - priority);

  -- prefetch reads, then refills, on idle link read slots
  for i: port_t do
    port := (priority + i) % PORTS;
    if pf_count[port] > 0 & !pf_answer[port].valid then
      block := pf_queue[port][0].block;
      if !link_port_busy[bank_of(block)] then
        link_port_busy[bank_of(block)] := true;
        pf_answer[port].valid := true;
        pf_answer[port].desc := read_chain(block);
        pf_answer[port].age := 0;
        for j: 1..PF_QUEUE-1 do
          if j < pf_count[port] then
            pf_queue[port][j-1] := pf_queue[port][j];
          else
            undefine pf_queue[port][j-1];
          endif;
        endfor;
        undefine pf_queue[port][PF_QUEUE-1];
        pf_count[port] := pf_count[port] - 1;
      endif;
    endif;
  endfor;
  for b: bank_t do
    -- a refill address set by this cycle's pop is read from the next cycle
    if refill[b] = WAITING & !link_port_busy[b] & !popped[b] then
      link_port_busy[b] := true;
      refill[b] := READING;
      refill_value[b] := read_free(b * INDEXES + refill_entry[b]);
    endif;
  endfor;

  -- new packets
  for p: port_t do
    if arrival[p] != NONE then
      staging[p].active := true;
      staging[p].kind := arrival[p];
      staging[p].id := next_id[p];
      staging[p].done := 0;
      next_id[p] := (next_id[p] + 1) % IDS;
      packets_left := packets_left - 1;
    endif;
  endfor;

  for p: port_t do
    trim_recent(p);
    renumber(p);
  endfor;

  -- drain watchdog
  if packets_left = 0 & !idle() & !moved then
    assert stall + 1 < STALL_LIMIT "no progress while draining";
    stall := stall + 1;
  else
    stall := 0;
  endif;
  moved := false;
  cycle_odd := !cycle_odd;
  priority := 1 - priority;
end;

function may_arrive(port: port_t; kind: arrival_t): boolean;
begin
  return kind = NONE | (!staging[port].active & !discard_waiting[port]);
end;

function arrivals(a0: arrival_t; a1: arrival_t): 0..PORTS;
begin
  return (a0 != NONE ? 1 : 0) + (a1 != NONE ? 1 : 0);
end;

-- The crossbar may hold grants back, but not once the packets are spent.
function may_grant(port: port_t; wanted: boolean): boolean;
begin
  if packets_left = 0 then
    return wanted = (requested_count[port] > 0);
  endif;
  return !wanted | requested_count[port] > 0;
end;

-- RULES
ruleset a0: arrival_t; a1: arrival_t; g0: boolean; g1: boolean do
  rule "cycle"
    may_arrive(0, a0) & may_arrive(1, a1) & arrivals(a0, a1) <= packets_left & may_grant(0, g0) & may_grant(1, g1)
  ==>
  var arrival: array [port_t] of arrival_t; grants: array [port_t] of boolean;
  begin
    arrival[0] := a0;
    arrival[1] := a1;
    grants[0] := g0;
    grants[1] := g1;
    cycle(arrival, grants);
  end;
endruleset;

-- START
startstate
begin
  undefine timeline;
  for b: bank_t do
    for s: slot_t do
      timeline[b][s].kind := IDLE;
    endfor;
  endfor;
  undefine data;
  undefine link;
  for b: bank_t do
    for i: index_t do
      if i + 1 < INDEXES then
        link[b * INDEXES + i].free_next := i + 1;
      else
        link[b * INDEXES + i].free_next := INDEXES;
      endif;
    endfor;
    free_head_valid[b] := true;
    free_head[b] := 0;
    free_next_state[b] := KNOWN;
    free_next[b] := 1;
    refill[b] := QUIET;
    undefine refill_entry[b];
    refill_to_head[b] := false;
    undefine refill_value[b];
    link_port_busy[b] := false;
    link_queue_count[b] := 0;
  endfor;
  undefine link_queue;
  for s: 0..FREE_DELAY-1 do
    for p: port_t do
      free_pipe[s][p].valid := false;
      undefine free_pipe[s][p].block;
    endfor;
  endfor;
  undefine staging;
  undefine discard;
  undefine fifo;
  undefine recent_first;
  undefine pf_queue;
  undefine requested;
  undefine walk_queue;
  undefine walker;
  undefine committed;
  undefine owner;
  undefine pf_answer;
  for p: port_t do
    staging[p].active := false;
    next_id[p] := 0;
    bus_taken[p] := false;
    discard_waiting[p] := false;
    fifo_count[p] := 0;
    linked[p] := 0;
    recent_count[p] := 0;
    pf_count[p] := 0;
    pf_answer[p].valid := false;
    pf_answer[p].age := 0;
    requested_count[p] := 0;
    walk_count[p] := 0;
    walker[p].active := false;
    walker[p].seq := 0;
    walker[p].loop := 0;
    committed_count[p] := 0;
  endfor;
  for k: block_t do
    owner_free[k] := true;
  endfor;
  cycle_odd := false;
  priority := 0;
  packets_left := PACKETS;
  stall := 0;
  moved := false;
end;

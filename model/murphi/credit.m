-- SIZES
const
  MODULUS: 16;            -- block counts wrap here, 4096 in the design
  HALF: 8;                -- 2048 in the design
  CAPACITY: 3;            -- blocks the port may promise, QUOTA_LIMIT in the design
  QUOTA_DEFAULT: 2;
  OTHER_DEFAULT: 1;       -- charge of the other VLs after reset
  MAX_BLOCKS: 2;          -- largest data packet
  DOWN_DEPTH: 2;          -- messages in flight towards us
  UP_DEPTH: 2;            -- flow-control packets in flight towards the peer
  RESETS: 2;              -- resets per trace, so that liveness cannot lean on them

type
  count_t: 0..MODULUS-1;
  blocks_t: 0..MAX_BLOCKS;
  held_t: 0..CAPACITY+MAX_BLOCKS;
  quota_t: 0..CAPACITY;
  kind_t: enum { DATA, FLOW };

  down_t: record
    kind: kind_t;
    blocks: blocks_t;     -- DATA only
    fctbs: count_t;       -- FLOW only
  end;

var
  -- peer transmitter
  fctbs: count_t;
  tx_limit: count_t;      -- last FCCL the peer received
  tx_has_limit: boolean;

  -- our receiver
  vl_valid: boolean;
  fccl_sent: boolean;     -- an update left since the VL turned valid
  abr: count_t;
  last_fccl: count_t;
  in_use: held_t;
  quota: quota_t;
  other_charge: quota_t;  -- every other VL of the port, lumped
  quota_frozen: boolean;  -- software waits after a core reset alone
  resets_left: 0..RESETS;
  restarted: boolean;     -- the link restarted and the peer has no credit yet

  -- our link layer keeps the newest FCCL and repeats it in its flow-control packets
  link_limit: count_t;
  link_has_limit: boolean;

  -- channels
  down: array [0..DOWN_DEPTH-1] of down_t;
  down_count: 0..DOWN_DEPTH;
  up: array [0..UP_DEPTH-1] of count_t;
  up_count: 0..UP_DEPTH;

-- ARITHMETIC
function modulo(value: 0..4*MODULUS): count_t;
begin
  return value % MODULUS;
end;

function distance(ahead: count_t; behind: count_t): count_t;
begin
  return (ahead + MODULUS - behind) % MODULUS;
end;

function min(a: -2*MODULUS..2*MODULUS; b: -2*MODULUS..2*MODULUS): -2*MODULUS..2*MODULUS;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: -2*MODULUS..2*MODULUS; b: -2*MODULUS..2*MODULUS): -2*MODULUS..2*MODULUS;
begin
  if a > b then return a; else return b; endif;
end;

-- Credit the peer holds: blocks it may still send.
function peer_credit(): 0..HALF;
begin
  if tx_has_limit & distance(tx_limit, fctbs) <= HALF then
    return distance(tx_limit, fctbs);
  endif;
  return 0;
end;

function blocks_in_flight(): 0..DOWN_DEPTH*MAX_BLOCKS;
var total: 0..DOWN_DEPTH*MAX_BLOCKS;
begin
  total := 0;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count & down[i].kind = DATA then
      total := total + down[i].blocks;
    endif;
  endfor;
  return total;
end;

function fccl(): count_t;
begin
  return modulo(abr + min(max(quota - in_use, 0), HALF));
end;

-- In use always counts, the FCCL margin only while the VL is valid.
function commitment(): 0..2*MODULUS;
begin
  if vl_valid & fccl_sent then
    return in_use + distance(last_fccl, abr);
  endif;
  return in_use;
end;

function charge(): 0..2*MODULUS;
begin
  return max(quota, commitment());
end;

function update_due(): boolean;
begin
  if !vl_valid then
    return false;
  endif;
  if !fccl_sent then
    return true;
  endif;
  return distance(fccl(), last_fccl) >= 1 & distance(fccl(), last_fccl) <= HALF-1;
end;

-- CHANNELS
procedure push_down(kind: kind_t; blocks: blocks_t; count: count_t);
begin
  down[down_count].kind := kind;
  if kind = DATA then
    down[down_count].blocks := blocks;
  else
    down[down_count].fctbs := count;
  endif;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 1..DOWN_DEPTH-1 do
    if i < down_count then
      down[i-1] := down[i];
    else
      undefine down[i-1];
    endif;
  endfor;
  undefine down[DOWN_DEPTH-1];
  down_count := down_count - 1;
end;

procedure pop_up();
begin
  for i: 1..UP_DEPTH-1 do
    if i < up_count then
      up[i-1] := up[i];
    else
      undefine up[i-1];
    endif;
  endfor;
  undefine up[UP_DEPTH-1];
  up_count := up_count - 1;
end;

procedure clear_channels();
begin
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
end;

procedure invalidate_vl();
begin
  vl_valid := false;
  fccl_sent := false;
  undefine abr;
  undefine last_fccl;
end;

-- PEER TRANSMITTER
ruleset blocks: 1..MAX_BLOCKS do
  rule "peer sends data"
    down_count < DOWN_DEPTH & tx_has_limit & distance(tx_limit, modulo(fctbs + blocks)) <= HALF
  ==>
  begin
    push_down(DATA, blocks, 0);
    fctbs := modulo(fctbs + blocks);
  end;
endruleset;

rule "peer sends flow control"
  down_count < DOWN_DEPTH
==>
begin
  push_down(FLOW, 0, fctbs);
end;

rule "peer receives flow control"
  up_count > 0
==>
begin
  tx_limit := up[0];
  tx_has_limit := true;
  pop_up();
end;

-- LINK ERRORS
rule "packet lost towards us"
  down_count > 0
==>
begin
  pop_down();
end;

rule "flow control lost towards peer"
  up_count > 0
==>
begin
  pop_up();
end;

-- OUR RECEIVER
rule "receive"
  down_count > 0
==>
begin
  switch down[0].kind
  case DATA:
    if restarted then
      error "data before any credit after a link restart";
    endif;
    assert in_use + down[0].blocks + other_charge <= CAPACITY "buffer overrun";
    in_use := in_use + down[0].blocks;
    if vl_valid then
      abr := modulo(abr + down[0].blocks);
    endif;
  case FLOW:
    restarted := false;
    if !vl_valid then
      vl_valid := true;
      fccl_sent := false;
    endif;
    abr := down[0].fctbs;
  else
    error "unexpected message";
  endswitch;
  pop_down();
end;

rule "free a block"
  in_use > 0
==>
begin
  in_use := in_use - 1;
end;

rule "send update"
  update_due()
==>
begin
  last_fccl := fccl();
  fccl_sent := true;
  link_limit := last_fccl;
  link_has_limit := true;
end;

rule "link layer sends flow control"
  link_has_limit & up_count < UP_DEPTH
==>
begin
  up[up_count] := link_limit;
  up_count := up_count + 1;
end;

-- SOFTWARE
ruleset value: 0..CAPACITY do
  rule "write quota"
    !quota_frozen & value != quota
  ==>
  begin
    if value < quota | max(value, commitment()) + other_charge <= CAPACITY then
      quota := value;
    endif;
  end;

  rule "write another VL's quota"
    !quota_frozen & value != other_charge
  ==>
  begin
    if value < other_charge | charge() + value <= CAPACITY then
      other_charge := value;
    endif;
  end;
endruleset;

rule "software sees the VL settle"
  quota_frozen & vl_valid & fccl_sent
==>
begin
  quota_frozen := false;
end;

-- RESETS
-- A core reset alone leaves the peer holding its old credit, which is safe only
-- while every charge is within its default.
rule "core reset alone"
  resets_left > 0 & charge() <= QUOTA_DEFAULT & other_charge <= OTHER_DEFAULT
==>
begin
  resets_left := resets_left - 1;
  invalidate_vl();
  in_use := 0;
  quota := QUOTA_DEFAULT;
  other_charge := OTHER_DEFAULT;
  quota_frozen := true;
end;

rule "link restart"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fctbs := 0;
  tx_has_limit := false;
  undefine tx_limit;
  link_has_limit := false;
  undefine link_limit;
  clear_channels();
  invalidate_vl();
  restarted := true;
end;

rule "core reset with link restart"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fctbs := 0;
  tx_has_limit := false;
  undefine tx_limit;
  link_has_limit := false;
  undefine link_limit;
  clear_channels();
  invalidate_vl();
  in_use := 0;
  quota := QUOTA_DEFAULT;
  other_charge := OTHER_DEFAULT;
  quota_frozen := false;
  restarted := true;
end;

-- START
startstate
begin
  fctbs := 0;
  tx_has_limit := false;
  undefine tx_limit;
  invalidate_vl();
  in_use := 0;
  quota := QUOTA_DEFAULT;
  other_charge := OTHER_DEFAULT;
  quota_frozen := false;
  resets_left := RESETS;
  restarted := true;
  link_has_limit := false;
  undefine link_limit;
  clear_channels();
end;

-- PROPERTIES
invariant "peer credit fits the buffer"
  in_use + blocks_in_flight() + peer_credit() + other_charge <= CAPACITY;

invariant "FCCL never behind the peer's limit"
  (vl_valid & fccl_sent & tx_has_limit & !quota_frozen)
    -> distance(last_fccl, tx_limit) < HALF;

liveness "full credit returns"
  peer_credit() >= quota | resets_left > 0;

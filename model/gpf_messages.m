const
  HOSTS : 2;              -- one flush domain each, so a host is a context
  BANKS : 2;              -- one line address each, so every write to a bank hits its set
  WAYS : 2;
  SLOTS : 2;
  E : 2;                  -- live epochs per context
  WRITES : 2;             -- writes per host in a run
  CLOSES : 3;             -- barriers and link losses per host in a run
  RANKS : 6;              -- writes to one address in flight, kept for the order check

  -- Each rule can be turned off (0) to show the failure it prevents.
  FIX_GENERATION : 1;     -- an acknowledgement must match the slot's generation
  FIX_BARRIER_ECHO : 1;   -- a barrier that reuses a tag waits for every bank to apply its completion
  FIX_HIT_STALL : 1;      -- a write that hits another context's line waits until that line is staged

type
  Host : 0..HOSTS-1;
  Bank : 0..BANKS-1;
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  Tag : 0..E-1;
  Age : 0..E;             -- epochs after the context's oldest, kept for the checks only
  Rank : 0..RANKS;        -- older writes to the same address still in flight
  Bit : 0..1;

  Item : record
    valid : boolean;
    bank : Bank;
    age : Age;
  end;

  Line : record
    valid : boolean;
    ctx : Host;
    age : Age;
    rank : Rank;
    forced : boolean;
  end;

  Table : record
    tag : Tag;
    closed : boolean;
    seq : Bit;
  end;

  Event : record
    valid : boolean;
    tag : Tag;
    closed : boolean;
    seq : Bit;
  end;

  BankState : record
    input : Line;
    way : array [Way] of Line;
    older : Way;          -- the first allocated of two valid ways
    table : array [Host] of Table;
    event : array [Host] of Event;
  end;

  SlotKind : enum { Free, Written, Sent };

  StagingSlot : record
    kind : SlotKind;
    gen : Bit;
    bank : Bank;
    ctx : Host;
    age : Age;
    rank : Rank;
  end;

  Context : record
    oldest : Tag;
    open : 0..E;          -- closes applied by the epoch controller
    port : 0..E;          -- barriers and losses accepted at the host port
    seq : Bit;
    closing : boolean;    -- close of the oldest waiting for its event
    lost : boolean;
    expected : 0..E;      -- barriers waiting for their completion
    writes : 0..WRITES;   -- writes left
    closes : 0..CLOSES;   -- barriers and losses left
  end;

var
  port : array [Host] of Item;
  ctx : array [Host] of Context;
  bank : array [Bank] of BankState;
  slot : array [Slot] of StagingSlot;
  queue : array [Slot] of Slot;
  queued : 0..SLOTS;

-- IDLE FIELDS

procedure ClearItem(var item : Item);
begin
  item.valid := false;
  undefine item.bank;
  undefine item.age;
end;

procedure ClearLine(var line : Line);
begin
  line.valid := false;
  undefine line.ctx;
  undefine line.age;
  undefine line.rank;
  undefine line.forced;
end;

procedure ClearEvent(var event : Event);
begin
  event.valid := false;
  undefine event.tag;
  undefine event.closed;
  undefine event.seq;
end;

procedure FreeSlot(k : Slot);
begin
  slot[k].kind := Free;
  undefine slot[k].bank;
  undefine slot[k].ctx;
  undefine slot[k].age;
  undefine slot[k].rank;
end;

-- BANK STATE

function Oldest(b : Bank; c : Host; age : Age) : boolean;
begin
  return (ctx[c].oldest + age) % E = bank[b].table[c].tag;
end;

function Flushable(b : Bank; w : Way) : boolean;
begin
  return bank[b].way[w].valid
       & Oldest(b, bank[b].way[w].ctx, bank[b].way[w].age)
       & (bank[b].table[bank[b].way[w].ctx].closed | bank[b].way[w].forced);
end;

function BankFlag(b : Bank; c : Host) : boolean;
begin
  if bank[b].input.valid & bank[b].input.ctx = c & Oldest(b, c, bank[b].input.age) then
    return true;
  end;
  return exists w : Way do
    bank[b].way[w].valid & bank[b].way[w].ctx = c & Oldest(b, c, bank[b].way[w].age)
  end;
end;

function Ways(b : Bank) : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : Way do
    if bank[b].way[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Way that a stalled write waits for: the older copy of a full set, or the only line.
function Victim(b : Bank) : Way;
begin
  if Ways(b) = WAYS then
    return bank[b].older;
  end;
  for w : Way do
    if bank[b].way[w].valid then
      return w;
    end;
  end;
  error "a write stalled on an empty set";
end;

-- STAGING

function Count(c : Host) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : Slot do
    if slot[k].kind != Free & slot[k].ctx = c then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Writes to bank b accepted by a bank and not yet sent to the media.
function InFlight(b : Bank) : Rank;
var n : Rank;
begin
  n := 0;
  if bank[b].input.valid then
    n := n + 1;
  end;
  n := n + Ways(b);
  for k : Slot do
    if slot[k].kind = Written & slot[k].bank = b then
      n := n + 1;
    end;
  end;
  return n;
end;

-- GHOST CHECKS

-- Some line of context c younger than age a has not been acknowledged.
function Pending(c : Host; a : Age) : boolean;
begin
  if port[c].valid & port[c].age < a then
    return true;
  end;
  for b : Bank do
    if bank[b].input.valid & bank[b].input.ctx = c & bank[b].input.age < a then
      return true;
    end;
    for w : Way do
      if bank[b].way[w].valid & bank[b].way[w].ctx = c & bank[b].way[w].age < a then
        return true;
      end;
    end;
  end;
  return exists k : Slot do slot[k].kind != Free & slot[k].ctx = c & slot[k].age < a end;
end;

-- EPOCH CONTROLLER

-- Flags are read as the banks hold them, and their delay is left to the pipeline model.
function Echoed(c : Host) : boolean;
begin
  return forall b : Bank do bank[b].table[c].seq = ctx[c].seq end;
end;

procedure SendEvent(c : Host; closed : boolean);
begin
  ctx[c].seq := 1 - ctx[c].seq;
  for b : Bank do
    if bank[b].event[c].valid then
      error "an event was sent while the banks still held the previous one";
    end;
    bank[b].event[c].valid := true;
    bank[b].event[c].tag := ctx[c].oldest;
    bank[b].event[c].closed := closed;
    bank[b].event[c].seq := ctx[c].seq;
  end;
end;

procedure Younger(c : Host);
begin
  if port[c].valid then
    port[c].age := port[c].age - 1;
  end;
  for b : Bank do
    if bank[b].input.valid & bank[b].input.ctx = c then
      bank[b].input.age := bank[b].input.age - 1;
    end;
    for w : Way do
      if bank[b].way[w].valid & bank[b].way[w].ctx = c then
        bank[b].way[w].age := bank[b].way[w].age - 1;
      end;
    end;
  end;
  for k : Slot do
    if slot[k].kind != Free & slot[k].ctx = c then
      slot[k].age := slot[k].age - 1;
    end;
  end;
end;

-- HOST PORTS

ruleset h : Host; b : Bank do
  rule "write"
    !port[h].valid & !ctx[h].lost & ctx[h].writes > 0 & ctx[h].closes > 0
  ==>
  begin
    ctx[h].writes := ctx[h].writes - 1;
    port[h].valid := true;
    port[h].bank := b;
    port[h].age := ctx[h].port;
  end;
end;

-- A close is applied when the port holds no write, so every earlier write is in a bank.
procedure Close(h : Host);
begin
  if ctx[h].open = 0 then
    ctx[h].closing := true;
  end;
  ctx[h].open := ctx[h].open + 1;
  ctx[h].port := ctx[h].port + 1;
  ctx[h].closes := ctx[h].closes - 1;
end;

ruleset h : Host do
  -- The epoch a barrier opens reuses the tag of the last completed one, so the barrier
  -- also waits until every bank has applied that completion.
  rule "barrier"
    !port[h].valid & !ctx[h].lost & ctx[h].closes > 0 & ctx[h].port < E - 1
    & (FIX_BARRIER_ECHO = 0 | Echoed(h))
  ==>
  begin
    Close(h);
    ctx[h].expected := ctx[h].expected + 1;
  end;

  -- The link can fall with at most E - 1 closed epochs, so its close always fits.
  rule "link loss"
    !port[h].valid & !ctx[h].lost & ctx[h].closes > 0
  ==>
  begin
    Close(h);
    ctx[h].lost := true;
    ctx[h].expected := 0;
  end;

  rule "link up"
    ctx[h].lost & ctx[h].port = 0
  ==>
  begin
    ctx[h].lost := false;
  end;
end;

-- CROSSBAR

ruleset h : Host do
  rule "crossbar"
    port[h].valid & !bank[port[h].bank].input.valid
  ==>
  var b : Bank;
  begin
    b := port[h].bank;
    bank[b].input.rank := InFlight(b);
    bank[b].input.valid := true;
    bank[b].input.ctx := h;
    bank[b].input.age := port[h].age;
    bank[b].input.forced := false;
    ClearItem(port[h]);
  end;
end;

-- EPOCH CONTROLLER

ruleset c : Host do
  rule "close event"
    ctx[c].closing & Echoed(c)
  ==>
  begin
    ctx[c].closing := false;
    SendEvent(c, true);
  end;

  rule "completion"
    ctx[c].open > 0 & !ctx[c].closing & Count(c) = 0 & Echoed(c)
    & forall b : Bank do !BankFlag(b, c) end
  ==>
  begin
    if Pending(c, 1) then
      error "an epoch completed before all of its lines were acknowledged";
    end;
    if !ctx[c].lost then
      if ctx[c].expected = 0 then
        error "a completion was reported with no barrier waiting";
      end;
      ctx[c].expected := ctx[c].expected - 1;
    end;
    ctx[c].oldest := (ctx[c].oldest + 1) % E;
    ctx[c].open := ctx[c].open - 1;
    ctx[c].port := ctx[c].port - 1;
    Younger(c);
    SendEvent(c, ctx[c].open > 0);
  end;
end;

-- BANKS

ruleset b : Bank; c : Host do
  rule "apply event"
    bank[b].event[c].valid
  ==>
  begin
    if bank[b].event[c].seq = bank[b].table[c].seq then
      error "a bank received an event that does not follow its last one";
    end;
    bank[b].table[c].tag := bank[b].event[c].tag;
    bank[b].table[c].closed := bank[b].event[c].closed;
    bank[b].table[c].seq := bank[b].event[c].seq;
    ClearEvent(bank[b].event[c]);
  end;

end;

ruleset b : Bank do
  -- A write that hits another context's line waits until that line is staged.
  rule "allocate"
    bank[b].input.valid
    & Ways(b) < WAYS
    & (FIX_HIT_STALL = 0
       | !exists w : Way do bank[b].way[w].valid & bank[b].way[w].ctx != bank[b].input.ctx end)
  ==>
  var free : Way;
  begin
    free := 0;
    for w : Way do
      if !bank[b].way[w].valid then
        free := w;
      end;
    end;
    if Ways(b) = 1 then
      bank[b].older := 1 - free;
    else
      undefine bank[b].older;
    end;
    bank[b].way[free] := bank[b].input;
    ClearLine(bank[b].input);
  end;

  -- A stalled write forces out the line it waits for, or the older copy, if its epoch is the oldest.
  rule "evict"
    bank[b].input.valid
    & (Ways(b) = WAYS
       | (FIX_HIT_STALL = 1
          & exists w : Way do bank[b].way[w].valid & bank[b].way[w].ctx != bank[b].input.ctx end))
    & !bank[b].way[Victim(b)].forced
    & Oldest(b, bank[b].way[Victim(b)].ctx, bank[b].way[Victim(b)].age)
  ==>
  begin
    bank[b].way[Victim(b)].forced := true;
  end;
end;

ruleset b : Bank; w : Way; k : Slot do
  -- Within one context the older copy of the address leaves first.
  rule "drain"
    Flushable(b, w)
    & slot[k].kind = Free
    & !exists j : Slot do j < k & slot[j].kind = Free end
    & !(Ways(b) = WAYS & bank[b].older != w & bank[b].way[bank[b].older].ctx = bank[b].way[w].ctx)
  ==>
  begin
    slot[k].kind := Written;
    slot[k].gen := 1 - slot[k].gen;
    slot[k].bank := b;
    slot[k].ctx := bank[b].way[w].ctx;
    slot[k].age := bank[b].way[w].age;
    slot[k].rank := bank[b].way[w].rank;
    queue[queued] := k;
    queued := queued + 1;
    ClearLine(bank[b].way[w]);
    undefine bank[b].older;
  end;
end;

-- MEDIA

rule "media write"
  queued > 0
==>
var k : Slot;
begin
  k := queue[0];
  if slot[k].kind != Written then
    error "the staging queue named a slot that holds no line";
  end;
  if slot[k].age > 0 & Pending(slot[k].ctx, slot[k].age) then
    error "a line reached the media before an older epoch of its context was acknowledged";
  end;
  if slot[k].rank > 0 then
    error "a write reached the media ahead of an older write to its address";
  end;
  for b : Bank do
    if b = slot[k].bank then
      if bank[b].input.valid then
        bank[b].input.rank := bank[b].input.rank - 1;
      end;
      for w : Way do
        if bank[b].way[w].valid then
          bank[b].way[w].rank := bank[b].way[w].rank - 1;
        end;
      end;
    end;
  end;
  for j : Slot do
    if j != k & slot[j].kind = Written & slot[j].bank = slot[k].bank then
      slot[j].rank := slot[j].rank - 1;
    end;
  end;
  slot[k].kind := Sent;
  undefine slot[k].rank;
  for i : Slot do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- Acknowledgements come in any order.
ruleset k : Slot do
  rule "media acknowledgement"
    slot[k].kind = Sent
  ==>
  begin
    if Count(slot[k].ctx) = 0 then
      error "an acknowledgement took a count below zero";
    end;
    FreeSlot(k);
  end;
end;

-- A repeated, stale or unknown id is any id but that of a line the media holds. It is
-- explored only while a right one could also come, so it never hides a deadlock.
ruleset k : Slot; g : Bit do
  rule "unexpected acknowledgement"
    !(slot[k].kind = Sent & slot[k].gen = g)
    & exists j : Slot do slot[j].kind = Sent end
  ==>
  begin
    if slot[k].kind = Sent & (slot[k].gen = g | FIX_GENERATION = 0) then
      error "an acknowledgement freed a line that the media had not acknowledged";
    end;
  end;
end;

startstate
begin
  for h : Host do
    ClearItem(port[h]);
    ctx[h].oldest := 0;
    ctx[h].open := 0;
    ctx[h].port := 0;
    ctx[h].seq := 0;
    ctx[h].closing := false;
    ctx[h].lost := false;
    ctx[h].expected := 0;
    ctx[h].writes := WRITES;
    ctx[h].closes := CLOSES;
  end;
  for b : Bank do
    ClearLine(bank[b].input);
    for w : Way do
      ClearLine(bank[b].way[w]);
    end;
    undefine bank[b].older;
    for h : Host do
      bank[b].table[h].tag := 0;
      bank[b].table[h].closed := false;
      bank[b].table[h].seq := 0;
      ClearEvent(bank[b].event[h]);
    end;
  end;
  for k : Slot do
    slot[k].gen := 0;
    FreeSlot(k);
    undefine queue[k];
  end;
  queued := 0;
end;

-- PROPERTIES

invariant "live epochs within E"
  forall c : Host do ctx[c].port <= E & (ctx[c].port < E | ctx[c].lost) end;

-- Every other state must have a rule that changes it, so a stuck run is a deadlock.
rule "drained"
  forall c : Host do !port[c].valid & ctx[c].open = 0 & !ctx[c].lost end
  & forall b : Bank do
    !bank[b].input.valid & Ways(b) = 0 & forall c : Host do !bank[b].event[c].valid end
  end
  & forall k : Slot do slot[k].kind = Free end
==>
begin
end;

const
  HOSTS : 2;              -- one flush domain each, so a host is a context
  BANKS : 2;
  WAYS : 1;               -- one set per bank
  SLOTS : 1;
  LINES : 2;              -- writes per epoch of host 1, host 0 writes one
  E : 2;                  -- live epochs per context
  RELEASE : 6;            -- cycles from the last acknowledgement to the next event in every bank
  STUCK : 12;             -- cycles after which a closed epoch with no line left counts as stuck
  MEDIA : 5;              -- cycles a staged line waits before the media can acknowledge it, as in the RTL

  -- Each fix from the design review can be turned off (0) to show the failure it prevents.
  FIX_INPUT_COUNT : 1;    -- a bank flags a line from its input register
  FIX_SEQUENCE : 1;       -- flags carry the sequence bit of the last applied event
  FIX_CLOSE_ORDER : 1;    -- a close waits for the host's earlier writes to reach the input registers
  FIX_CHECK_ALWAYS : 1;   -- the check runs on every context, not only after an acknowledgement
  FIX_LIVE_EPOCHS : 1;    -- E counts live epochs, the open one included
  FIX_ACK_PRIORITY : 1;   -- a completion that follows an acknowledgement goes first
  FIX_ECHO : 1;           -- an event waits until every bank echoes the previous one
  FIX_YOUNG_CLOSE : 1;    -- a close of a younger epoch sends no event
  FIX_RETURN_COUNT : 1;   -- a returned line stays flagged until the edge that stages it
  FIX_CLOSE_DROP : 1;     -- a close of the oldest on current and clear flags is dropped, not sent
  RTL_CYCLES : 1;         -- the line's flag and the media take the RTL's cycles, not one edge each

type
  Host : 0..HOSTS-1;
  Bank : 0..BANKS-1;
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  Tag : 0..E-1;
  Age : 0..E;             -- epochs after the context's oldest, kept for the checks only
  Bit : 0..1;
  Phase : 0..3;
  Timer : 0..RELEASE;
  Wait : 0..STUCK;
  Action : 0..4;          -- nothing, write to bank 0, write to bank 1, barrier, link loss
  Choice : 0..SLOTS;      -- no acknowledgement, or the slot acknowledged plus one

  Item : record
    valid : boolean;
    barrier : boolean;
    bank : Bank;
    age : Age;
  end;

  Line : record
    valid : boolean;
    ctx : Host;
    age : Age;
    forced : boolean;     -- evicted early from a full set
  end;

  ReturnLine : record
    valid : boolean;
    ctx : Host;
    age : Age;
    phase : Phase;        -- waiting, granted, beat 0, beat 1
  end;

  Table : record
    tag : Tag;
    closed : boolean;
    seq : Bit;
  end;

  Flag : record
    flag : boolean;
    seq : Bit;
  end;

  BankState : record
    input : Line;
    way : array [Way] of Line;
    ret : ReturnLine;
    left : Line;          -- line staged at the last edge, still counted in its flag
    table : array [Host] of Table;
    flag : array [Host] of Flag;
  end;

  SlotKind : enum { Free, Reserved, Staged, Acked };

  StagingSlot : record
    kind : SlotKind;
    ctx : Host;
    age : Age;
    delay : 0..MEDIA;     -- cycles since the line was staged
  end;

  Event : record
    valid : boolean;
    ctx : Host;
    tag : Tag;
    closed : boolean;
    seq : Bit;
    advance : boolean;    -- completion, kept for the release check only
  end;

  Grant : record
    valid : boolean;
    bank : Bank;
  end;

  Context : record
    oldest : Tag;
    open : Age;           -- closes applied at the top
    port : Age;           -- barriers accepted at the host port
    lines : 0..LINES;     -- writes accepted in the port's epoch
    lost : boolean;       -- link down until every closed epoch completes
    seq : Bit;
    done : boolean;       -- completion found, waiting for the bus
    fromack : boolean;
    acked : boolean;      -- count decremented by an acknowledgement at the last edge
    closing : boolean;    -- close of the oldest waiting for the bus
    younger : boolean;    -- close of a younger epoch waiting for the bus, fix off only
    ready : boolean;      -- close check passed in the last cycle
    timer : Timer;
    waiting : Wait;
  end;

  State : record
    port : array [Host] of Item;
    bank : array [Bank] of BankState;
    slot : array [Slot] of StagingSlot;
    ctx : array [Host] of Context;
    spine : Event;
    pins : Event;
    grant : Grant;
  end;

var
  s : State;

-- IDLE FIELDS

procedure ClearItem(var item : Item);
begin
  item.valid := false;
  undefine item.barrier;
  undefine item.bank;
  undefine item.age;
end;

procedure ClearLine(var line : Line);
begin
  line.valid := false;
  undefine line.ctx;
  undefine line.age;
  undefine line.forced;
end;

procedure ClearReturn(var ret : ReturnLine);
begin
  ret.valid := false;
  undefine ret.ctx;
  undefine ret.age;
  undefine ret.phase;
end;

procedure ClearSlot(var slot : StagingSlot);
begin
  slot.kind := Free;
  undefine slot.ctx;
  undefine slot.age;
  undefine slot.delay;
end;

procedure ClearEvent(var event : Event);
begin
  event.valid := false;
  undefine event.ctx;
  undefine event.tag;
  undefine event.closed;
  undefine event.seq;
  undefine event.advance;
end;

procedure ClearGrant(var grant : Grant);
begin
  grant.valid := false;
  undefine grant.bank;
end;

-- LINE STATE

function TagOf(c : Host; age : Age) : Tag;
begin
  return (s.ctx[c].oldest + age) % E;
end;

function Oldest(b : Bank; c : Host; age : Age) : boolean;
begin
  return TagOf(c, age) = s.bank[b].table[c].tag;
end;

function Flushable(b : Bank; w : Way) : boolean;
begin
  return s.bank[b].way[w].valid
       & Oldest(b, s.bank[b].way[w].ctx, s.bank[b].way[w].age)
       & (s.bank[b].table[s.bank[b].way[w].ctx].closed | s.bank[b].way[w].forced);
end;

function AnyFlushable(b : Bank) : boolean;
begin
  return exists w : Way do Flushable(b, w) end;
end;

function BankFlag(b : Bank; c : Host) : boolean;
begin
  alias bank : s.bank[b] do
  if FIX_INPUT_COUNT = 1 & bank.input.valid & bank.input.ctx = c & Oldest(b, c, bank.input.age) then
    return true;
  end;
  for w : Way do
    if bank.way[w].valid & bank.way[w].ctx = c & Oldest(b, c, bank.way[w].age) then
      return true;
    end;
  end;
  -- Without the counting rule the line leaves the flag once its first beat is driven.
  if bank.ret.valid & bank.ret.ctx = c & Oldest(b, c, bank.ret.age)
     & (FIX_RETURN_COUNT = 1 | bank.ret.phase < 2) then
    return true;
  end;
  if bank.left.valid & bank.left.ctx = c & Oldest(b, c, bank.left.age) then
    return true;
  end;
  end;
  return false;
end;

-- GHOST CHECKS

-- Some line of context c younger than age a has not been acknowledged.
function Pending(state : State; c : Host; a : Age) : boolean;
begin
  if state.port[c].valid & !state.port[c].barrier & state.port[c].age < a then
    return true;
  end;
  for b : Bank do
    if state.bank[b].input.valid & state.bank[b].input.ctx = c & state.bank[b].input.age < a then
      return true;
    end;
    for w : Way do
      if state.bank[b].way[w].valid & state.bank[b].way[w].ctx = c & state.bank[b].way[w].age < a then
        return true;
      end;
    end;
    if state.bank[b].ret.valid & state.bank[b].ret.ctx = c & state.bank[b].ret.age < a then
      return true;
    end;
  end;
  for k : Slot do
    if state.slot[k].kind = Staged & state.slot[k].ctx = c & state.slot[k].age < a then
      return true;
    end;
  end;
  return false;
end;

-- TOP

function Count(c : Host) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for k : Slot do
    if (s.slot[k].kind = Staged | s.slot[k].kind = Acked) & s.slot[k].ctx = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function Current(c : Host) : boolean;
begin
  return FIX_SEQUENCE = 0 | forall b : Bank do s.bank[b].flag[c].seq = s.ctx[c].seq end;
end;

function NoFlag(c : Host) : boolean;
begin
  return forall b : Bank do !s.bank[b].flag[c].flag end;
end;

function Drop(c : Host) : boolean;
begin
  return FIX_CLOSE_DROP = 1 & s.ctx[c].closing & Current(c) & NoFlag(c);
end;

function Complete(c : Host) : boolean;
begin
  return s.ctx[c].open > 0
       & !s.ctx[c].done
       & (FIX_SEQUENCE = 0 | !s.ctx[c].closing | Drop(c))
       & Count(c) = 0
       & Current(c)
       & NoFlag(c)
       & (FIX_CHECK_ALWAYS = 1 | s.ctx[c].acked);
end;

-- Bus priority of context c: 3 a completion after an acknowledgement, 2 another completion, 1 a close.
function Priority(c : Host) : 0..3;
begin
  if s.ctx[c].done then
    if s.ctx[c].fromack & FIX_ACK_PRIORITY = 1 then
      return 3;
    end;
    return 2;
  end;
  if s.ctx[c].ready then
    return 1;
  end;
  return 0;
end;

-- The RTL registers this check and sends the close in the next cycle.
function CloseCheck(c : Host) : boolean;
begin
  return ((s.ctx[c].closing & !Drop(c)) | s.ctx[c].younger) & (FIX_ECHO = 0 | Current(c));
end;

function MediaDelay() : 0..MEDIA;
begin
  if RTL_CYCLES = 1 then
    return MEDIA;
  end;
  return 0;
end;

function BestPriority() : 0..3;
var best : 0..3;
begin
  best := 0;
  for c : Host do
    if Priority(c) > best then
      best := Priority(c);
    end;
  end;
  return best;
end;

-- HOST PORT

-- The crossbar arbiter gives a bank to the lowest-numbered host.
function Accepted(b : Bank; h : Host) : boolean;
begin
  if !s.port[h].valid | s.port[h].barrier | s.port[h].bank != b then
    return false;
  end;
  if s.bank[b].input.valid & forall w : Way do s.bank[b].way[w].valid end then
    return false;
  end;
  return !exists other : Host do
    other < h & s.port[other].valid & !s.port[other].barrier & s.port[other].bank = b
  end;
end;

function PortFree(h : Host) : boolean;
begin
  return !s.port[h].valid
       | (s.port[h].barrier & FIX_CLOSE_ORDER = 1)
       | (!s.port[h].barrier & Accepted(s.port[h].bank, h));
end;

function BarrierAllowed(h : Host) : boolean;
begin
  if FIX_LIVE_EPOCHS = 1 then
    return s.ctx[h].port < E - 1;
  end;
  return s.ctx[h].port < E;
end;

function Legal(a0 : Action; a1 : Action; ack : Choice) : boolean;
var action : array [Host] of Action;
begin
  action[0] := a0;
  action[1] := a1;
  for h : Host do
    if action[h] != 0 & s.ctx[h].lost then
      return false;
    end;
    -- Without the close order a close passes a write still waiting in the port.
    if action[h] != 0 & !PortFree(h) & (action[h] < 3 | FIX_CLOSE_ORDER = 1) then
      return false;
    end;
    if action[h] = 3 & !BarrierAllowed(h) then
      return false;
    end;
    -- Only host 0 loses its link, which is enough for a loss beside live traffic.
    if action[h] = 4 & (h != 0 | s.ctx[h].port = E) then
      return false;
    end;
    if (action[h] = 1 | action[h] = 2) & (s.ctx[h].lines = LINES | (h = 0 & s.ctx[h].lines = 1)) then
      return false;
    end;
    -- Host 1 writes only into bank 0, where it fills the set ahead of host 0.
    if h = 1 & action[h] = 2 then
      return false;
    end;
  end;
  return ack = 0 | (s.slot[ack - 1].kind = Staged & s.slot[ack - 1].delay = MediaDelay());
end;

-- CLOCK

procedure CloseEpoch(var n : State; c : Host);
begin
  if s.ctx[c].open = 0 then
    n.ctx[c].closing := true;
  elsif FIX_YOUNG_CLOSE = 0 then
    n.ctx[c].younger := true;
  end;
  n.ctx[c].open := n.ctx[c].open + 1;
end;

procedure Younger(var n : State; c : Host);
begin
  for h : Host do
    if n.port[h].valid & !n.port[h].barrier & h = c then
      n.port[h].age := n.port[h].age - 1;
    end;
  end;
  for b : Bank do
    if n.bank[b].input.valid & n.bank[b].input.ctx = c then
      n.bank[b].input.age := n.bank[b].input.age - 1;
    end;
    for w : Way do
      if n.bank[b].way[w].valid & n.bank[b].way[w].ctx = c then
        n.bank[b].way[w].age := n.bank[b].way[w].age - 1;
      end;
    end;
    if n.bank[b].ret.valid & n.bank[b].ret.ctx = c then
      n.bank[b].ret.age := n.bank[b].ret.age - 1;
    end;
    if n.bank[b].left.valid & n.bank[b].left.ctx = c then
      n.bank[b].left.age := n.bank[b].left.age - 1;
    end;
  end;
  for k : Slot do
    if (n.slot[k].kind = Staged | n.slot[k].kind = Acked) & n.slot[k].ctx = c then
      if n.slot[k].age = 0 then
        undefine n.slot[k].age;   -- acknowledged line of the completed epoch
      else
        n.slot[k].age := n.slot[k].age - 1;
      end;
    end;
  end;
end;

ruleset a0 : Action; a1 : Action; ack : Choice do
rule "cycle"
  Legal(a0, a1, ack)
==>
var n : State;
    action : array [Host] of Action;
    event : Event;
    c : Host;
    found : boolean;
    best : 0..3;
begin
  n := s;
  action[0] := a0;
  action[1] := a1;

  -- MEDIA ACKNOWLEDGEMENT
  -- Cycle 1 samples the id, cycle 2 frees the slot and decrements the count.
  for d : Host do
    n.ctx[d].acked := exists k : Slot do s.slot[k].kind = Acked & s.slot[k].ctx = d end;
  end;
  for k : Slot do
    if s.slot[k].kind = Acked then
      ClearSlot(n.slot[k]);
    elsif s.slot[k].kind = Staged & s.slot[k].delay < MediaDelay() then
      n.slot[k].delay := s.slot[k].delay + 1;
    end;
  end;
  if ack > 0 then
    c := s.slot[ack - 1].ctx;
    n.slot[ack - 1].kind := Acked;
    undefine n.slot[ack - 1].delay;
    -- The release clock starts only for an epoch whose close is applied at the top by this edge.
    if s.slot[ack - 1].age = 0 & !Pending(n, c, 1)
       & (s.ctx[c].open > 0 | (s.port[c].valid & s.port[c].barrier) | (FIX_CLOSE_ORDER = 0 & action[c] >= 3)) then
      n.ctx[c].timer := 1;
    end;
  end;

  -- COMPLETION CHECK
  for d : Host do
    if Complete(d) then
      n.ctx[d].done := true;
      n.ctx[d].fromack := s.ctx[d].acked;
    end;
  end;

  -- EVENT BUS
  n.pins := s.spine;
  ClearEvent(n.spine);
  if s.pins.valid then
    c := s.pins.ctx;
    for b : Bank do
      n.bank[b].table[c].tag := s.pins.tag;
      n.bank[b].table[c].closed := s.pins.closed;
      n.bank[b].table[c].seq := s.pins.seq;
    end;
    if s.pins.advance then
      n.ctx[c].timer := 0;
    end;
  end;

  -- BANK FLAGS
  for b : Bank do
    for d : Host do
      n.bank[b].flag[d].flag := BankFlag(b, d);
      n.bank[b].flag[d].seq := s.bank[b].table[d].seq;
    end;
  end;

  -- RETURN PATH
  ClearGrant(n.grant);
  for b : Bank do
    ClearLine(n.bank[b].left);
    if s.bank[b].ret.valid then
      switch s.bank[b].ret.phase
      case 0:
        if s.grant.valid & s.grant.bank = b then
          n.bank[b].ret.phase := 1;
        end;
      case 1:
        n.bank[b].ret.phase := 2;
      case 2:
        n.bank[b].ret.phase := 3;
      case 3:
        c := s.bank[b].ret.ctx;
        if s.bank[b].ret.age > 0 & Pending(s, c, s.bank[b].ret.age) then
          error "a line was staged before an older epoch of its context was acknowledged";
        end;
        found := false;
        for k : Slot do
          if !found & s.slot[k].kind = Reserved then
            found := true;
            n.slot[k].kind := Staged;
            n.slot[k].ctx := c;
            n.slot[k].age := s.bank[b].ret.age;
            n.slot[k].delay := 0;
          end;
        end;
        if !found then
          error "a returned line arrived without a reserved slot";
        end;
        -- The RTL lowers the line's count one edge after its second beat.
        if RTL_CYCLES = 1 then
          n.bank[b].left.valid := true;
          n.bank[b].left.ctx := c;
          n.bank[b].left.age := s.bank[b].ret.age;
        end;
        ClearReturn(n.bank[b].ret);
      end;
    end;
  end;
  if !s.grant.valid then
    found := false;
    for b : Bank do
      if !found & s.bank[b].ret.valid & s.bank[b].ret.phase = 0 then
        for k : Slot do
          if !found & s.slot[k].kind = Free then
            found := true;
            n.slot[k].kind := Reserved;
            n.grant.valid := true;
            n.grant.bank := b;
          end;
        end;
      end;
    end;
  end;

  -- DRAIN PICK
  for b : Bank do
    if !s.bank[b].ret.valid | s.bank[b].ret.phase = 3 then
      found := false;
      for w : Way do
        if !found & Flushable(b, w) then
          found := true;
          n.bank[b].ret.valid := true;
          n.bank[b].ret.ctx := s.bank[b].way[w].ctx;
          n.bank[b].ret.age := s.bank[b].way[w].age;
          n.bank[b].ret.phase := 0;
          ClearLine(n.bank[b].way[w]);
        end;
      end;
    end;
  end;

  -- LOOKUP AND ALLOCATION
  for b : Bank do
    if s.bank[b].input.valid then
      found := false;
      for w : Way do
        if !found & !s.bank[b].way[w].valid then
          found := true;
          n.bank[b].way[w] := s.bank[b].input;
          n.bank[b].way[w].forced := false;
        end;
      end;
      if found then
        ClearLine(n.bank[b].input);
      elsif !AnyFlushable(b) then
        -- A full set evicts the oldest epoch's line early, even while that epoch is open.
        found := false;
        for w : Way do
          if !found & Oldest(b, s.bank[b].way[w].ctx, s.bank[b].way[w].age) then
            found := true;
            n.bank[b].way[w].forced := true;
          end;
        end;
      end;
    end;
  end;

  -- INPUT REGISTERS AND CLOSES
  for h : Host do
    if s.port[h].valid then
      if s.port[h].barrier then
        CloseEpoch(n, h);
        ClearItem(n.port[h]);
      elsif Accepted(s.port[h].bank, h) then
        n.bank[s.port[h].bank].input.valid := true;
        n.bank[s.port[h].bank].input.ctx := h;
        n.bank[s.port[h].bank].input.age := s.port[h].age;
        undefine n.bank[s.port[h].bank].input.forced;
        ClearItem(n.port[h]);
      end;
    end;
  end;

  -- HOST PORTS
  for h : Host do
    switch action[h]
    case 1, 2:
      n.port[h].valid := true;
      n.port[h].barrier := false;
      n.port[h].bank := action[h] - 1;
      n.port[h].age := s.ctx[h].port;
      n.ctx[h].lines := s.ctx[h].lines + 1;
    case 3, 4:
      -- Link loss closes the open epoch and opens none.
      n.ctx[h].lost := action[h] = 4;
      n.ctx[h].port := s.ctx[h].port + 1;
      n.ctx[h].lines := 0;
      if FIX_CLOSE_ORDER = 1 then
        n.port[h].valid := true;
        n.port[h].barrier := true;
        undefine n.port[h].bank;
        undefine n.port[h].age;
      else
        CloseEpoch(n, h);
      end;
    end;
  end;

  -- CLOSE CHECK AND DROP
  for d : Host do
    n.ctx[d].ready := CloseCheck(d);
    if Drop(d) then
      n.ctx[d].closing := false;
    end;
  end;

  -- EVENT SELECTION
  -- Equal priorities go to the lowest-numbered context.
  best := BestPriority();
  if best > 0 then
    found := false;
    for d : Host do
      if !found & Priority(d) = best then
        found := true;
        c := d;
      end;
    end;
    ClearEvent(event);
    event.valid := true;
    event.ctx := c;
    if s.ctx[c].done then
      if Pending(n, c, 1) then
        error "an epoch completed before all of its lines were acknowledged";
      end;
      n.ctx[c].done := false;
      undefine n.ctx[c].fromack;
      n.ctx[c].oldest := (s.ctx[c].oldest + 1) % E;
      n.ctx[c].open := n.ctx[c].open - 1;
      n.ctx[c].port := n.ctx[c].port - 1;
      Younger(n, c);
      event.tag := n.ctx[c].oldest;
      event.closed := s.ctx[c].open > 1;
      event.advance := true;
      -- A close applied at this edge is not in the event and waits as a close of the new oldest.
      if n.ctx[c].open > 0 & !event.closed then
        n.ctx[c].closing := true;
        n.ctx[c].younger := s.ctx[c].younger;
      end;
    else
      if s.ctx[c].closing then
        n.ctx[c].closing := false;
      else
        n.ctx[c].younger := false;
      end;
      -- A completion found in this cycle read the flags from before the close, so it is dropped.
      n.ctx[c].done := false;
      undefine n.ctx[c].fromack;
      event.tag := s.ctx[c].oldest;
      event.closed := true;
      event.advance := false;
    end;
    n.ctx[c].seq := 1 - s.ctx[c].seq;
    event.seq := n.ctx[c].seq;
    n.spine := event;
    n.ctx[c].ready := false;
  end;

  -- LINK RECOVERY
  for d : Host do
    if s.ctx[d].lost & s.ctx[d].port = 0 & !s.port[d].valid then
      n.ctx[d].lost := false;
    end;
  end;

  -- RELEASE CLOCK
  for d : Host do
    if s.ctx[d].timer > 0 & n.ctx[d].timer > 0 & s.ctx[d].timer < RELEASE then
      n.ctx[d].timer := s.ctx[d].timer + 1;
    end;
  end;

  -- STUCK EPOCH CLOCK
  -- It stands in for a liveness check, which does not finish at this size. It runs while the
  -- oldest epoch is closed with every line acknowledged, until the banks apply its completion.
  for d : Host do
    if s.pins.valid & s.pins.advance & s.pins.ctx = d then
      n.ctx[d].waiting := 0;
    elsif s.ctx[d].waiting > 0 then
      if s.ctx[d].waiting < STUCK then
        n.ctx[d].waiting := s.ctx[d].waiting + 1;
      end;
    elsif n.ctx[d].open > 0 & !Pending(n, d, 1) then
      n.ctx[d].waiting := 1;
    end;
  end;

  s := n;
end;
end;

startstate
begin
  for h : Host do
    ClearItem(s.port[h]);
    s.ctx[h].oldest := 0;
    s.ctx[h].open := 0;
    s.ctx[h].port := 0;
    s.ctx[h].lines := 0;
    s.ctx[h].lost := false;
    s.ctx[h].seq := 0;
    s.ctx[h].done := false;
    undefine s.ctx[h].fromack;
    s.ctx[h].acked := false;
    s.ctx[h].closing := false;
    s.ctx[h].younger := false;
    s.ctx[h].ready := false;
    s.ctx[h].timer := 0;
    s.ctx[h].waiting := 0;
  end;
  for b : Bank do
    ClearLine(s.bank[b].input);
    for w : Way do
      ClearLine(s.bank[b].way[w]);
    end;
    ClearReturn(s.bank[b].ret);
    ClearLine(s.bank[b].left);
    for h : Host do
      s.bank[b].table[h].tag := 0;
      s.bank[b].table[h].closed := false;
      s.bank[b].table[h].seq := 0;
      s.bank[b].flag[h].flag := false;
      s.bank[b].flag[h].seq := 0;
    end;
  end;
  for k : Slot do
    ClearSlot(s.slot[k]);
  end;
  ClearEvent(s.spine);
  ClearEvent(s.pins);
  ClearGrant(s.grant);
end;

-- PROPERTIES

invariant "release within six cycles"
  forall c : Host do
    s.ctx[c].timer < RELEASE
  end;

invariant "closed epoch completes"
  forall c : Host do
    s.ctx[c].waiting < STUCK
  end;

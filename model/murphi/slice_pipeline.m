-- SIZES
const
  LANES : 2;
  BANKS : 2;
  PORTS : 3;                 -- ports 0 and 2 share bank 0
  ENTRIES : 4;               -- two slot entries per lane
  FIFO_DEPTH : 1;
  QUEUE_DEPTH : 1;
  STAGE_DEPTH : 2;
  GRANTS : 2;                -- grants per bank and cycle
  MAPS : 8;                  -- 2 ** PORTS
  STARTS : 16;               -- ENTRIES ** BANKS
  DRAIN_CYCLES : 24;
  AMPLE_LIMIT : QUEUE_DEPTH - 2 * LANES;   -- below 0 at depth 1, so no port is ample

-- VARIANTS
-- 0 is the scheme as designed. The others must fail: 1 records no
-- dependency mask, 2 drops the older-lane term from eligibility, 3 takes
-- the room flags from the queue alone and ignores staged copies, 4 drops
-- tight_allowed_q (the every-other-cycle rule), 5 drops tight_waiting.
  BROKEN : 0;

-- CHECKS
-- The order run watches jobs and checks order and copies end to end. The
-- progress run tags no job and checks that the slice drains, along with
-- the assertions that need no tag. The slice's control never reads a tag,
-- so each run sees every control state, and splitting them keeps each
-- within its time.
  ORDER_RUN : true;
  WATCH_PORT : 0;            -- port watched by an order run, one run a port

-- JOB SOURCE
-- Bit v of JOB_MAPS offers the job with bitmap v, port q at bit q of v.
-- 255 offers every job, 34 only {0} and {0, 2}.
  JOB_MAPS : 255;

-- SEQUENCE TAGS
-- The slice never looks at a descriptor, so order is checked on one
-- watched job at a time, which the job source picks, and at one port,
-- WATCH_PORT. The watched job's copy for that port carries tag 1 and the later
-- jobs' copies for the port carry tag 2, until the watched copy leaves.
-- A job in the FIFO or a lane carries the tag of its copy for the port,
-- and 0 once that bit has been peeled. An order fault at port p between
-- jobs A and B shows on the path that watches A at p, and a lost or
-- duplicated copy on the path that watches it.
type
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  port_t : 0..PORTS-1;
  entry_t : 0..ENTRIES-1;
  tag_t : 0..2;
  map_t : array [port_t] of boolean;
  entry_set_t : array [entry_t] of boolean;
  start_t : array [bank_t] of entry_t;

  fifo_item_t : record
    map : map_t;
    tag : tag_t;
  end;

  lane_state_t : record
    busy : boolean;
    map : map_t;
    tag : tag_t;
  end;

  slot_entry_t : record
    valid : boolean;
    port : port_t;
    tag : tag_t;
    dep : entry_set_t;
  end;

  copy_t : record
    port : port_t;
    tag : tag_t;
  end;

  stage_t : record
    count : 0..STAGE_DEPTH;
    item : array [0..STAGE_DEPTH-1] of copy_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    item : array [0..QUEUE_DEPTH-1] of tag_t;
  end;

  watch_t : record
    live : boolean;
    port : port_t;
  end;

  slice_t : record
    fifo_count : 0..FIFO_DEPTH;
    fifo : array [0..FIFO_DEPTH-1] of fifo_item_t;
    lane : array [lane_t] of lane_state_t;
    older : array [lane_t] of array [lane_t] of boolean;
    slot : array [entry_t] of slot_entry_t;
    stage : array [bank_t] of stage_t;
    queue : array [port_t] of queue_t;
    reserved : array [port_t] of 0..QUEUE_DEPTH + ENTRIES;
    peel_map : map_t;
    tight_allowed_q : array [bank_t] of boolean;
    watch : watch_t;
  end;

var
  S : slice_t;

-- HELPERS
function MapEmpty(m : map_t) : boolean;
begin
  for p : port_t do
    if m[p] then
      return false;
    end;
  end;
  return true;
end;

function BankOf(p : port_t) : bank_t;
begin
  return p % BANKS;
end;

-- PORT FLAGS
-- The queue bank registers port_room and port_ample from the reserved count
-- of the next state, so in every cycle they follow reserved as it stands at
-- the start of that cycle.
function Reserved(var s : slice_t; p : port_t) : 0..QUEUE_DEPTH + ENTRIES;
begin
  if BROKEN = 3 then
    return s.queue[p].count;
  end;
  return s.reserved[p];
end;

function PortRoom(var s : slice_t; p : port_t) : boolean;
begin
  return Reserved(s, p) < QUEUE_DEPTH;
end;

function PortAmple(var s : slice_t; p : port_t) : boolean;
begin
  return Reserved(s, p) <= AMPLE_LIMIT;
end;

-- PEEL MAP
-- An entry granted in this cycle still counts as waiting.
function TightWaiting(var s : slice_t; b : bank_t) : boolean;
begin
  if BROKEN = 5 then
    return false;
  end;
  for e : entry_t do
    if s.slot[e].valid then
      if BankOf(s.slot[e].port) = b & !PortAmple(s, s.slot[e].port) then
        return true;
      end;
    end;
  end;
  return false;
end;

function TightAllowed(var s : slice_t; b : bank_t) : boolean;
begin
  if BROKEN = 4 then
    return !TightWaiting(s, b);
  end;
  return !TightWaiting(s, b) & !s.tight_allowed_q[b];
end;

function Blocked(var s : slice_t; e : entry_t) : boolean;
begin
  for f : entry_t do
    if s.slot[e].dep[f] then
      return true;
    end;
  end;
  return false;
end;

function Requests(var s : slice_t; e : entry_t; b : bank_t) : boolean;
begin
  if !s.slot[e].valid then
    return false;
  end;
  return BankOf(s.slot[e].port) = b & !Blocked(s, e);
end;

function GrantLimit(var s : slice_t; b : bank_t) : 0..GRANTS;
begin
  if STAGE_DEPTH - s.stage[b].count < GRANTS then
    return STAGE_DEPTH - s.stage[b].count;
  end;
  return GRANTS;
end;

function StartOf(code : 0..STARTS-1) : start_t;
var
  start : start_t;
  rest : 0..STARTS-1;
begin
  rest := code;
  for b : bank_t do
    start[b] := rest % ENTRIES;
    rest := rest / ENTRIES;
  end;
  return start;
end;

-- The bank's scan start matters only when it has more requests than it
-- can grant, and then only a requesting entry is worth starting at.
function StartUseful(var s : slice_t; start : start_t) : boolean;
var
  requests : 0..ENTRIES;
begin
  for b : bank_t do
    if start[b] != 0 then
      if !Requests(s, start[b], b) then
        return false;
      end;
      requests := 0;
      for e : entry_t do
        if Requests(s, e, b) then
          requests := requests + 1;
        end;
      end;
      if requests <= GrantLimit(s, b) then
        return false;
      end;
    end;
  end;
  return true;
end;

function Idle(var s : slice_t) : boolean;
begin
  if s.fifo_count > 0 then
    return false;
  end;
  for l : lane_t do
    if s.lane[l].busy then
      return false;
    end;
  end;
  for e : entry_t do
    if s.slot[e].valid then
      return false;
    end;
  end;
  for b : bank_t do
    if s.stage[b].count > 0 then
      return false;
    end;
  end;
  for p : port_t do
    if s.queue[p].count > 0 then
      return false;
    end;
  end;
  return true;
end;

-- EGRESS CHECK
function JobTag(var s : slice_t; w : tag_t; m : map_t) : tag_t;
begin
  if w > 0 then
    if m[s.watch.port] then
      return w;
    end;
  end;
  return 0;
end;

function CopyTag(var s : slice_t; w : tag_t; p : port_t) : tag_t;
begin
  if w > 0 then
    if p = s.watch.port then
      return w;
    end;
  end;
  return 0;
end;

procedure Untag(var r : tag_t);
begin
  r := 0;
end;

procedure Release(var s : slice_t);
begin
  undefine s.watch;
  s.watch.live := false;
  for k : 0..FIFO_DEPTH-1 do
    if k < s.fifo_count then
      Untag(s.fifo[k].tag);
    end;
  end;
  for l : lane_t do
    if s.lane[l].busy then
      Untag(s.lane[l].tag);
    end;
  end;
  for e : entry_t do
    if s.slot[e].valid then
      Untag(s.slot[e].tag);
    end;
  end;
  for b : bank_t do
    for k : 0..STAGE_DEPTH-1 do
      if k < s.stage[b].count then
        Untag(s.stage[b].item[k].tag);
      end;
    end;
  end;
  for p : port_t do
    for k : 0..QUEUE_DEPTH-1 do
      if k < s.queue[p].count then
        Untag(s.queue[p].item[k]);
      end;
    end;
  end;
end;

-- A later job's copy may not leave ahead of the watched copy, and the
-- watched copy leaves once, from its own port.
procedure Deliver(var s : slice_t; p : port_t; w : tag_t);
begin
  if w = 2 then
    error "copy delivered ahead of an older job's copy for the same port";
  end;
  if w = 1 then
    assert s.watch.live & p = s.watch.port "copy delivered twice or to a port its job does not hold";
    Release(s);
  end;
end;

-- EGRESS PULL
-- A pull takes effect at the edge that ends its cycle, so a pull between
-- two steps stands for a request in the earlier cycle.
procedure Pull(var s : slice_t; p : port_t);
var
  w : tag_t;
begin
  w := s.queue[p].item[0];
  for k : 0..QUEUE_DEPTH-1 do
    if k + 1 < s.queue[p].count then
      s.queue[p].item[k] := s.queue[p].item[k + 1];
    end;
  end;
  undefine s.queue[p].item[s.queue[p].count - 1];
  s.queue[p].count := s.queue[p].count - 1;
  s.reserved[p] := s.reserved[p] - 1;
  Deliver(s, p, w);
end;

-- ONE CLOCK CYCLE
-- Every decision reads the registers as they stand at the start of the
-- cycle (s), and every update goes to the next state (n).
procedure Step(var s : slice_t; arrival : 0..MAPS; watch : boolean; start : start_t);
var
  n : slice_t;
  grant : entry_set_t;
  loaded : map_t;
  eligible : map_t;
  head : copy_t;
  p : port_t;
  e : entry_t;
  granted : 0..GRANTS;
  peeled : 0..2;
  draining : boolean;
  found : boolean;
  value : 0..MAPS;
begin
  n := s;

  -- STAGING INTO THE QUEUES
  for b : bank_t do
    if s.stage[b].count > 0 then
      head := s.stage[b].item[0];
      assert s.queue[head.port].count < QUEUE_DEPTH "staged copy finds its queue full";
      n.queue[head.port].item[n.queue[head.port].count] := head.tag;
      n.queue[head.port].count := n.queue[head.port].count + 1;
      for k : 0..STAGE_DEPTH-1 do
        if k + 1 < s.stage[b].count then
          n.stage[b].item[k] := n.stage[b].item[k + 1];
        end;
      end;
      undefine n.stage[b].item[s.stage[b].count - 1];
      n.stage[b].count := n.stage[b].count - 1;
    end;
  end;

  -- CROSSBAR
  -- Each bank grants as many requests as it can take, scanning from its
  -- start entry. Any start is allowed, which covers round robin.
  for f : entry_t do
    grant[f] := false;
  end;
  for b : bank_t do
    granted := 0;
    for k : 0..ENTRIES-1 do
      e := (start[b] + k) % ENTRIES;
      if granted < GrantLimit(s, b) & Requests(s, e, b) then
        assert s.reserved[s.slot[e].port] < QUEUE_DEPTH "copy granted without room at its port";
        for f : entry_t do
          if grant[f] then
            assert ORDER_RUN | s.slot[f].port != s.slot[e].port "bank grants two copies of one port in one cycle";
          end;
        end;
        grant[e] := true;
        granted := granted + 1;
        n.stage[b].item[n.stage[b].count].port := s.slot[e].port;
        n.stage[b].item[n.stage[b].count].tag := s.slot[e].tag;
        n.stage[b].count := n.stage[b].count + 1;
        n.reserved[s.slot[e].port] := n.reserved[s.slot[e].port] + 1;
      end;
    end;
  end;

  -- SLOT RELEASE AND DEPENDENCY CLEAR
  for f : entry_t do
    if grant[f] then
      undefine n.slot[f];
      n.slot[f].valid := false;
    elsif s.slot[f].valid then
      for g : entry_t do
        if grant[g] then
          n.slot[f].dep[g] := false;
        end;
      end;
    end;
  end;

  -- PEEL
  for q : port_t do
    loaded[q] := false;
  end;
  for l : lane_t do
    draining := true;
    for k : 0..1 do
      if s.slot[2 * l + k].valid & !grant[2 * l + k] then
        draining := false;
      end;
    end;
    if s.lane[l].busy & draining then
      for q : port_t do
        eligible[q] := s.lane[l].map[q] & s.peel_map[q];
      end;
      if BROKEN != 2 then
        for j : lane_t do
          if j != l & s.lane[j].busy then
            if s.older[j][l] then
              for q : port_t do
                if s.lane[j].map[q] then
                  eligible[q] := false;
                end;
              end;
            end;
          end;
        end;
      end;
      peeled := 0;
      for q := PORTS - 1 to 0 by -1 do
        if eligible[q] & peeled < 2 then
          assert ORDER_RUN | !loaded[q] "two lanes peel one port in the same cycle";
          loaded[q] := true;
          e := 2 * l + peeled;
          n.slot[e].valid := true;
          n.slot[e].port := q;
          n.slot[e].tag := CopyTag(s, s.lane[l].tag, q);
          for f : entry_t do
            n.slot[e].dep[f] := false;
            if BROKEN != 1 & f != e & s.slot[f].valid & !grant[f] then
              if s.slot[f].port = q then
                n.slot[e].dep[f] := true;
              end;
            end;
          end;
          n.lane[l].map[q] := false;
          peeled := peeled + 1;
        end;
      end;
      n.lane[l].tag := JobTag(s, n.lane[l].tag, n.lane[l].map);
      if MapEmpty(n.lane[l].map) then
        undefine n.lane[l];
        n.lane[l].busy := false;
        for j : lane_t do
          undefine n.older[l][j];
          undefine n.older[j][l];
        end;
      end;
    end;
  end;

  -- DISPATCH
  -- A lane that empties in this cycle is free for the FIFO head at the same
  -- edge, even while its slot entries still wait. A zero quarter is dropped
  -- at the head and needs no lane.
  if s.fifo_count > 0 then
    found := false;
    if MapEmpty(s.fifo[0].map) then
      found := true;
    else
      for l : lane_t do
        if !found & !n.lane[l].busy then
          found := true;
          n.lane[l].busy := true;
          n.lane[l].map := s.fifo[0].map;
          n.lane[l].tag := s.fifo[0].tag;
          for j : lane_t do
            if j != l & n.lane[j].busy then
              n.older[j][l] := true;
              n.older[l][j] := false;
            end;
          end;
          n.older[l][l] := false;
        end;
      end;
    end;
    if found then
      for k : 0..FIFO_DEPTH-1 do
        if k + 1 < s.fifo_count then
          n.fifo[k] := n.fifo[k + 1];
        end;
      end;
      undefine n.fifo[s.fifo_count - 1];
      n.fifo_count := n.fifo_count - 1;
    end;
  end;

  -- PEEL MAP REGISTER
  for b : bank_t do
    n.tight_allowed_q[b] := TightAllowed(s, b);
  end;
  for q : port_t do
    n.peel_map[q] := PortAmple(s, q) | (PortRoom(s, q) & TightAllowed(s, BankOf(q)));
  end;

  -- JOB ARRIVAL
  if arrival > 0 then
    assert n.fifo_count < FIFO_DEPTH "job FIFO overflows";
    value := arrival - 1;
    for q : port_t do
      n.fifo[n.fifo_count].map[q] := value % 2 = 1;
      value := value / 2;
    end;
    if watch then
      n.watch.live := true;
      n.watch.port := WATCH_PORT;
      n.fifo[n.fifo_count].tag := 1;
    elsif s.watch.live then
      n.fifo[n.fifo_count].tag := JobTag(s, 2, n.fifo[n.fifo_count].map);
    else
      n.fifo[n.fifo_count].tag := 0;
    end;
    n.fifo_count := n.fifo_count + 1;
  end;

  s := n;
end;

-- CHECKS
function Conserved(var s : slice_t) : boolean;
var
  count : 0..ENTRIES + 4;
begin
  count := 0;
  for k : 0..FIFO_DEPTH-1 do
    if k < s.fifo_count then
      if s.fifo[k].tag = 1 then
        count := count + 1;
      end;
    end;
  end;
  for l : lane_t do
    if s.lane[l].busy then
      if s.lane[l].tag = 1 then
        count := count + 1;
      end;
    end;
  end;
  for e : entry_t do
    if s.slot[e].valid then
      if s.slot[e].tag = 1 then
        count := count + 1;
      end;
    end;
  end;
  for b : bank_t do
    for k : 0..STAGE_DEPTH-1 do
      if k < s.stage[b].count then
        if s.stage[b].item[k].tag = 1 then
          count := count + 1;
        end;
      end;
    end;
  end;
  for p : port_t do
    for k : 0..QUEUE_DEPTH-1 do
      if k < s.queue[p].count then
        if s.queue[p].item[k] = 1 then
          count := count + 1;
        end;
      end;
    end;
  end;
  if s.watch.live then
    return count = 1;
  end;
  return count = 0;
end;

function ReservedExact(var s : slice_t) : boolean;
var
  count : 0..QUEUE_DEPTH + ENTRIES;
begin
  for p : port_t do
    count := s.queue[p].count;
    for k : 0..STAGE_DEPTH-1 do
      if k < s.stage[BankOf(p)].count then
        if s.stage[BankOf(p)].item[k].port = p then
          count := count + 1;
        end;
      end;
    end;
    if s.reserved[p] != count | count > QUEUE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- A port that is never pulled may keep its own jobs. Every copy for another
-- port must leave, and the FIFO head may wait only while every lane is busy.
function Settled(var s : slice_t; held : port_t) : boolean;
begin
  for l : lane_t do
    if s.lane[l].busy then
      for q : port_t do
        if q != held & s.lane[l].map[q] then
          return false;
        end;
      end;
    elsif s.fifo_count > 0 then
      return false;
    end;
  end;
  for e : entry_t do
    if s.slot[e].valid then
      if s.slot[e].port != held then
        return false;
      end;
    end;
  end;
  for b : bank_t do
    for k : 0..STAGE_DEPTH-1 do
      if k < s.stage[b].count then
        if s.stage[b].item[k].port != held then
          return false;
        end;
      end;
    end;
  end;
  for q : port_t do
    if q != held & s.queue[q].count > 0 then
      return false;
    end;
  end;
  return true;
end;

-- Progress: with no further job and every port pulled in every cycle, the
-- slice empties within DRAIN_CYCLES cycles. With port held never pulled,
-- the slice settles within as many cycles. Held PORTS pulls every port.
function Drains(var s : slice_t; held : 0..PORTS) : boolean;
var
  t : slice_t;
  start : start_t;
begin
  for b : bank_t do
    start[b] := 0;
  end;
  t := s;
  for k : 0..DRAIN_CYCLES do
    if held = PORTS then
      if Idle(t) then
        return true;
      end;
    elsif Settled(t, held) then
      return true;
    end;
    for p : port_t do
      if p != held & t.queue[p].count > 0 then
        Pull(t, p);
      end;
    end;
    Step(t, 0, false, start);
  end;
  return false;
end;

-- RESET
startstate "reset"
begin
  S.fifo_count := 0;
  for l : lane_t do
    S.lane[l].busy := false;
  end;
  for e : entry_t do
    S.slot[e].valid := false;
  end;
  for b : bank_t do
    S.stage[b].count := 0;
  end;
  for p : port_t do
    S.queue[p].count := 0;
    S.reserved[p] := 0;
    S.peel_map[p] := true;
  end;
  for b : bank_t do
    S.tight_allowed_q[b] := false;
  end;
  S.watch.live := false;
end;

-- CLOCK CYCLE WITH A JOB OR NONE
function Offered(arrival : 1..MAPS) : boolean;
var
  rest : 0..JOB_MAPS;
begin
  rest := JOB_MAPS;
  for k : 1..MAPS do
    if k = arrival then
      return rest % 2 = 1;
    end;
    rest := rest / 2;
  end;
  return false;
end;

function Admissible(var s : slice_t; arrival : 0..MAPS; watch : boolean) : boolean;
var
  value : 0..MAPS;
begin
  if arrival = 0 then
    return !watch;
  end;
  if s.fifo_count = FIFO_DEPTH | !Offered(arrival) then
    return false;
  end;
  if !watch then
    return true;
  end;
  if !ORDER_RUN | s.watch.live then
    return false;
  end;
  value := arrival - 1;
  for q : port_t do
    if q = WATCH_PORT then
      return value % 2 = 1;
    end;
    value := value / 2;
  end;
  return false;
end;

ruleset arrival : 0..MAPS; watch : boolean; code : 0..STARTS-1 do
  rule "cycle"
    Admissible(S, arrival, watch) & StartUseful(S, StartOf(code))
  ==>
  begin
    Step(S, arrival, watch, StartOf(code));
  end;
end;

-- EGRESS REQUESTS
-- Any set of ports may be pulled in a cycle, more than the one request per
-- bank that the egress lanes carry.
ruleset p : port_t do
  rule "pull"
    S.queue[p].count > 0
  ==>
  begin
    Pull(S, p);
  end;
end;

-- STATE CHECKS
-- These stand in rule guards rather than invariants, because the verifier
-- evaluates a guard once for each state and an invariant once for each
-- successor, and the drain check runs up to DRAIN_CYCLES cycles.
rule "every copy owed is held exactly once in the slice"
  !Conserved(S)
==>
begin
  error "a copy is lost or duplicated";
end;

rule "reserved equals queued plus staged and stays within the queue"
  !ORDER_RUN & !ReservedExact(S)
==>
begin
  error "reserved count is wrong";
end;

rule "the slice drains when every port is pulled"
  !ORDER_RUN & !Drains(S, PORTS)
==>
begin
  error "the slice does not drain";
end;

ruleset held : port_t do
  rule "jobs without a port that is never pulled drain"
    !ORDER_RUN & !Drains(S, held)
  ==>
  begin
    error "a port that is never pulled holds back other ports";
  end;
end;

-- SIZES AND LATENCIES
const
  JOB_CREDITS : 3;
  JOB_STAGES : 2;            -- top registers from issue to the quarter register
  RESET_STAGES : 3;          -- rst_n to the slice's reset flop
  INIT_CYCLES : 1;           -- top initialisation after reset
  RESET_LOW : 4;             -- fewest cycles the environment holds rst_n low

-- VARIANTS
-- 0 is the protocol as specified. The others must fail: 1 drops a zero
-- quarter at the slice's pin and owes its credit in the same job_credit
-- pulse as a dispatch pop, 2 holds rst_n low for only three cycles.
  BROKEN : 0;

type
  job_t : record
    valid : boolean;
    zero : boolean;          -- the slice's quarter of the row is all zero
  end;

  link_t : record
    -- reset pipeline
    low : 0..RESET_LOW;      -- cycles rst_n has been low, saturating
    reset : array [1..RESET_STAGES] of boolean;

    -- top
    init : 0..INIT_CYCLES;
    credits : 0..JOB_CREDITS;
    issue : array [1..JOB_STAGES] of job_t;
    credit_pin : boolean;    -- job_credit captured at the top, not reset

    -- slice
    job_pin : job_t;
    fifo_count : 0..JOB_CREDITS;
    fifo_zero : array [0..JOB_CREDITS-1] of boolean;
    job_credit : boolean;
  end;

var
  L : link_t;

-- HELPERS
function TopInReset(var s : link_t) : boolean;
begin
  return s.reset[1];
end;

function SliceInReset(var s : link_t) : boolean;
begin
  return s.reset[RESET_STAGES];
end;

function ResetMinimum() : 1..RESET_LOW;
begin
  if BROKEN = 2 then
    return 3;
  end;
  return RESET_LOW;
end;

function CreditsOwed(var s : link_t) : 0..3 * JOB_CREDITS;
var
  count : 0..3 * JOB_CREDITS;
begin
  count := s.fifo_count;
  for k : 1..JOB_STAGES do
    if s.issue[k].valid then
      count := count + 1;
    end;
  end;
  if s.job_pin.valid then
    count := count + 1;
  end;
  if s.job_credit then
    count := count + 1;
  end;
  if s.credit_pin then
    count := count + 1;
  end;
  return count;
end;

-- ONE CLOCK CYCLE
-- rst_n, the job the top offers (0 none, 1 zero quarter, 2 other) and
-- whether a lane is free for the FIFO head are the inputs of the cycle.
procedure Step(var s : link_t; rst_n : boolean; offer : 0..2; lane_free : boolean);
var
  n : link_t;
  pop : boolean;
  drop : boolean;
begin
  n := s;

  -- RESET PIPELINE
  if rst_n then
    n.low := 0;
  elsif s.low < RESET_LOW then
    n.low := s.low + 1;
  end;
  n.reset[1] := !rst_n;
  for k : 2..RESET_STAGES do
    n.reset[k] := s.reset[k - 1];
  end;

  -- SLICE
  if SliceInReset(s) then
    n.job_pin.valid := false;
    undefine n.job_pin.zero;
    n.fifo_count := 0;
    undefine n.fifo_zero;
    n.job_credit := false;
  else
    pop := false;
    if s.fifo_count > 0 then
      pop := s.fifo_zero[0] | lane_free;
    end;
    if pop then
      for k : 0..JOB_CREDITS-2 do
        if k + 1 < s.fifo_count then
          n.fifo_zero[k] := s.fifo_zero[k + 1];
        end;
      end;
      undefine n.fifo_zero[s.fifo_count - 1];
      n.fifo_count := s.fifo_count - 1;
    end;

    drop := false;
    if s.job_pin.valid then
      if BROKEN = 1 & s.job_pin.zero then
        drop := true;
      else
        assert s.fifo_count < JOB_CREDITS "job FIFO overflows";
        n.fifo_zero[n.fifo_count] := s.job_pin.zero;
        n.fifo_count := n.fifo_count + 1;
      end;
    end;

    -- One pulse a cycle, so a drop and a pop in one cycle owe two credits
    -- and the broken variant returns one.
    n.job_credit := pop | drop;

    n.job_pin := s.issue[JOB_STAGES];
  end;

  -- JOB REACHING A SLICE IN RESET
  if SliceInReset(s) & !TopInReset(s) then
    assert !s.issue[JOB_STAGES].valid "job reaches a slice that is in reset";
  end;

  -- TOP
  n.credit_pin := s.job_credit;
  if TopInReset(s) then
    n.init := 0;
    n.credits := JOB_CREDITS;
    for k : 1..JOB_STAGES do
      n.issue[k].valid := false;
      undefine n.issue[k].zero;
    end;
  else
    if s.init < INIT_CYCLES then
      n.init := s.init + 1;
    end;
    for k : 2..JOB_STAGES do
      n.issue[k] := s.issue[k - 1];
    end;
    n.issue[1].valid := false;
    undefine n.issue[1].zero;
    if s.credit_pin then
      assert s.credits < JOB_CREDITS "credit returned to a full counter";
      n.credits := n.credits + 1;
    end;
    if offer > 0 & s.init = INIT_CYCLES & s.credits > 0 then
      n.issue[1].valid := true;
      n.issue[1].zero := offer = 1;
      n.credits := n.credits - 1;
    end;
  end;

  s := n;
end;

-- RESET
-- The unreset credit pin flop may power up either way.
ruleset pin : boolean do
  startstate "power up"
  begin
    L.low := RESET_LOW;
    for k : 1..RESET_STAGES do
      L.reset[k] := true;
    end;
    L.init := 0;
    L.credits := JOB_CREDITS;
    for k : 1..JOB_STAGES do
      L.issue[k].valid := false;
    end;
    L.credit_pin := pin;
    L.job_pin.valid := false;
    L.fifo_count := 0;
    L.job_credit := false;
  end;
end;

-- CLOCK CYCLE
-- Once rst_n falls it stays low for at least the minimum number of cycles.
ruleset rst_n : boolean; offer : 0..2; lane_free : boolean do
  rule "cycle"
    !rst_n | L.low = 0 | L.low >= ResetMinimum()
  ==>
  begin
    Step(L, rst_n, offer, lane_free);
  end;
end;

-- CHECKS
invariant "credits, jobs in flight, FIFO entries and credit pulses add up to JOB_CREDITS"
  TopInReset(L) | L.credits + CreditsOwed(L) = JOB_CREDITS;

invariant "the counter is full whenever the link is idle"
  TopInReset(L) | CreditsOwed(L) > 0 | L.credits = JOB_CREDITS;

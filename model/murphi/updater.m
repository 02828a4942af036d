-- ============================================================================
-- updater.m
-- Per-table update read-modify-write order
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One table of 2 banks x 2 rows, one entry per row (bank = low index bit).
-- The starvation limit is 2 here against 8 in the RTL. It is only a counter
-- compare, and the lookup may pick any bank in every cycle, so a larger value
-- adds counter states but no new orderings.
-- One pending write per table. A read at the limit still yields its bank to
-- an older write of the same table, and with two pending writes that pushes
-- a read past the limit.
-- Half of a 3-entry queue rounds up to 2 entries.
-- Values are kept mod 3 with steps 1 and 2, where two steps applied in the
-- wrong order give a different value.

const
  BANKS         : 2;
  ENTRIES       : 4;
  VALUES        : 3;
  QUEUE_DEPTH   : 3;
  URGENT_LEVEL  : 2;
  STARVE_LIMIT  : 2;
  WRITE_SLOTS   : 1;

type
  entry_t  : 0..ENTRIES-1;
  value_t  : 0..VALUES-1;
  step_t   : 1..2;
  count_t  : 0..QUEUE_DEPTH;
  wait_t   : 0..STARVE_LIMIT+1;
  slots_t  : 0..WRITE_SLOTS;
  slot_t   : -1..WRITE_SLOTS-1;

  record_t : record
    idx  : entry_t;
    step : step_t;
  end;

  capture_t : record
    idx    : entry_t;
    step   : step_t;
    data   : value_t;
    before : value_t;
    expect : value_t;
  end;

  write_t : record
    idx   : entry_t;
    value : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank         : array [entry_t] of value_t;
  reference    : array [entry_t] of value_t;

  count        : count_t;
  taken        : count_t;
  othersTaken  : count_t;

  headValid    : boolean;
  head         : record_t;
  headWait     : wait_t;

  captureValid : boolean;
  capture      : capture_t;

  writeCount   : slots_t;
  writes       : array [0..WRITE_SLOTS-1] of write_t;
  writeWait    : wait_t;

  stopped      : boolean;
  stallTime    : wait_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function BankOf(e : entry_t) : 0..BANKS-1;
begin
  return e % BANKS;
end;

function Apply(v : value_t; k : step_t) : value_t;
begin
  return (2 * v + k) % VALUES;
end;

function YoungestWrite(e : entry_t) : slot_t;
var
  found : slot_t;
begin
  found := -1;
  for i := 0 to WRITE_SLOTS-1 do
    if i < writeCount then
      if writes[i].idx = e then
        found := i;
      end;
    end;
  end;
  return found;
end;

function Drained() : boolean;
begin
  return count = 0 & !captureValid & writeCount = 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- look = ENTRIES is an idle lookup. retire: 0 idle, 1 push, 2 stop.
procedure Cycle(look : 0..ENTRIES; retire : 0..2; othersTake : boolean;
                newIdx : entry_t; newStep : step_t);
var
  urgent       : boolean;
  lookActive   : boolean;
  lookSlot     : slot_t;
  lookNeedBank : boolean;
  lookMiss     : boolean;
  lookGot      : value_t;
  lookExpect   : value_t;

  writeGo      : boolean;
  written      : write_t;

  readReady    : boolean;
  readGo       : boolean;
  readData     : value_t;
  readSlot     : slot_t;
  computeGo    : boolean;
  computed     : write_t;
  startCount   : count_t;
  progress     : boolean;
begin
  -- head of this table
  if !headValid & taken < count then
    headValid := true;
    head.idx  := newIdx;
    head.step := newStep;
    headWait  := 0;
  end;

  startCount := count;
  urgent     := count >= URGENT_LEVEL;

  -- lookup against pending writes
  lookActive   := look < ENTRIES;
  lookMiss     := false;
  lookNeedBank := false;
  if lookActive then
    lookSlot := YoungestWrite(look);
    if lookSlot >= 0 then
      lookGot := writes[lookSlot].value;
    else
      lookNeedBank := true;
      lookGot      := bank[look];
    end;
    if captureValid & capture.idx = look then
      lookExpect := capture.before;
    else
      lookExpect := reference[look];
    end;
  end;

  -- oldest pending write
  writeGo := false;
  if writeCount > 0 then
    if !lookNeedBank | BankOf(look) != BankOf(writes[0].idx) then
      writeGo := true;
    elsif urgent | writeWait >= STARVE_LIMIT then
      writeGo  := true;
      lookMiss := true;
    end;
  end;

  -- compute stage into the write buffer
  computeGo := captureValid &
               (writeCount - (writeGo ? 1 : 0) < WRITE_SLOTS);

  -- update read of the head record
  readGo    := false;
  readReady := headValid & (!captureValid | computeGo);
  if readReady then
    readSlot := YoungestWrite(head.idx);
    if captureValid & capture.idx = head.idx then
      -- Take the result being computed this cycle. The older record is not
      -- yet a pending write, and the bank still holds the value before it.
      readGo   := true;
      readData := Apply(capture.data, capture.step);
    elsif readSlot >= 0 then
      readGo   := true;
      readData := writes[readSlot].value;
    elsif lookNeedBank & !lookMiss & look = head.idx then
      readGo   := true;
      readData := bank[look];
    elsif !writeGo | BankOf(head.idx) != BankOf(writes[0].idx) then
      if !lookNeedBank | BankOf(look) != BankOf(head.idx) then
        readGo   := true;
        readData := bank[head.idx];
      elsif urgent | headWait >= STARVE_LIMIT then
        readGo   := true;
        readData := bank[head.idx];
        lookMiss := true;
      end;
    end;
  end;

  -- lookup answer
  if lookActive & !lookMiss then
    assert lookGot = lookExpect "lookup data outside the update order";
  end;

  -- bank write
  if writeGo then
    written := writes[0];
    bank[written.idx] := written.value;
    for i := 0 to WRITE_SLOTS-1 do
      if i + 1 < writeCount then
        writes[i] := writes[i + 1];
      end;
    end;
    writeCount := writeCount - 1;
    undefine writes[writeCount];
  end;

  if computeGo then
    computed.idx   := capture.idx;
    computed.value := Apply(capture.data, capture.step);
    assert computed.value = capture.expect "write value differs from program order";
    writes[writeCount] := computed;
    writeCount   := writeCount + 1;
    captureValid := false;
    undefine capture;
  end;

  -- read issue and acceptance
  if readGo then
    assert readData = reference[head.idx] "update read misses an older update";
    captureValid   := true;
    capture.idx    := head.idx;
    capture.step   := head.step;
    capture.data   := readData;
    capture.before := reference[head.idx];
    reference[head.idx] := Apply(reference[head.idx], head.step);
    capture.expect := reference[head.idx];
    taken := taken + 1;
    headValid := false;
    undefine head;
    undefine headWait;
  elsif readReady then
    headWait := headWait + 1;
    assert headWait <= STARVE_LIMIT "update read refused past the limit";
  end;

  -- write starvation counter
  if writeCount = 0 then
    undefine writeWait;
  elsif writeGo | isundefined(writeWait) then
    writeWait := 0;
  else
    writeWait := writeWait + 1;
    assert writeWait <= STARVE_LIMIT "update write refused past the limit";
  end;

  -- other three tables take in order
  progress := readGo | writeGo | computeGo;
  if (othersTake | stopped) & othersTaken < count then
    othersTaken := othersTaken + 1;
    progress    := true;
  end;

  -- free entries every table has taken
  while taken > 0 & othersTaken > 0 do
    count       := count - 1;
    taken       := taken - 1;
    othersTaken := othersTaken - 1;
  end;

  -- retire side
  if retire = 1 & startCount < QUEUE_DEPTH then
    if !stopped then
      count := count + 1;
    elsif Drained() then
      stopped := false;
      count   := count + 1;
    end;
  elsif retire = 2 & !stopped then
    stopped := true;
  end;

  -- Once retire stops, every cycle must move a record, a write or a queue
  -- entry within the limit. Each move shrinks the remaining work, so the
  -- queue and pipeline empty in bounded time.
  if stopped & !Drained() then
    if progress | isundefined(stallTime) then
      stallTime := 0;
    else
      stallTime := stallTime + 1;
      assert stallTime <= STARVE_LIMIT "no progress after retire stopped";
    end;
  else
    undefine stallTime;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_t do
    bank[e]      := 0;
    reference[e] := 0;
  end;
  count        := 0;
  taken        := 0;
  othersTaken  := 0;
  headValid    := false;
  captureValid := false;
  writeCount   := 0;
  stopped      := false;
  undefine head;
  undefine headWait;
  undefine capture;
  undefine writes;
  undefine writeWait;
  undefine stallTime;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- The head record is chosen only when it becomes this table's head, so the
-- other queue entries need no contents.
ruleset look : 0..ENTRIES do
ruleset retire : 0..2 do
ruleset othersTake : boolean do
ruleset newIdx : entry_t do
ruleset newStep : step_t do
  rule "cycle"
    ((!headValid & taken < count) | (newIdx = 0 & newStep = 1)) &
    (!othersTake | (othersTaken < count & !stopped)) &
    (retire = 0 | (retire = 1 & count < QUEUE_DEPTH & (!stopped | Drained())) |
     (retire = 2 & !stopped))
  ==>
  begin
    Cycle(look, retire, othersTake, newIdx, newStep);
  end;
end; end; end; end; end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "table matches program order when idle"
  Drained() -> forall e : entry_t do bank[e] = reference[e] end;

invariant "queue pointers in range"
  taken <= count & othersTaken <= count & (taken = 0 | othersTaken = 0);

invariant "head only for an untaken entry"
  headValid -> taken < count;

-- Link message model

const
  IDS: 2;
  REQ_CREDITS: 2;
  META_CREDITS: 1;
  MAX_FETCHES: 2;
  DEPTH: 2;
  RESETS: 1;
  MISUSE: true;

type
  Id: scalarset(IDS);
  Data: 0..2;
  Credits: 0..REQ_CREDITS;
  Slot: 0..REQ_CREDITS-1;
  -- CONFIG stands for a register that the lock guards, LOCK for a LOCK
  -- with data[0] = 1. A LOCK with data[0] = 0 behaves as CONFIG.
  Kind: enum {FREE, READ, WRITE, CONFIG, ROOT, LOCK, IRQ_CLEAR, PROTO};
  Status: enum {OK, INTEGRITY, PROTOCOL};
  Phase: enum {IN_RESET, CLEARING, WAITING, RUNNING};

  DownOp: enum {D_READ_ADDR, D_READ_DATA, D_WRITE, D_META_DATA, D_CONFIG, D_BAD_OPCODE, D_META_CREDIT};
  UpOp: enum {U_REQ_CREDIT, U_FETCH, U_RESPONSE};

  -- Field credit is for the invariants only. Field bogus marks a line that
  -- no fetch after the last reset asked for.
  DownMessage: record
    op: DownOp;
    id: Id;
    data: Data;
    register: Kind;
    credit: boolean;
    close: boolean;
    bogus: boolean;
    misuse: boolean;
  end;

  UpMessage: record
    op: UpOp;
    id: Id;
    status: Status;
    data: Data;
  end;

  DownLink: record
    message: array [0..DEPTH-1] of DownMessage;
    count: 0..DEPTH;
  end;

  UpLink: record
    message: array [0..DEPTH-1] of UpMessage;
    count: 0..DEPTH;
  end;

var
  down: DownLink;
  up: UpLink;
  resetsLeft: 0..RESETS;

  engine: record
    phase: Phase;
    kind: array [Id] of Kind;
    hasData: array [Id] of boolean;
    data: array [Id] of Data;
    looked: array [Id] of boolean;
    failed: array [Id] of boolean;
    queue: array [Slot] of Id;
    queued: Credits;
    walking: boolean;
    fetchOut: boolean;
    fetchesLeft: 0..MAX_FETCHES;
    metaCredits: 0..META_CREDITS;
    owed: Credits;
    granted: Credits;
    irq: boolean;
    locked: boolean;
  end;

  ctl: record
    phase: Phase;
    kind: array [Id] of Kind;
    dataSent: array [Id] of boolean;
    data: array [Id] of Data;
    older: array [Id] of array [Id] of boolean;
    behind: array [Id] of array [Id] of boolean;
    credits: Credits;
    fetchOpen: boolean;
    fetchId: Id;
    staleOpen: boolean;
    staleId: Id;
    metaOwed: 0..META_CREDITS;
    metaStarted: boolean;
    locked: boolean;
  end;

-- Link helpers

procedure SendDown(op: DownOp; credit: boolean; close: boolean; bogus: boolean);
begin
  assert down.count < DEPTH "down link overflow";
  down.message[down.count].op := op;
  undefine down.message[down.count].id;
  undefine down.message[down.count].data;
  undefine down.message[down.count].register;
  down.message[down.count].credit := credit;
  down.message[down.count].close := close;
  down.message[down.count].bogus := bogus;
  down.message[down.count].misuse := false;
  down.count := down.count + 1;
end;

procedure SendUp(op: UpOp);
begin
  assert up.count < DEPTH "up link overflow";
  up.message[up.count].op := op;
  undefine up.message[up.count].id;
  undefine up.message[up.count].status;
  undefine up.message[up.count].data;
  up.count := up.count + 1;
end;

procedure PopDown();
begin
  for k: 0..DEPTH-2 do
    down.message[k] := down.message[k+1];
  end;
  undefine down.message[DEPTH-1];
  down.count := down.count - 1;
end;

procedure PopUp();
begin
  for k: 0..DEPTH-2 do
    up.message[k] := up.message[k+1];
  end;
  undefine up.message[DEPTH-1];
  up.count := up.count - 1;
end;

function CreditPulsesUp(): Credits;
var n: Credits;
begin
  n := 0;
  for k: 0..DEPTH-1 do
    if k < up.count then
      if up.message[k].op = U_REQ_CREDIT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function CreditsDown(): Credits;
var n: Credits;
begin
  n := 0;
  for k: 0..DEPTH-1 do
    if k < down.count then
      if down.message[k].credit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A misused message is kept from crossing the response of its id. Once
-- crossed it arrives on a free id and is taken as new.
function MisuseInFlight(i: Id): boolean;
begin
  for k: 0..DEPTH-1 do
    if k < down.count then
      if down.message[k].misuse & !down.message[k].close then
        if down.message[k].id = i then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function ResponseInFlight(i: Id): boolean;
begin
  for k: 0..DEPTH-1 do
    if k < up.count then
      if up.message[k].op = U_RESPONSE then
        if up.message[k].id = i then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function Running(): boolean;
begin
  return engine.phase = RUNNING & ctl.phase = RUNNING;
end;

function IsConfig(kind: Kind): boolean;
begin
  return kind = CONFIG | kind = ROOT | kind = LOCK | kind = IRQ_CLEAR;
end;

function NeverRefused(kind: Kind): boolean;
begin
  return kind = ROOT | kind = IRQ_CLEAR;
end;

function IsRequest(kind: Kind): boolean;
begin
  return kind = READ | kind = WRITE | IsConfig(kind);
end;

function LockAnsweredUp(): boolean;
begin
  for k: 0..DEPTH-1 do
    if k < up.count then
      if up.message[k].op = U_RESPONSE & up.message[k].status = OK then
        if ctl.kind[up.message[k].id] = LOCK then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- An INTEGRITY or PROTOCOL response on the up link with no IRQ_CLEAR
-- answer behind it
function ErrorUncleared(): boolean;
var uncleared: boolean;
begin
  uncleared := false;
  for k: 0..DEPTH-1 do
    if k < up.count then
      if up.message[k].op = U_RESPONSE then
        if up.message[k].status = INTEGRITY | up.message[k].status = PROTOCOL then
          uncleared := true;
        elsif ctl.kind[up.message[k].id] = IRQ_CLEAR then
          uncleared := false;
        end;
      end;
    end;
  end;
  return uncleared;
end;

-- The newest response on the up link, or OK if there is none
function NewestStatus(): Status;
var status: Status;
begin
  status := OK;
  for k: 0..DEPTH-1 do
    if k < up.count then
      if up.message[k].op = U_RESPONSE then
        status := up.message[k].status;
      end;
    end;
  end;
  return status;
end;

-- Engine helpers

procedure FreeEngineId(i: Id);
begin
  engine.kind[i] := FREE;
  engine.hasData[i] := false;
  undefine engine.data[i];
  engine.looked[i] := false;
  engine.failed[i] := false;
end;

procedure PopQueue();
begin
  for k: 0..REQ_CREDITS-2 do
    if isundefined(engine.queue[k+1]) then
      undefine engine.queue[k];
    else
      engine.queue[k] := engine.queue[k+1];
    end;
  end;
  undefine engine.queue[REQ_CREDITS-1];
  engine.queued := engine.queued - 1;
  engine.owed := engine.owed + 1;
end;

procedure ClearEngine();
begin
  engine.phase := IN_RESET;
  for i: Id do
    FreeEngineId(i);
  end;
  undefine engine.queue;
  engine.queued := 0;
  engine.walking := false;
  engine.fetchOut := false;
  engine.fetchesLeft := 0;
  engine.metaCredits := 0;
  engine.owed := 0;
  engine.granted := 0;
  engine.irq := false;
  engine.locked := false;
end;

procedure FreeControllerId(i: Id);
begin
  ctl.kind[i] := FREE;
  ctl.dataSent[i] := false;
  undefine ctl.data[i];
  for j: Id do
    ctl.older[i][j] := false;
    ctl.behind[i][j] := false;
    ctl.older[j][i] := false;
    ctl.behind[j][i] := false;
  end;
end;

procedure ClearController();
begin
  ctl.phase := IN_RESET;
  for i: Id do
    FreeControllerId(i);
  end;
  ctl.credits := 0;
  ctl.fetchOpen := false;
  undefine ctl.fetchId;
  ctl.metaOwed := 0;
  ctl.metaStarted := false;
  ctl.locked := false;
end;

-- Record order on a new request
procedure OpenId(i: Id; kind: Kind);
begin
  ctl.kind[i] := kind;
  for j: Id do
    if j != i & IsConfig(ctl.kind[j]) then
      ctl.behind[i][j] := true;
    end;
    if IsConfig(kind) & j != i & ctl.kind[j] != FREE & ctl.kind[j] != PROTO then
      ctl.older[i][j] := true;
    end;
  end;
end;

startstate "reset"
begin
  undefine down;
  down.count := 0;
  undefine up;
  up.count := 0;
  resetsLeft := RESETS;
  ClearEngine();
  ClearController();
  ctl.staleOpen := false;
  undefine ctl.staleId;
end;

-- Reset and credit start

rule "rst_n falls"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;

  -- Keep the fetch that DRAM will still answer
  if ctl.fetchOpen then
    ctl.staleOpen := true;
    ctl.staleId := ctl.fetchId;
  end;

  ClearEngine();
  ClearController();
  undefine down;
  down.count := 0;
  undefine up;
  up.count := 0;
end;

rule "rst_n rises"
  engine.phase = IN_RESET & ctl.phase = IN_RESET
==>
begin
  engine.phase := CLEARING;
end;

rule "controller reset clears"
  ctl.phase = IN_RESET & engine.phase != IN_RESET
==>
begin
  ctl.phase := WAITING;
end;

rule "engine reset clears"
  engine.phase = CLEARING
==>
begin
  engine.phase := WAITING;
end;

-- Both senders start only once both resets have cleared and every message
-- sent before has been taken, as CREDIT_START_CYCLES provides.
rule "credits start"
  engine.phase = WAITING & ctl.phase = WAITING & down.count = 0
==>
begin
  engine.phase := RUNNING;
  engine.owed := REQ_CREDITS;
  ctl.phase := RUNNING;
  ctl.metaOwed := META_CREDITS;
end;

-- Controller requests

-- Send ROOT only behind a LOCK, and LOCK only before the reset and before
-- the lock is seen. An unlocked ROOT is handled as CONFIG and a LOCK on a
-- locked engine as a refused CONFIG. A lock after the reset would double
-- the states after it and take the run past five minutes.
function Useful(kind: Kind): boolean;
begin
  if kind = ROOT then
    return ctl.locked | exists j: Id do ctl.kind[j] = LOCK end;
  elsif kind = LOCK then
    return !ctl.locked & resetsLeft > 0;
  end;
  return true;
end;

ruleset i: Id; kind: Kind do
  rule "controller sends request"
    ctl.phase = RUNNING & IsRequest(kind) & Useful(kind) &
    ctl.kind[i] = FREE & ctl.credits > 0 & down.count < DEPTH
  ==>
  begin
    ctl.credits := ctl.credits - 1;
    OpenId(i, kind);
    if kind = READ then
      SendDown(D_READ_ADDR, true, false, false);
    elsif kind = WRITE then
      SendDown(D_WRITE, true, false, false);
    else
      SendDown(D_CONFIG, true, false, false);
      down.message[down.count-1].register := kind;
    end;
    down.message[down.count-1].id := i;
  end;
end;

ruleset i: Id; value: 1..2 do
  rule "controller sends READ_DATA"
    ctl.phase = RUNNING & ctl.kind[i] = READ & !ctl.dataSent[i] & down.count < DEPTH
  ==>
  begin
    ctl.dataSent[i] := true;
    ctl.data[i] := value;
    SendDown(D_READ_DATA, false, false, false);
    down.message[down.count-1].id := i;
    down.message[down.count-1].data := value;
  end;
end;

rule "controller answers fetch"
  ctl.phase = RUNNING & ctl.fetchOpen & down.count < DEPTH
==>
begin
  SendDown(D_META_DATA, false, false, false);
  down.message[down.count-1].id := ctl.fetchId;
  ctl.fetchOpen := false;
  undefine ctl.fetchId;
  ctl.metaOwed := ctl.metaOwed + 1;
end;

rule "controller sends meta_credit"
  ctl.phase = RUNNING & ctl.metaOwed > 0 & down.count < DEPTH
==>
begin
  SendDown(D_META_CREDIT, false, false, false);
  ctl.metaOwed := ctl.metaOwed - 1;
  ctl.metaStarted := true;
end;

-- DRAM still returns a fetch issued before reset. The controller may pass
-- it on only until its first metadata credit after reset.
rule "controller sends stale META_DATA"
  ctl.phase != IN_RESET & ctl.staleOpen & !ctl.metaStarted & down.count < DEPTH
==>
begin
  SendDown(D_META_DATA, false, false, true);
  down.message[down.count-1].id := ctl.staleId;
  ctl.staleOpen := false;
  undefine ctl.staleId;
end;

rule "controller drops stale META_DATA"
  ctl.staleOpen
==>
begin
  ctl.staleOpen := false;
  undefine ctl.staleId;
end;

-- Controller misuse

ruleset i: Id; kind: Kind do
  rule "misuse: request on busy id"
    MISUSE & ctl.phase = RUNNING & (kind = READ | kind = WRITE | kind = CONFIG) &
    ctl.kind[i] != FREE & !ResponseInFlight(i) & ctl.credits > 0 & down.count < DEPTH
  ==>
  begin
    ctl.credits := ctl.credits - 1;
    if kind = READ then
      SendDown(D_READ_ADDR, true, false, false);
    elsif kind = WRITE then
      SendDown(D_WRITE, true, false, false);
    else
      SendDown(D_CONFIG, true, false, false);
    end;
    down.message[down.count-1].id := i;
    down.message[down.count-1].misuse := true;
  end;
end;

-- Send a request before the first credit after reset. Later on the engine
-- cannot tell such a request from one that a credit in flight covers.
ruleset i: Id do
  rule "misuse: request without credit"
    MISUSE & ctl.phase = WAITING & down.count < DEPTH
  ==>
  begin
    SendDown(D_READ_ADDR, false, false, false);
    down.message[down.count-1].id := i;
  end;
end;

ruleset i: Id do
  rule "misuse: READ_DATA on busy id"
    MISUSE & ctl.phase = RUNNING & ctl.kind[i] != FREE & !ResponseInFlight(i) &
    (ctl.kind[i] != READ | ctl.dataSent[i]) & down.count < DEPTH
  ==>
  begin
    SendDown(D_READ_DATA, false, false, false);
    down.message[down.count-1].id := i;
    down.message[down.count-1].data := 1;
    down.message[down.count-1].misuse := true;
  end;
end;

ruleset i: Id do
  rule "misuse: READ_DATA on free id"
    MISUSE & ctl.phase = RUNNING & ctl.kind[i] = FREE & down.count < DEPTH
  ==>
  begin
    ctl.kind[i] := PROTO;
    SendDown(D_READ_DATA, false, false, false);
    down.message[down.count-1].id := i;
    down.message[down.count-1].data := 1;
  end;
end;

-- A META_DATA on an id that the controller does not use can never match
-- a fetch, because a fetch carries the id of a busy transaction.
ruleset i: Id do
  rule "misuse: META_DATA with no fetch"
    MISUSE & ctl.phase = RUNNING & ctl.kind[i] = FREE & down.count < DEPTH
  ==>
  begin
    SendDown(D_META_DATA, false, false, true);
    down.message[down.count-1].id := i;
  end;
end;

ruleset i: Id; op: DownOp do
  rule "misuse: data message too close"
    MISUSE & ctl.phase = RUNNING & down.count < DEPTH &
    (op = D_READ_DATA | op = D_META_DATA |
     ((op = D_WRITE | op = D_CONFIG) & ctl.credits > 0))
  ==>
  begin
    if op = D_WRITE | op = D_CONFIG then
      ctl.credits := ctl.credits - 1;
      SendDown(op, true, true, false);
    else
      SendDown(op, false, true, true);
    end;
    down.message[down.count-1].id := i;
    down.message[down.count-1].data := 1;
  end;
end;

rule "misuse: bad opcode"
  MISUSE & ctl.phase = RUNNING & down.count < DEPTH
==>
begin
  SendDown(D_BAD_OPCODE, false, false, false);
end;

-- Engine ingress

rule "engine takes message"
  down.count > 0
==>
var
  m: DownMessage;
begin
  m := down.message[0];
  PopDown();

  if engine.phase = IN_RESET | engine.phase = CLEARING then
    -- dropped in reset
  elsif m.op = D_META_CREDIT then
    assert engine.metaCredits < META_CREDITS "too many metadata credits";
    engine.metaCredits := engine.metaCredits + 1;
  elsif m.op = D_BAD_OPCODE then
    engine.irq := true;
  elsif m.op = D_READ_ADDR | m.op = D_WRITE | m.op = D_CONFIG then
    if engine.granted = 0 then
      assert !m.credit "credited message taken as uncredited";
      engine.irq := true;
    else
      assert m.credit "uncredited message accepted";
      engine.granted := engine.granted - 1;
      if m.close | engine.kind[m.id] != FREE then
        engine.owed := engine.owed + 1;
        engine.irq := true;
      else
        assert engine.queued < REQ_CREDITS "lookup queue overflow";
        engine.queue[engine.queued] := m.id;
        engine.queued := engine.queued + 1;
        if m.op = D_READ_ADDR then
          engine.kind[m.id] := READ;
        elsif m.op = D_WRITE then
          engine.kind[m.id] := WRITE;
        else
          engine.kind[m.id] := m.register;
        end;
      end;
    end;
  elsif m.op = D_READ_DATA then
    if m.close then
      engine.irq := true;
    elsif engine.kind[m.id] = READ & !engine.hasData[m.id] then
      engine.hasData[m.id] := true;
      engine.data[m.id] := m.data;
    elsif engine.kind[m.id] = FREE then
      -- The id stays busy until its PROTOCOL response has left.
      engine.kind[m.id] := PROTO;
      engine.irq := true;
    else
      engine.irq := true;
    end;
  elsif m.op = D_META_DATA then
    if !m.close & engine.fetchOut & engine.queue[0] = m.id then
      assert !m.bogus "stale or bogus META_DATA taken as a fetched line";
      engine.fetchOut := false;
      engine.fetchesLeft := engine.fetchesLeft - 1;
    else
      engine.irq := true;
    end;
  end;
end;

rule "engine sends req_credit"
  engine.phase = RUNNING & engine.owed > 0 & up.count < DEPTH
==>
begin
  SendUp(U_REQ_CREDIT);
  engine.owed := engine.owed - 1;
  engine.granted := engine.granted + 1;
end;

-- Lookup queue head

ruleset fetches: 0..MAX_FETCHES do
  rule "engine looks up head"
    engine.phase = RUNNING & engine.queued > 0 & !engine.walking &
    (engine.kind[engine.queue[0]] = READ | engine.kind[engine.queue[0]] = WRITE)
  ==>
  begin
    if fetches = 0 then
      engine.looked[engine.queue[0]] := true;
      PopQueue();
    else
      engine.walking := true;
      engine.fetchesLeft := fetches;
    end;
  end;
end;

rule "engine issues fetch"
  engine.walking & !engine.fetchOut & engine.fetchesLeft > 0 &
  engine.metaCredits > 0 & up.count < DEPTH
==>
begin
  engine.metaCredits := engine.metaCredits - 1;
  engine.fetchOut := true;
  SendUp(U_FETCH);
  up.message[up.count-1].id := engine.queue[0];
end;

ruleset pass: boolean do
  rule "engine verifies fetched line"
    engine.walking & !engine.fetchOut & (engine.fetchesLeft = 0 | !pass)
  ==>
  begin
    engine.walking := false;
    engine.fetchesLeft := 0;
    engine.looked[engine.queue[0]] := true;
    engine.failed[engine.queue[0]] := !pass;
    PopQueue();
  end;
end;

-- CONFIG drain and apply
rule "engine applies CONFIG"
  engine.phase = RUNNING & engine.queued > 0 &
  IsConfig(engine.kind[engine.queue[0]]) & !engine.walking & up.count < DEPTH &
  !MisuseInFlight(engine.queue[0]) &
  forall j: Id do !engine.looked[j] end
==>
var
  c: Id;
  refused: boolean;
begin
  c := engine.queue[0];
  refused := engine.locked & !NeverRefused(engine.kind[c]);
  PopQueue();

  -- Only IRQ_CLEAR clears the error level
  if engine.kind[c] = IRQ_CLEAR then
    engine.irq := false;
  end;
  SendUp(U_RESPONSE);
  up.message[up.count-1].id := c;
  up.message[up.count-1].data := 0;
  if refused then
    up.message[up.count-1].status := PROTOCOL;
    engine.irq := true;
  else
    up.message[up.count-1].status := OK;
  end;

  -- Lock as the answer leaves, so that the LOCK itself is answered OK
  if engine.kind[c] = LOCK & !refused then
    engine.locked := true;
  end;
  FreeEngineId(c);
end;

-- Responses

ruleset i: Id do
  rule "engine sends response"
    engine.phase = RUNNING & up.count < DEPTH & !MisuseInFlight(i) &
    ((engine.looked[i] & (engine.kind[i] = WRITE | engine.hasData[i])) |
     engine.kind[i] = PROTO)
  ==>
  begin
    SendUp(U_RESPONSE);
    up.message[up.count-1].id := i;
    if engine.kind[i] = PROTO then
      up.message[up.count-1].status := PROTOCOL;
      up.message[up.count-1].data := 0;
      engine.irq := true;
    elsif engine.failed[i] then
      up.message[up.count-1].status := INTEGRITY;
      up.message[up.count-1].data := 0;
      engine.irq := true;
    elsif engine.kind[i] = READ then
      up.message[up.count-1].status := OK;
      up.message[up.count-1].data := engine.data[i];
    else
      up.message[up.count-1].status := OK;
      up.message[up.count-1].data := 0;
    end;
    FreeEngineId(i);
  end;
end;

-- Controller receive

rule "controller takes message"
  up.count > 0
==>
var
  m: UpMessage;
begin
  m := up.message[0];
  PopUp();
  assert ctl.phase != IN_RESET "engine output while in reset";

  if m.op = U_REQ_CREDIT then
    assert ctl.credits < REQ_CREDITS "too many request credits";
    ctl.credits := ctl.credits + 1;
  elsif m.op = U_FETCH then
    assert !ctl.fetchOpen "second fetch outstanding";
    assert ctl.kind[m.id] = READ | ctl.kind[m.id] = WRITE "fetch on an id without a transaction";
    ctl.fetchOpen := true;
    ctl.fetchId := m.id;
  else
    assert ctl.kind[m.id] != FREE "response on a free id";
    if ctl.kind[m.id] = PROTO then
      assert m.status = PROTOCOL "READ_DATA on a free id not answered PROTOCOL";
    elsif !IsConfig(ctl.kind[m.id]) then
      assert m.status != PROTOCOL "PROTOCOL on a busy id";
    end;
    if ctl.kind[m.id] = READ then
      assert ctl.dataSent[m.id] "read answered before its READ_DATA";
      if m.status = OK then
        assert m.data = ctl.data[m.id] "read answered with other data";
      end;
    end;
    if IsConfig(ctl.kind[m.id]) then
      if ctl.locked & !NeverRefused(ctl.kind[m.id]) then
        assert m.status = PROTOCOL "CONFIG behind a LOCK not refused";
      else
        assert m.status = OK "CONFIG not answered OK";
      end;
      if ctl.kind[m.id] = LOCK & m.status = OK then
        ctl.locked := true;
      end;
      for j: Id do
        assert !ctl.older[m.id][j] "CONFIG applied before an older transaction ended";
      end;
    end;
    for j: Id do
      assert !ctl.behind[m.id][j] "transaction answered ahead of an older CONFIG";
    end;
    FreeControllerId(m.id);
  end;
end;

-- Properties

invariant "request credits are conserved"
  Running() ->
  ctl.credits + CreditPulsesUp() + CreditsDown() + engine.queued + engine.owed = REQ_CREDITS;

invariant "engine credit count matches"
  Running() -> engine.granted = ctl.credits + CreditPulsesUp() + CreditsDown();

invariant "engine holds no id that the controller takes as free"
  forall i: Id do
    engine.kind[i] != FREE -> ctl.kind[i] = engine.kind[i]
  end;

invariant "read data is never lost"
  forall i: Id do
    engine.hasData[i] -> (ctl.dataSent[i] & engine.data[i] = ctl.data[i])
  end;

invariant "one fetch outstanding"
  engine.fetchOut -> (engine.walking & engine.metaCredits = 0);

invariant "irq_error follows an error response"
  (NewestStatus() = INTEGRITY | NewestStatus() = PROTOCOL) -> engine.irq;

invariant "irq_error holds until an IRQ_CLEAR is answered"
  ErrorUncleared() -> engine.irq;

invariant "engine locked once a LOCK is answered"
  engine.locked = (ctl.locked | LockAnsweredUp());

liveness "every transaction can end"
  forall i: Id do ctl.kind[i] = FREE end & down.count = 0 & up.count = 0;

cover "CONFIG waits for a read with no credits held"
  engine.queued > 0 & IsConfig(engine.kind[engine.queue[0]]) &
  ctl.credits = 0 & CreditPulsesUp() = 0 &
  exists i: Id do engine.kind[i] = READ & engine.looked[i] & !engine.hasData[i] end;

cover "stale META_DATA dropped after reset"
  engine.phase = RUNNING & down.count > 0 & down.message[0].bogus &
  !down.message[0].close & resetsLeft = 0;

cover "busy id misuse returns its credit"
  engine.owed > 0 & down.count = 0 & ctl.credits = 0 & engine.queued = 0 &
  exists i: Id do engine.kind[i] != FREE end;

cover "CONFIG refused while the LOCK's answer is on the link"
  up.count = DEPTH & up.message[0].op = U_RESPONSE & up.message[0].status = OK &
  ctl.kind[up.message[0].id] = LOCK & up.message[1].op = U_RESPONSE &
  up.message[1].status = PROTOCOL & ctl.kind[up.message[1].id] = CONFIG;

cover "IRQ_CLEAR answered behind an error response"
  up.count = DEPTH & up.message[0].op = U_RESPONSE &
  up.message[0].status != OK & up.message[1].op = U_RESPONSE &
  ctl.kind[up.message[1].id] = IRQ_CLEAR;

cover "IRQ_CLEAR answered OK while locked"
  ctl.locked & up.count > 0 & up.message[0].op = U_RESPONSE &
  up.message[0].status = OK & ctl.kind[up.message[0].id] = IRQ_CLEAR;

cover "ROOT answered OK while locked"
  ctl.locked & up.count > 0 & up.message[0].op = U_RESPONSE &
  up.message[0].status = OK & ctl.kind[up.message[0].id] = ROOT;

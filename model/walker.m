-- Seed lookup and tree walker

const
  IDS: 2;
  REQ_CREDITS: 2;

type
  Id: 0..IDS-1;
  Slot: 0..REQ_CREDITS-1;
  Page: enum {P0, P1};
  Node: enum {S0, S1, N};
  Entry: 0..1;
  Epoch: 0..1;
  Kind: enum {FREE, LOOKUP, CONFIG};
  WalkState: enum {IDLE, CLIMB, FETCH, WAIT, HASH, COMPARE, FILL};

  -- Field genuine and field epoch are checker state, not hardware.
  Line: record
    node: Node;
    genuine: boolean;
    epoch: Epoch;
  end;

  NodeEntry: record
    valid: boolean;
    line: Line;
  end;

  SeedEntry: record
    valid: boolean;
    page: Page;
    genuine: boolean;
    epoch: Epoch;
  end;

  Lookup: record
    full: boolean;
    id: Id;
    seed: SeedEntry;
  end;

var
  epoch: Epoch;
  seedSet: SeedEntry;
  nodeCache: array [Entry] of NodeEntry;

  kind: array [Id] of Kind;
  page: array [Id] of Page;
  answered: array [Id] of boolean;
  queue: array [Slot] of Id;
  queued: 0..REQ_CREDITS;

  readStage: Lookup;
  compareStage: Lookup;

  walk: record
    state: WalkState;
    target: Node;
    parentTag: Line;
    staging: Line;
    level: 0..1;
  end;

  metaCredit: boolean;
  fetchOut: boolean;

-- Tree shape

function SeedLine(p: Page): Node;
begin
  if p = P0 then return S0; else return S1; end;
end;

-- Seed lines S0 and S1 fall in different node-cache entries. Node N shares
-- an entry with S1, so the walk of P1 replaces the parent that it verifies
-- against.
function EntryOf(n: Node): Entry;
begin
  if n = S0 then return 0; else return 1; end;
end;

function Holds(e: Entry; n: Node): boolean;
begin
  return nodeCache[e].valid & nodeCache[e].line.node = n;
end;

-- Queue helpers

procedure PopHead();
begin
  for k: 0..REQ_CREDITS-2 do
    if isundefined(queue[k+1]) then
      undefine queue[k];
    else
      queue[k] := queue[k+1];
    end;
  end;
  undefine queue[REQ_CREDITS-1];
  queued := queued - 1;
end;

procedure ClearLookup(var stage: Lookup);
begin
  undefine stage;
  stage.full := false;
end;

procedure EndWalk();
begin
  walk.state := IDLE;
  undefine walk.target;
  undefine walk.parentTag;
  undefine walk.staging;
  walk.level := 0;
end;

procedure Invalidate();
begin
  seedSet.valid := false;
  undefine seedSet.page;
  undefine seedSet.genuine;
  undefine seedSet.epoch;
  for e: Entry do
    nodeCache[e].valid := false;
    undefine nodeCache[e].line;
  end;
end;

startstate "reset"
begin
  epoch := 0;
  Invalidate();
  for i: Id do
    kind[i] := FREE;
    undefine page[i];
    answered[i] := false;
  end;
  undefine queue;
  queued := 0;
  ClearLookup(readStage);
  ClearLookup(compareStage);
  EndWalk();
  metaCredit := true;
  fetchOut := false;
end;

-- Controller side

ruleset i: Id; p: Page; config: boolean do
  rule "request enters queue"
    kind[i] = FREE & !answered[i] & queued < REQ_CREDITS
  ==>
  begin
    if config then
      kind[i] := CONFIG;
    else
      kind[i] := LOOKUP;
      page[i] := p;
    end;
    queue[queued] := i;
    queued := queued + 1;
  end;
end;

ruleset i: Id do
  rule "response leaves"
    answered[i]
  ==>
  begin
    answered[i] := false;
    kind[i] := FREE;
    undefine page[i];
  end;
end;

rule "meta_credit returns"
  !metaCredit & !fetchOut
==>
begin
  metaCredit := true;
end;

-- One clock cycle of the pipeline. Input corrupt says whether a META_DATA
-- that arrives in this cycle carries a damaged line.
ruleset metaArrives: boolean; corrupt: boolean do
  rule "clock"
    (metaArrives -> (walk.state = WAIT & fetchOut)) &
    (corrupt -> metaArrives)
  ==>
  var
    nextRead: Lookup;
    nextCompare: Lookup;
    flush: boolean;
    walkStarts: boolean;
    walkEnds: boolean;
    head: Id;
    inPipe: 0..REQ_CREDITS;
    e: Entry;
    seedRead: SeedEntry;
  begin
    -- Read the seed set as it stands before this edge.
    seedRead := seedSet;
    ClearLookup(nextRead);
    ClearLookup(nextCompare);
    flush := false;
    walkStarts := false;
    walkEnds := false;

    -- compare stage
    if compareStage.full then
      assert walk.state = IDLE "lookup compared during a walk";
      assert queue[0] = compareStage.id "lookup out of order";
      if kind[compareStage.id] = CONFIG then
        Invalidate();
        epoch := 1 - epoch;
        answered[compareStage.id] := true;
        PopHead();
        flush := true;
      elsif compareStage.seed.valid & compareStage.seed.page = page[compareStage.id] then
        assert compareStage.seed.genuine "answered with an unverified seed";
        assert compareStage.seed.epoch = epoch "answered with a seed of an older configuration";
        answered[compareStage.id] := true;
        PopHead();
      else
        walkStarts := true;
        flush := true;
      end;
    end;

    -- read stage
    if readStage.full & !flush then
      nextCompare := readStage;
      nextCompare.seed := seedRead;
    end;

    -- walker
    switch walk.state
    case IDLE:
      if walkStarts then
        walk.state := CLIMB;
        walk.target := SeedLine(page[queue[0]]);
        walk.level := 0;
      end;

    case CLIMB:
      if walk.level = 0 then
        e := EntryOf(walk.target);
        if Holds(e, walk.target) then
          walk.staging := nodeCache[e].line;
          walk.state := FILL;
        else
          walk.level := 1;
        end;
      else
        e := EntryOf(N);
        if Holds(e, N) then
          -- Hold the parent in a register. The child may replace it.
          walk.parentTag := nodeCache[e].line;
          walk.parentTag.node := walk.target;
          walk.state := FETCH;
        else
          walk.parentTag.node := N;
          walk.parentTag.genuine := true;
          walk.parentTag.epoch := epoch;
          walk.target := N;
          walk.state := FETCH;
        end;
      end;

    case FETCH:
      if metaCredit then
        metaCredit := false;
        fetchOut := true;
        walk.state := WAIT;
      end;

    case WAIT:
      if metaArrives then
        fetchOut := false;
        walk.staging.node := walk.target;
        walk.staging.genuine := !corrupt;
        walk.staging.epoch := epoch;
        e := EntryOf(walk.target);
        nodeCache[e].valid := false;
        nodeCache[e].line := walk.staging;
        walk.state := HASH;
      end;

    case HASH:
      walk.state := COMPARE;

    case COMPARE:
      e := EntryOf(walk.target);
      assert nodeCache[e].line.node = walk.target "fetched line left its entry";
      if walk.staging.genuine & walk.parentTag.genuine &
         walk.parentTag.epoch = epoch & walk.parentTag.node = walk.target then
        nodeCache[e].valid := true;
        if walk.target = N then
          walk.parentTag := walk.staging;
          walk.parentTag.node := SeedLine(page[queue[0]]);
          walk.target := SeedLine(page[queue[0]]);
          walk.state := FETCH;
        else
          walk.state := FILL;
        end;
      else
        answered[queue[0]] := true;
        PopHead();
        EndWalk();
        walkEnds := true;
      end;

    case FILL:
      seedSet.valid := true;
      seedSet.page := page[queue[0]];
      seedSet.genuine := walk.staging.genuine;
      seedSet.epoch := walk.staging.epoch;
      EndWalk();
      walkEnds := true;
    endswitch;

    -- issue next lookup
    inPipe := 0;
    if nextCompare.full then
      inPipe := 1;
    end;
    if walk.state = IDLE & !walkStarts & inPipe < queued then
      head := queue[inPipe];
      nextRead.full := true;
      nextRead.id := head;
    end;

    readStage := nextRead;
    compareStage := nextCompare;
  end;
end;

-- Properties

invariant "node valid only after verification"
  forall e: Entry do
    nodeCache[e].valid -> (nodeCache[e].line.genuine & nodeCache[e].line.epoch = epoch)
  end;

invariant "seed valid only after verification"
  seedSet.valid -> (seedSet.genuine & seedSet.epoch = epoch);

invariant "entry holds its own node"
  forall e: Entry do
    !isundefined(nodeCache[e].line.node) -> EntryOf(nodeCache[e].line.node) = e
  end;

invariant "one fetch outstanding"
  fetchOut -> (walk.state = WAIT & !metaCredit);

liveness "every lookup ends"
  queued = 0 & walk.state = IDLE;

cover "walk of P1 replaces its parent N"
  walk.state = COMPARE & walk.target = S1 & nodeCache[1].line.node = S1 &
  walk.parentTag.genuine;

cover "corrupted line answered INTEGRITY"
  walk.state = COMPARE & !walk.staging.genuine;

cover "two walks share node N"
  walk.state = WAIT & walk.target = S1 & nodeCache[0].valid;

cover "P1 replaces P0 in the seed set"
  seedSet.valid & seedSet.page = P1 & compareStage.full &
  kind[compareStage.id] = LOOKUP & page[compareStage.id] = P0;

cover "second id waits behind a walk"
  queued = REQ_CREDITS & walk.state = WAIT;

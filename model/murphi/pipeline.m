-- Resequencer core pipeline, one rule firing a core cycle

const
  SOURCES: 3;
  PLANES: 4;
  SLOTS: 2;
  ROWS: 4;
  FRAME_CELLS: 2;
  SOURCE0_CELLS: 4;
  SOURCE1_CELLS: 2;
  SOURCE2_CELLS: 1;
  EGRESS: 5;
  COMPLETIONS: 2;
  HOLE_LIMIT: 2;
  STALLS: 5;
  GAPS: 1;
  DRAIN_WAIT: 4;

  -- The design numbers frames modulo 64, stores a cell while its source's
  -- backlog is at most 59 frames and keeps at most 32,767 holes in a link word.
  -- Here these are 4, 0 and 1, so that source 0's fourth cell can be kept as
  -- a hole while its first frame is still waiting. A queue takes at most one
  -- cell a frame here, so an arrival is at most one frame past the arrival
  -- frame, and 4 still tells it apart from the expected frame.
  MODULUS: 4;
  BACKLOG_LIMIT: 0;
  LINK_HOLES: 1;
  RUN_STAGES: 4;

  CELLS: SOURCE0_CELLS;
  FRAMES: (CELLS + FRAME_CELLS - 1) / FRAME_CELLS + 1;

type
  Source: 0..SOURCES-1;
  Plane: 0..PLANES-1;
  Slot: 0..SLOTS-1;
  Row: 0..ROWS-1;
  Position: 0..FRAME_CELLS-1;
  Sequence: 0..CELLS-1;
  Frame: 0..FRAMES;
  Holes: 0..HOLE_LIMIT;
  Epoch: 0..1;
  Number: 0..MODULUS-1;
  Backlog: -1..FRAMES;

  Command: enum { Enable, Disable };
  RecordKind: enum { Append, FullHole };
  OpKind: enum { EMT, DSC, SKH, ENQ, HOL, DRN };
  GrantKind: enum { Emit, Discard, SkipHole, Skip, HoleRun, LaterRun };

  -- The model's own name for a cell. The block carries only its source,
  -- F and P, which follow from the sequence, and numbers its frame on
  -- arrival.
  Cell: record
    source: Source;
    sequence: Sequence;
    epoch: Epoch;
  end;

  -- Row bus of one plane as the write side tracks it
  Receive: record
    busy: boolean;
    command: boolean;
    order: Command;
    cell: Cell;
    next: Row;
    slot: Slot;
  end;

  SliceRegister: record
    waiting: boolean;
    waited: 0..ROWS-1;
    slot: Slot;
    cell: Cell;
    last: boolean;
  end;

  -- Completion with no slot, acted on in the cycle after row 3
  Late: record
    valid: boolean;
    command: boolean;
    order: Command;
    cell: Cell;
  end;

  Completion: record
    kind: RecordKind;
    cell: Cell;
    slot: Slot;
  end;

  Completions: record
    count: 0..COMPLETIONS;
    entries: array [0..COMPLETIONS-1] of Completion;
  end;

  -- One slot of a plane's four fakeram7_64x256 slices. The owner is the cell
  -- that took the slot, and a row written by another cell marks it corrupt.
  BufferSlot: record
    owner: Cell;
    written: array [Row] of boolean;
    corrupt: boolean;
  end;

  -- fakeram7_64x21 word
  Link: record
    next: Slot;
    first: boolean;
    frame: Number;
    holes: Holes;
  end;

  -- fakeregfile_64x64 word
  Entry: record
    head: Slot;
    tail: Slot;
    first: boolean;
    frame: Number;
    headHoles: Holes;
    tailHoles: Holes;
    tailFrame: Number;
    anchored: boolean;
  end;

  -- level is the head holes, which the design codes exactly up to 13; the
  -- model holds at most HOLE_LIMIT, so its levels are exact
  Flags: record
    nonEmpty: boolean;
    level: Holes;
    first: boolean;
    frame: Number;
  end;

  Op: record
    valid: boolean;
    kind: OpKind;
    source: Source;
    cell: Cell;
    slot: Slot;
    entry: Entry;
    hadCells: boolean;
    headWasTail: boolean;
    data: Cell;
    number: Number;
    anchored: boolean;
    kept: boolean;
    count: Holes;
  end;

  -- q2 and q3 are the operations in Q2 and Q3 this cycle. The Q1 operation
  -- is chosen and reads the queue table within its cycle. lastWrite is the
  -- whole entry that Q3 wrote last cycle, link fields included, because a
  -- read that met that write returned unknown data for every field.
  Engine: record
    q2: Op;
    q3: Op;
    linkRead: Link;
    lastWrite: Entry;
    lastWriteValid: boolean;
    lastWriteSource: Source;
    drainRequest: boolean;
    drainSource: Source;
  end;

  -- ends marks a grant that moves its source past a frame end
  Grant: record
    valid: boolean;
    kind: GrantKind;
    source: Source;
    plane: Plane;
    epoch: Epoch;
    ends: boolean;
  end;

  SourceState: record
    enabled: boolean;
    draining: boolean;
    enablePending: boolean;
    restarting: boolean;
    drainWait: 0..DRAIN_WAIT;
    plane: Plane;
    position: Position;
    nextStart: Plane;
    nextKnown: boolean;
    stepPending: boolean;
    frame: Frame;
    epoch: Epoch;
    arrivalFrame: Number;
    backlog: Backlog;
    fresh: array [Plane] of boolean;
  end;

  -- A run of the second round robin. Its stage-1 cycle works out the run from
  -- the flags, the second writes the source's state, and the third puts one
  -- SKH a plane into Q1. spent marks the planes whose last head hole the run
  -- takes, as stage 1 saw them.
  Run: record
    valid: boolean;
    source: Source;
    epoch: Epoch;
    counts: array [Plane] of Holes;
    spent: array [Plane] of boolean;
    plane: Plane;
    position: Position;
    crossing: boolean;
  end;

  Sender: record
    active: boolean;
    mayStart: boolean;
    next: Sequence;
    last: Sequence;
  end;

  -- An operation read the seed table last cycle and writes it this cycle
  SeedOp: record
    valid: boolean;
    restart: boolean;
    source: Source;
  end;

  Expected: record
    next: Sequence;
    lost: array [Sequence] of boolean;
    done: boolean;
  end;

var
  receive: array [Plane] of Receive;
  slice: array [Plane] of array [Row] of SliceRegister;
  late: array [Plane] of Late;
  completions: array [Plane] of Completions;
  freeMap: array [Plane] of array [Slot] of boolean;
  buffer: array [Plane] of array [Slot] of BufferSlot;
  link: array [Plane] of array [Slot] of Link;
  table: array [Plane] of array [Source] of Entry;
  flags: array [Plane] of array [Source] of Flags;
  engine: array [Plane] of Engine;
  grants: array [1..3] of Grant;
  lastWinner: Source;
  runs: array [1..RUN_STAGES] of Run;
  lastRunWinner: Source;
  egress: array [0..EGRESS-1] of Cell;
  egressCount: 0..EGRESS;
  source: array [Source] of SourceState;
  seed: SeedOp;
  commandValid: boolean;
  commandKind: Command;
  commandSource: Source;
  drainVisit: Plane;
  start: array [Source] of array [Frame] of Plane;
  sender: array [Source] of Sender;
  commandsSent: 0..2;
  stallsLeft: 0..STALLS;
  gapsLeft: 0..GAPS;
  expected: array [Source] of array [Epoch] of Expected;

-- Cell fields

function FrameOf(x: Sequence): Frame;
begin
  return x / FRAME_CELLS;
end;

function PositionOf(x: Sequence): Position;
begin
  return x % FRAME_CELLS;
end;

function FirstFlag(x: Sequence): boolean;
begin
  return PositionOf(x) < PLANES;
end;

function ParityOf(x: Sequence): 0..1;
begin
  return FrameOf(x) % 2;
end;

function PlaneOf(s: Source; x: Sequence): Plane;
begin
  return (start[s][FrameOf(x)] + PositionOf(x)) % PLANES;
end;

function CellsOf(s: Source): 1..CELLS;
begin
  return s = 0 ? SOURCE0_CELLS : (s = 1 ? SOURCE1_CELLS : SOURCE2_CELLS);
end;

function LastFrame(s: Source): Frame;
begin
  return FrameOf(CellsOf(s) - 1);
end;

-- A frame past the source's last cell needs no start plane, so we do not
-- draw one for it.
function StartOf(s: Source; f: Frame): Plane;
begin
  return f > LastFrame(s) ? 0 : start[s][f];
end;

function StartKnown(s: Source; f: Frame): boolean;
begin
  return f > LastFrame(s) | !isundefined(start[s][f]);
end;

-- Write side

function WriteYield(p: Plane): boolean;
begin
  return exists k: Row do slice[p][k].waiting & slice[p][k].waited >= 1 endexists;
end;

function PlaneRead(p: Plane): boolean;
begin
  return engine[p].q2.valid & engine[p].q2.kind = EMT;
end;

function LowestFree(p: Plane): Slot;
begin
  for n: Slot do
    if freeMap[p][n] then
      return n;
    end;
  end;
  error "no free slot";
end;

function AnyFree(p: Plane): boolean;
begin
  return exists n: Slot do freeMap[p][n] endexists;
end;

-- Arbiter inputs

function GrantUsesEngine(g: Grant; p: Plane): boolean;
begin
  return g.valid & g.plane = p & g.kind != Skip;
end;

function RunTakes(i: 1..RUN_STAGES; p: Plane): boolean;
begin
  return runs[i].valid & runs[i].counts[p] > 0;
end;

-- A record waits when Q1 is taken by a grant or a run's SKH
function RecordBlocked(p: Plane): boolean;
begin
  return completions[p].count > 0 & (GrantUsesEngine(grants[1], p) | RunTakes(3, p));
end;

function EngineYield(p: Plane; drainPlane: Plane; drainAsks: boolean): boolean;
begin
  return RecordBlocked(p) | (drainAsks & drainPlane = p) | RunTakes(2, p);
end;

function RunBlocked(p: Plane; drainPlane: Plane; drainAsks: boolean): boolean;
begin
  return RecordBlocked(p) | (drainAsks & drainPlane = p);
end;

-- An EMT, DSC or SKH of the first round robin in flight on the queue
function RecentlyDequeued(s: Source; p: Plane): boolean;
begin
  return exists i: 1..3 do
    grants[i].valid & grants[i].source = s & grants[i].plane = p & grants[i].kind != Skip
  endexists;
end;

-- The source waits in a run's first two stages, and each plane of the run
-- until its SKH has written the flags
function Busy(s: Source; p: Plane): boolean;
begin
  return RecentlyDequeued(s, p)
       | exists i: 1..RUN_STAGES do
           runs[i].valid & runs[i].source = s & (i <= 2 | runs[i].counts[p] > 0)
         endexists;
end;

-- A new run waits only for a plane whose last head hole a run in flight takes,
-- since stage 1 takes the holes in flight off the levels
function RunBusy(s: Source; p: Plane): boolean;
begin
  return RecentlyDequeued(s, p)
       | exists i: 1..RUN_STAGES do
           runs[i].valid & runs[i].source = s & (i <= 2 | runs[i].spent[p])
         endexists;
end;

function EgressFree(): boolean;
var held: 0..EGRESS + 3;
begin
  held := egressCount;
  for i: 1..3 do
    if grants[i].valid & grants[i].kind = Emit then
      held := held + 1;
    end;
  end;
  return held < EGRESS;
end;

-- Head frame less the source's expected frame, modulo MODULUS
function Offset(s: Source; f: Flags): Number;
begin
  return (f.frame + MODULUS - source[s].frame % MODULUS) % MODULUS;
end;

-- The grant a source would get on its expected plane, from the flags alone
function Classify(s: Source; var kind: GrantKind): boolean;
var f: Flags;
    expectFirst: boolean;
begin
  f := flags[source[s].plane][s];
  if f.level = 1 then
    kind := SkipHole;
    return true;
  end;
  if f.level > 1 then
    kind := HoleRun;
    return true;
  end;
  if !f.nonEmpty then
    return false;
  end;

  expectFirst := source[s].position < PLANES;
  if Offset(s, f) = 0 then
    if f.first = expectFirst then
      kind := Emit;
    elsif f.first then
      kind := Discard;
    else
      kind := Skip;
    end;
  elsif Offset(s, f) >= MODULUS - 2 then
    kind := Discard;
  else
    kind := LaterRun;
  end;
  return true;
end;

-- A run that crossed its frame end, took part of the next frame's start plane
-- and left a head hole there lets its source ask for an onward run in its
-- stage 2, unless a waiting record is kept out of that plane's Q1 in this
-- cycle.
function Onward(s: Source; drainPlane: Plane; drainAsks: boolean): boolean;
var l: Plane;
begin
  if !(runs[2].valid & runs[2].source = s & runs[2].crossing & source[s].enabled) then
    return false;
  end;
  l := source[s].nextStart;
  return runs[2].counts[l] > 0 & !runs[2].spent[l]
       & !(completions[l].count > 0 & (RunTakes(3, l) | exists p: Plane do GrantUsesEngine(grants[1], p) endexists))
       & !(drainAsks & drainPlane = l);
end;

function SecondRound(kind: GrantKind): boolean;
begin
  return kind = HoleRun | kind = LaterRun;
end;

-- The grant of either round robin, if the source may have it
function Eligible(s: Source; drainPlane: Plane; drainAsks: boolean; var kind: GrantKind): boolean;
var p: Plane;
begin
  if !source[s].enabled then
    return false;
  end;
  if !Classify(s, kind) then
    return false;
  end;

  p := source[s].plane;
  if SecondRound(kind) ? RunBusy(s, p) : Busy(s, p) then
    return false;
  end;
  if kind != Discard & source[s].position = FRAME_CELLS - 1 & !source[s].nextKnown then
    return false;
  end;

  switch kind
  case Emit:
    return !WriteYield(p) & !EngineYield(p, drainPlane, drainAsks) & EgressFree();
  case Discard, SkipHole:
    return !EngineYield(p, drainPlane, drainAsks);
  case HoleRun:
    return !RunBlocked(p, drainPlane, drainAsks);
  else
    return true;
  end;
end;

-- Stage 1 of a run: it goes on over the planes in turn while each has a head
-- hole left or holds a cell of a later frame. It takes the frame's last
-- position too, crossing the frame end, when the next start plane is known or
-- the seed engine writes it in this cycle, and otherwise stops before it. A
-- plane with an EMT or DSC of the source in flight, a blocked record or a
-- drain claim takes no part. The holes of the source's earlier runs and lone
-- holes still in the engines are taken off the levels.
procedure WorkOutRun(var r: Run; drainPlane: Plane; drainAsks: boolean);
var target: Plane;
    level: 0..HOLE_LIMIT;
    pending: 0..3 * HOLE_LIMIT + 1;
    known: boolean;
    room: 0..FRAME_CELLS - 1;
    free: boolean;
    later: boolean;
    reach: 0..4 * HOLE_LIMIT + PLANES;
    run: 0..4 * HOLE_LIMIT + PLANES;
    length: 0..4 * HOLE_LIMIT + PLANES;
    left: array [Plane] of 0..HOLE_LIMIT;
begin
  alias x: source[r.source] do
    run := 4 * HOLE_LIMIT + PLANES;
    for offset: 0..PLANES-1 do
      target := (x.plane + offset) % PLANES;
      pending := 0;
      for i: 3..RUN_STAGES do
        if runs[i].valid & runs[i].source = r.source then
          pending := pending + runs[i].counts[target];
        end;
      end;
      for i: 2..2 do
        if GrantUsesEngine(grants[i], target) & grants[i].source = r.source & grants[i].kind = SkipHole then
          pending := pending + 1;
        end;
      end;
      left[target] := flags[target][r.source].level > pending ? flags[target][r.source].level - pending : 0;
      free := offset = 0
            | !((exists i: 2..3 do
                   GrantUsesEngine(grants[i], target) & grants[i].source = r.source & grants[i].kind != SkipHole
                 endexists)
                | RecordBlocked(target) | (drainAsks & drainPlane = target));
      later := flags[target][r.source].nonEmpty & flags[target][r.source].level = 0
             & Offset(r.source, flags[target][r.source]) != 0
             & Offset(r.source, flags[target][r.source]) < MODULUS - 2;
      level := free ? left[target] : 0;
      if free & later then
        reach := 4 * HOLE_LIMIT + PLANES;
      else
        reach := 4 * level + offset;
      end;
      if reach < run then
        run := reach;
      end;
    end;

    known := x.nextKnown | (seed.valid & !seed.restart & seed.source = r.source);
    room := FRAME_CELLS - 1 - x.position;
    r.crossing := known & run > room;
    if run > room then
      length := known ? room + 1 : room;
    else
      length := run;
    end;
    assert length > 0 "a hole run of no position";

    for offset: 0..PLANES-1 do
      target := (x.plane + offset) % PLANES;
      if left[target] != 0 & length > offset then
        r.counts[target] := (length - offset - 1) / 4 + 1;
      else
        r.counts[target] := 0;
      end;
      r.spent[target] := r.counts[target] > 0 & left[target] <= r.counts[target];
    end;
    if r.crossing then
      r.position := 0;
    else
      r.plane := (x.plane + length) % PLANES;
      r.position := x.position + length;
    end;
  end;
end;

-- Drain

function DrainSource(var d: Source): boolean;
begin
  for s: Source do
    if source[s].draining then
      d := s;
      return true;
    end;
  end;
  return false;
end;

function QueueHolds(s: Source; p: Plane): boolean;
begin
  return flags[p][s].nonEmpty | flags[p][s].level > 0;
end;

function DrainInFlight(s: Source): boolean;
begin
  return exists p: Plane do
    (engine[p].drainRequest & engine[p].drainSource = s)
    | (engine[p].q2.valid & engine[p].q2.kind = DRN & engine[p].q2.source = s)
    | (engine[p].q3.valid & engine[p].q3.kind = DRN & engine[p].q3.source = s)
  endexists;
end;

-- End of traffic

function Done(): boolean;
begin
  return commandsSent = 2 & !commandValid & !seed.valid & egressCount = 0
       & (forall i: 1..RUN_STAGES do !runs[i].valid endforall)
       & (forall s: Source do
            !sender[s].active & !sender[s].mayStart
            & !source[s].draining & !source[s].restarting & !source[s].stepPending
          endforall)
       & (forall p: Plane do
            !receive[p].busy & !late[p].valid & completions[p].count = 0
            & !engine[p].q2.valid & !engine[p].q3.valid
            & !engine[p].drainRequest
            & (forall k: Row do !slice[p][k].waiting endforall)
            & (forall s: Source do !QueueHolds(s, p) endforall)
          endforall);
end;

function StartsKnown(): boolean;
begin
  for s: Source do
    if sender[s].active then
      if isundefined(start[s][FrameOf(sender[s].next)]) then
        return false;
      end;
    end;
    if seed.valid & seed.source = s then
      if seed.restart then
        if !StartKnown(s, 0) | !StartKnown(s, 1) then
          return false;
        end;
      elsif source[s].enabled & !StartKnown(s, source[s].frame + 1) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Ghost checks

procedure FreeSlot(p: Plane; n: Slot);
begin
  assert !freeMap[p][n] "a free slot was freed again";
  freeMap[p][n] := true;
  undefine buffer[p][n];
  undefine link[p][n];
end;

procedure MarkLost(c: Cell);
begin
  expected[c.source][c.epoch].lost[c.sequence] := true;
end;

procedure CheckEmission(c: Cell);
begin
  alias e: expected[c.source][c.epoch] do
    assert !e.done & c.sequence >= e.next "a cell left after a later one of its source";
    while e.next < c.sequence do
      assert e.lost[e.next] "a cell of the source went missing";
      e.next := e.next + 1;
    end;
    if c.sequence = CellsOf(c.source) - 1 then
      e.done := true;
    else
      e.next := c.sequence + 1;
    end;
  end;
end;

procedure PushRecord(p: Plane; kind: RecordKind; c: Cell; n: Slot);
begin
  alias q: completions[p] do
    assert q.count < COMPLETIONS "completion queue overflow";
    q.entries[q.count].kind := kind;
    q.entries[q.count].cell := c;
    if kind = FullHole then
      undefine q.entries[q.count].slot;
    else
      q.entries[q.count].slot := n;
    end;
    q.count := q.count + 1;
  end;
end;

procedure PopRecord(p: Plane);
begin
  alias q: completions[p] do
    for i := 0 to COMPLETIONS - 2 do
      q.entries[i] := q.entries[i + 1];
    end;
    undefine q.entries[COMPLETIONS - 1];
    q.count := q.count - 1;
  end;
end;

-- Source state at a grant

procedure Advance(s: Source);
begin
  alias r: source[s] do
    if r.position = FRAME_CELLS - 1 then
      assert r.nextKnown "frame end without its start plane";
      r.position := 0;
      r.plane := r.nextStart;
      r.frame := r.frame + 1;
      r.nextKnown := false;
      undefine r.nextStart;
      r.stepPending := true;
    else
      r.position := r.position + 1;
      r.plane := (r.plane + 1) % PLANES;
    end;
  end;
end;

procedure StopSource(s: Source);
begin
  alias r: source[s] do
    r.enabled := false;
    r.draining := true;
    r.drainWait := 0;
    r.enablePending := false;
    r.stepPending := false;
    undefine r.plane;
    undefine r.position;
    undefine r.nextStart;
    r.nextKnown := false;
    undefine r.frame;
  end;
  sender[s].mayStart := false;
end;

procedure Restarted(s: Source);
begin
  alias r: source[s] do
    r.enabled := true;
    r.restarting := false;
    r.plane := start[s][0];
    r.position := 0;
    r.nextStart := StartOf(s, 1);
    r.nextKnown := true;
    r.frame := 0;
    r.epoch := 1 - r.epoch;
    r.arrivalFrame := 0;
    r.backlog := 0;
    for p: Plane do
      r.fresh[p] := true;
    end;
  end;
  alias e: expected[s][source[s].epoch] do
    e.next := 0;
    for x: Sequence do
      e.lost[x] := false;
    end;
    e.done := false;
  end;
  sender[s].mayStart := true;
end;

-- Start state: after core reset and table initialization, with every source
-- enabled. Source 0's first frame starts on plane 1 (seed 1), the others' on
-- any plane.

ruleset first: Plane; second: Plane do
startstate "initialized"
begin
  for p: Plane do
    receive[p].busy := false;
    receive[p].command := false;
    undefine receive[p].order;
    undefine receive[p].cell;
    undefine receive[p].next;
    undefine receive[p].slot;
    for k: Row do
      slice[p][k].waiting := false;
      undefine slice[p][k].waited;
      undefine slice[p][k].slot;
      undefine slice[p][k].cell;
      undefine slice[p][k].last;
    end;
    late[p].valid := false;
    undefine late[p].command;
    undefine late[p].order;
    undefine late[p].cell;
    completions[p].count := 0;
    undefine completions[p].entries;
    for n: Slot do
      freeMap[p][n] := true;
    end;
    undefine buffer[p];
    undefine link[p];
    for s: Source do
      undefine table[p][s];
      table[p][s].headHoles := 0;
      table[p][s].tailHoles := 0;
      table[p][s].tailFrame := 0;
      table[p][s].anchored := false;
      flags[p][s].nonEmpty := false;
      flags[p][s].level := 0;
      undefine flags[p][s].first;
      undefine flags[p][s].frame;
    end;
    undefine engine[p];
    engine[p].q2.valid := false;
    engine[p].q3.valid := false;
    engine[p].lastWriteValid := false;
    engine[p].drainRequest := false;
  end;

  for i: 1..3 do
    grants[i].valid := false;
    undefine grants[i].kind;
    undefine grants[i].source;
    undefine grants[i].plane;
    undefine grants[i].epoch;
    undefine grants[i].ends;
  end;
  lastWinner := SOURCES - 1;
  for i: 1..RUN_STAGES do
    undefine runs[i];
    runs[i].valid := false;
  end;
  lastRunWinner := SOURCES - 1;
  undefine egress;
  egressCount := 0;

  undefine start;
  start[0][0] := 1;
  start[1][0] := first;
  start[2][0] := second;
  for s: Source do
    undefine source[s];
    source[s].enabled := true;
    source[s].draining := false;
    source[s].enablePending := false;
    source[s].restarting := false;
    source[s].stepPending := true;
    source[s].nextKnown := false;
    source[s].plane := start[s][0];
    source[s].position := 0;
    source[s].frame := 0;
    source[s].epoch := 0;
    source[s].arrivalFrame := 0;
    source[s].backlog := 0;
    for p: Plane do
      source[s].fresh[p] := true;
    end;

    sender[s].active := true;
    sender[s].mayStart := false;
    sender[s].next := 0;
    sender[s].last := CellsOf(s) - 1;

    undefine expected[s];
    expected[s][0].next := 0;
    for x: Sequence do
      expected[s][0].lost[x] := false;
    end;
    expected[s][0].done := false;
  end;

  seed.valid := false;
  undefine seed.restart;
  undefine seed.source;

  commandValid := false;
  undefine commandKind;
  undefine commandSource;
  commandsSent := 0;
  drainVisit := 0;
  stallsLeft := STALLS;
  gapsLeft := GAPS;
end;
end;

-- Seed abstraction

ruleset s: Source; f: Frame; p: Plane do
  rule "draw start plane"
    isundefined(start[s][f]) & f <= LastFrame(s)
    & ((sender[s].active & FrameOf(sender[s].next) = f)
       | (seed.valid & seed.source = s
          & (seed.restart ? f <= 1 : source[s].enabled & f = source[s].frame + 1)))
  ==>
  begin
    start[s][f] := p;
  end;
end;

-- Queue engine

function Dequeues(kind: OpKind): boolean;
begin
  return kind = EMT | kind = DSC | kind = DRN;
end;

-- Field by field, the newer write wins over the older value
procedure Overlay(var e: Entry; w: Entry);
begin
  if !isundefined(w.head) then e.head := w.head; end;
  if !isundefined(w.tail) then e.tail := w.tail; end;
  if !isundefined(w.first) then e.first := w.first; end;
  if !isundefined(w.frame) then e.frame := w.frame; end;
  if !isundefined(w.headHoles) then e.headHoles := w.headHoles; end;
  if !isundefined(w.tailHoles) then e.tailHoles := w.tailHoles; end;
  if !isundefined(w.tailFrame) then e.tailFrame := w.tailFrame; end;
  if !isundefined(w.anchored) then e.anchored := w.anchored; end;
end;

-- Q3: queue table write, flags and slot return. The fields EMT, DSC and DRN
-- take from the link word are written but not forwarded.
procedure StageThree(p: Plane; var forward: Entry; var setFlags: Flags; var egressIn: Cell);
var written: Entry;
    w: Link;
begin
  undefine written;
  undefine forward;
  undefine setFlags;
  undefine egressIn;
  alias op: engine[p].q3; e: engine[p].q3.entry do
    switch op.kind
    case EMT, DSC, DRN:
      if op.hadCells & !op.headWasTail then
        w := engine[p].linkRead;
        written.head := w.next;
        written.first := w.first;
        written.frame := w.frame;
        if op.kind = DRN then
          written.headHoles := 0;
          forward.headHoles := 0;
          setFlags.level := 0;
        else
          written.headHoles := w.holes;
          setFlags.level := w.holes;
        end;
        setFlags.first := w.first;
        setFlags.frame := w.frame;
      else
        if op.kind = DRN then
          written.headHoles := 0;
        else
          written.headHoles := e.tailHoles;
        end;
        written.tailHoles := 0;
        forward.headHoles := written.headHoles;
        forward.tailHoles := 0;
        setFlags.nonEmpty := false;
        setFlags.level := written.headHoles;
      end;
      if op.hadCells then
        cover "drain removes a cell" op.kind = DRN;
        FreeSlot(p, e.head);
      end;
      if op.kind = EMT then
        egressIn := op.data;
      end;

    case SKH:
      assert op.count > 0 & e.headHoles >= op.count "hole skipped on a queue without one";
      written.headHoles := e.headHoles - op.count;
      forward.headHoles := written.headHoles;
      setFlags.level := written.headHoles;

    case ENQ:
      if op.hadCells then
        written.tail := op.slot;
        written.tailHoles := 0;
      else
        written.head := op.slot;
        written.first := FirstFlag(op.cell.sequence);
        written.frame := op.number;
        written.tail := op.slot;
        written.tailHoles := 0;
      end;
      written.tailFrame := op.number;
      written.anchored := op.anchored;
      forward := written;

    case HOL:
      written.tailFrame := op.number;
      written.anchored := op.anchored;
      if op.kept then
        FreeSlot(p, op.slot);
      end;
      if op.hadCells then
        assert e.tailHoles < HOLE_LIMIT "hole count past the model's limit";
        written.tailHoles := e.tailHoles + 1;
      else
        assert e.headHoles < HOLE_LIMIT "hole count past the model's limit";
        written.headHoles := e.headHoles + 1;
      end;
      forward := written;
    end;

    Overlay(table[p][op.source], written);
    if Dequeues(op.kind) & op.hadCells & op.headWasTail then
      undefine table[p][op.source].head;
      undefine table[p][op.source].tail;
      undefine table[p][op.source].first;
      undefine table[p][op.source].frame;
    end;
  end;
end;

-- Q2: entry after forwarding, link and buffer access
procedure StageTwo(p: Plane; forward: Entry; forwardValid: boolean; forwardSource: Source;
                   lastDequeued: boolean; var setFlags: Flags; var steps: array [Source] of 0..2);
var e: Entry;
    hadCells: boolean;
    n: Slot;
    last: Number;
    ahead: Number;
begin
  undefine setFlags;
  alias op: engine[p].q2 do
    e := op.entry;
    if engine[p].lastWriteValid & engine[p].lastWriteSource = op.source then
      Overlay(e, engine[p].lastWrite);
    end;
    if forwardValid & forwardSource = op.source then
      Overlay(e, forward);
    end;

    hadCells := flags[p][op.source].nonEmpty
              & !(forwardValid & forwardSource = op.source & lastDequeued);
    op.hadCells := hadCells;

    if forwardValid & forwardSource = op.source then
      cover "enqueue meets the dequeue of the only cell" op.kind = ENQ & lastDequeued;
      cover "emission meets an enqueue of the queue" op.kind = EMT & engine[p].q3.kind = ENQ;
      cover "hole meets a hole skip of the queue" op.kind = HOL & engine[p].q3.kind = SKH;
    end;
    if engine[p].lastWriteValid & engine[p].lastWriteSource = op.source then
      cover "queue entry forwarded from the previous write" true;
    end;

    -- An SKH writes the queue's new hole level from Q2, and its Q3 writes it again.
    if op.kind = SKH then
      assert op.count > 0 & e.headHoles >= op.count "hole skipped on a queue without one";
      setFlags.level := e.headHoles - op.count;
    end;

    switch op.kind
    case EMT, DSC, DRN:
      if op.kind != DRN then
        assert hadCells "dequeue from an empty queue";
      end;
      if hadCells then
        op.headWasTail := e.head = e.tail;
        engine[p].linkRead := link[p][e.head];
        if op.kind = EMT then
          n := e.head;
          alias b: buffer[p][n] do
            assert !isundefined(b.owner.source) "read of a slot that holds no cell";
            assert !b.corrupt "a slice holds a row of another cell";
            for k: Row do
              assert b.written[k] "a row of the cell was never written";
            end;
            assert b.owner.source = op.source & b.owner.epoch = op.cell.epoch
              "the head slot holds a cell of another source or enable";
            op.data := b.owner;
          end;
        end;
      end;

    else
    end;

    -- Arrival frame: from the queue's last arrival, or frame -1 after a
    -- restart. The design stores a cell while its source's backlog is short
    -- or its queue is anchored (it holds a cell or a hole in a chain from an
    -- arrival at a short backlog), and its link word can take the holes before
    -- it.
    if op.kind = ENQ | op.kind = HOL then
      alias x: source[op.source]; c: op.cell.sequence do
        last := x.fresh[p] ? MODULUS - 1 : e.tailFrame;
        if ParityOf(c) != last % 2 then
          op.number := (last + 1) % MODULUS;
        elsif FirstFlag(c) then
          op.number := (last + 2) % MODULUS;
        else
          op.number := last;
        end;
        assert op.number = FrameOf(c) % MODULUS "an arrival was numbered with another frame";
        x.fresh[p] := false;
        ahead := (op.number + MODULUS - x.arrivalFrame) % MODULUS;
        if (ahead = 1 | ahead = 2) & ahead > steps[op.source] then
          steps[op.source] := ahead;
        end;

        op.anchored := x.backlog <= BACKLOG_LIMIT;
        if !op.anchored & (hadCells | e.headHoles > 0) then
          op.anchored := e.anchored;
        end;
        op.kept := op.kind = ENQ & !(op.anchored & (!hadCells | e.tailHoles <= LINK_HOLES));
        if op.kept then
          cover "cell kept as a hole for the backlog" !op.anchored;
          op.kind := HOL;
          MarkLost(op.cell);
        end;
      end;
    end;

    switch op.kind
    case ENQ:
      if hadCells then
        link[p][e.tail].next := op.slot;
        link[p][e.tail].first := FirstFlag(op.cell.sequence);
        link[p][e.tail].frame := op.number;
        link[p][e.tail].holes := e.tailHoles;
      else
        setFlags.nonEmpty := true;
        setFlags.first := FirstFlag(op.cell.sequence);
        setFlags.frame := op.number;
      end;

    case HOL:
      if !hadCells then
        assert e.headHoles < HOLE_LIMIT "hole count past the model's limit";
        setFlags.level := e.headHoles + 1;
      end;

    else
    end;
    op.entry := e;
  end;
end;

procedure SetFlags(var f: Flags; w: Flags);
begin
  if !isundefined(w.nonEmpty) then f.nonEmpty := w.nonEmpty; end;
  if !isundefined(w.level) then f.level := w.level; end;
  if !isundefined(w.first) then f.first := w.first; end;
  if !isundefined(w.frame) then f.frame := w.frame; end;
  if !f.nonEmpty then
    undefine f.first;
    undefine f.frame;
  end;
end;

-- Q1: pick the operation and read the queue table
procedure StageOne(p: Plane; wroteValid: boolean; wroteSource: Source; var issued: Op);
var r: Completion;
begin
  undefine issued;
  issued.valid := false;

  if RunTakes(3, p) then
    assert !GrantUsesEngine(grants[1], p) "a hole run met a grant in one engine";
    issued.valid := true;
    issued.kind := SKH;
    issued.count := runs[3].counts[p];
    issued.source := runs[3].source;
    issued.cell.source := runs[3].source;
    issued.cell.epoch := runs[3].epoch;

  elsif GrantUsesEngine(grants[1], p) then
    issued.valid := true;
    switch grants[1].kind
    case Emit:
      issued.kind := EMT;
    case Discard:
      issued.kind := DSC;
    else
      issued.kind := SKH;
      issued.count := 1;
    end;
    issued.source := grants[1].source;
    issued.cell.source := grants[1].source;
    issued.cell.epoch := grants[1].epoch;

  elsif completions[p].count > 0 then
    r := completions[p].entries[0];
    PopRecord(p);
    if !source[r.cell.source].enabled then
      cover "record of a disabled source dropped" true;
      if r.kind != FullHole then
        FreeSlot(p, r.slot);
      end;
    else
      issued.valid := true;
      issued.source := r.cell.source;
      issued.cell := r.cell;
      if r.kind = Append then
        issued.kind := ENQ;
        issued.slot := r.slot;
      else
        issued.kind := HOL;
      end;
    end;

  elsif engine[p].drainRequest then
    issued.valid := true;
    issued.kind := DRN;
    issued.source := engine[p].drainSource;
  end;

  if issued.valid then
    if wroteValid & wroteSource = issued.source then
      cover "queue table read meets its write" true;
      undefine issued.entry;
    else
      issued.entry := table[p][issued.source];
    end;
  end;
end;

-- Egress queue

procedure Transfer();
begin
  cover "cell emitted" true;
  CheckEmission(egress[0]);
  for i := 0 to EGRESS - 2 do
    egress[i] := egress[i + 1];
  end;
  undefine egress[EGRESS - 1];
  egressCount := egressCount - 1;
end;

-- Seed engine

procedure SeedCycle();
begin
  if seed.valid then
    alias r: source[seed.source] do
      if seed.restart then
        Restarted(seed.source);
      elsif r.enabled then
        r.nextStart := StartOf(seed.source, r.frame + 1);
        r.nextKnown := true;
      end;
    end;
    seed.valid := false;
    undefine seed.restart;
    undefine seed.source;
    return;
  end;

  for s: Source do
    if source[s].restarting then
      seed.valid := true;
      seed.restart := true;
      seed.source := s;
      return;
    end;
  end;
  for s: Source do
    if source[s].stepPending then
      source[s].stepPending := false;
      seed.valid := true;
      seed.restart := false;
      seed.source := s;
      return;
    end;
  end;
end;

-- Configuration unit

procedure ApplyCommand();
begin
  alias r: source[commandSource] do
    switch commandKind
    case Disable:
      if r.enabled then
        StopSource(commandSource);
      end;
      r.enablePending := false;
    case Enable:
      if r.draining then
        cover "enable waits for the drain" true;
        r.enablePending := true;
      elsif !r.enabled & !r.restarting then
        r.restarting := true;
      end;
    end;
  end;
  commandValid := false;
  undefine commandKind;
  undefine commandSource;
end;

-- Row bus input

-- The controller disables source 1 at any time and enables it again once
-- the source has stopped and none of its cells is left on a row bus.
function CommandReady(): boolean;
begin
  if commandsSent = 0 then
    return true;
  end;
  return commandsSent = 1 & !sender[1].active
       & forall p: Plane do !(receive[p].busy & !receive[p].command & receive[p].cell.source = 1) endforall;
end;

function CanStart(action: 1..SOURCES + 1): boolean;
begin
  if action <= SOURCES then
    return sender[action - 1].active
         & !receive[PlaneOf(action - 1, sender[action - 1].next)].busy;
  end;
  return commandsSent < 2 & CommandReady() & !receive[0].busy;
end;

-- A cycle in which a cell could start and none does uses up a gap
function ActionValid(action: 0..SOURCES + 1): boolean;
begin
  if action = 0 then
    return gapsLeft > 0 | forall a: 1..SOURCES + 1 do !CanStart(a) endforall;
  end;
  return CanStart(action);
end;

-- Progress

function Moving(): boolean;
var kind: GrantKind;
begin
  if seed.valid | commandValid | egressCount > 0 then
    return true;
  end;
  if exists i: 1..3 do grants[i].valid endexists
     | exists i: 1..RUN_STAGES do runs[i].valid endexists then
    return true;
  end;
  if exists a: 1..SOURCES + 1 do CanStart(a) endexists then
    return true;
  end;
  for s: Source do
    if sender[s].mayStart | source[s].draining | source[s].restarting | source[s].stepPending then
      return true;
    end;
    if Eligible(s, 0, false, kind) then
      return true;
    end;
  end;
  return exists p: Plane do
    receive[p].busy | late[p].valid | completions[p].count > 0
    | engine[p].q2.valid | engine[p].q3.valid | engine[p].drainRequest
    | exists k: Row do slice[p][k].waiting endexists
  endexists;
end;

-- Core cycle

-- Each firing is one core cycle. A plane that has started a cell puts its
-- next row on its row bus every cycle. The action starts at most one new
-- cell: source s's next cell for s + 1, a configuration cell for SOURCES + 1.
-- Ready is eg_ready. It is low in at most STALLS cycles in which the egress
-- holds a cell, and in at most GAPS cycles no cell starts although one could.
ruleset action: 0..SOURCES + 1; ready: boolean do
  rule "core cycle"
    StartsKnown() & ActionValid(action)
    & (!ready -> stallsLeft > 0 & egressCount > 0)
  ==>
  var newPlane: Plane;
      newSlot: Slot;
      newFull: boolean;
      drainer: Source;
      drainActive: boolean;
      drainAsks: boolean;
      drainPlane: Plane;
      kind: GrantKind;
      winner: Grant;
      runWinner: Grant;
      s: Source;
      steps: array [Source] of 0..2;
      done: array [Source] of boolean;
      reads: array [Plane] of boolean;
      forward: Entry;
      whole: Entry;
      forwardValid: boolean;
      forwardSource: Source;
      lastDequeued: boolean;
      set3: Flags;
      set2: Flags;
      egressIn: Cell;
      issued: Op;
      completed: boolean;
      finished: Completion;
  begin
    if action = 0 & exists a: 1..SOURCES + 1 do CanStart(a) endexists then
      gapsLeft := gapsLeft - 1;
    end;

    -- Slot for a row 0, from the free map as it stands now
    if action > 0 & action <= SOURCES then
      newPlane := PlaneOf(action - 1, sender[action - 1].next);
      newFull := !AnyFree(newPlane);
      if !newFull then
        newSlot := LowestFree(newPlane);
      end;
    elsif action > SOURCES then
      newPlane := 0;
    end;

    -- Drain visit
    drainActive := false;
    drainAsks := false;
    if DrainSource(drainer) then
      drainActive := source[drainer].drainWait = DRAIN_WAIT;
    end;
    if drainActive then
      drainPlane := drainVisit;
      drainAsks := QueueHolds(drainer, drainPlane);
    end;

    -- Arbiter: the first round robin, and the second one of hole runs and
    -- later-frame skips
    undefine winner;
    winner.valid := false;
    undefine runWinner;
    runWinner.valid := false;
    for i := 1 to SOURCES do
      s := (lastWinner + i) % SOURCES;
      if !winner.valid then
        if Eligible(s, drainPlane, drainAsks, kind) & !SecondRound(kind) then
          winner.valid := true;
          winner.kind := kind;
          winner.source := s;
          winner.plane := source[s].plane;
          winner.epoch := source[s].epoch;
          winner.ends := kind != Discard & source[s].position = FRAME_CELLS - 1;
        end;
      end;
    end;
    for i := 1 to SOURCES do
      s := (lastRunWinner + i) % SOURCES;
      if !runWinner.valid then
        if Eligible(s, drainPlane, drainAsks, kind) & SecondRound(kind) then
          runWinner.valid := true;
          runWinner.kind := kind;
          runWinner.source := s;
        elsif Onward(s, drainPlane, drainAsks) then
          runWinner.valid := true;
          runWinner.kind := HoleRun;
          runWinner.source := s;
        end;
      end;
    end;

    if winner.valid then
      cover "lone hole skipped by the first round robin" winner.kind = SkipHole;
    end;

    -- Run stage 1
    if runs[1].valid then
      assert source[runs[1].source].enabled "a source was disabled during its hole run";
      WorkOutRun(runs[1], drainPlane, drainAsks);
    end;
    for s2: Source do
      if source[s2].enabled & Classify(s2, kind) then
        if kind = Emit & !RecentlyDequeued(s2, source[s2].plane) then
          cover "full egress holds an emission off" !EgressFree();
        end;
        cover "queue held off after its dequeue" RecentlyDequeued(s2, source[s2].plane)
          & source[s2].position = 0 & source[s2].frame > 0;
      end;
    end;

    for p: Plane do
      reads[p] := PlaneRead(p);
    end;

    for s2: Source do
      steps[s2] := 0;
      done[s2] := false;
    end;

    -- Egress output register
    if egressCount > 0 then
      if ready then
        Transfer();
      else
        stallsLeft := stallsLeft - 1;
      end;
    end;

    -- Queue engines
    for p: Plane do
      forwardValid := false;
      lastDequeued := false;
      undefine forward;
      undefine set3;
      undefine set2;
      undefine egressIn;
      if engine[p].q3.valid then
        forwardValid := true;
        forwardSource := engine[p].q3.source;
        lastDequeued := Dequeues(engine[p].q3.kind)
                      & engine[p].q3.hadCells & engine[p].q3.headWasTail;
        StageThree(p, forward, set3, egressIn);
        whole := table[p][forwardSource];
        SetFlags(flags[p][forwardSource], set3);
        if !isundefined(egressIn.source) then
          assert egressCount < EGRESS "egress queue overflow";
          egress[egressCount] := egressIn;
          egressCount := egressCount + 1;
        end;
      end;

      if engine[p].q2.valid then
        StageTwo(p, forward, forwardValid, forwardSource, lastDequeued, set2, steps);
        SetFlags(flags[p][engine[p].q2.source], set2);
      end;

      StageOne(p, forwardValid, forwardSource, issued);

      engine[p].lastWriteValid := forwardValid;
      if forwardValid then
        engine[p].lastWrite := whole;
        engine[p].lastWriteSource := forwardSource;
      else
        undefine engine[p].lastWrite;
        undefine engine[p].lastWriteSource;
      end;
      engine[p].q3 := engine[p].q2;
      engine[p].q2 := issued;
      if !engine[p].q3.valid then
        undefine engine[p].q3;
        engine[p].q3.valid := false;
      end;
      if !engine[p].q2.valid then
        undefine engine[p].q2;
        engine[p].q2.valid := false;
      end;
      if !(engine[p].q3.valid & Dequeues(engine[p].q3.kind) & engine[p].q3.hadCells
           & !engine[p].q3.headWasTail) then
        undefine engine[p].linkRead;
      end;
      engine[p].drainRequest := false;
      undefine engine[p].drainSource;
    end;

    -- Run stage 2 writes the source's state
    if runs[2].valid then
      alias r: runs[2]; x: source[runs[2].source] do
        x.position := r.position;
        if r.crossing then
          assert x.nextKnown "a hole run crossed a frame end before its next start plane was known";
          x.plane := x.nextStart;
          x.frame := x.frame + 1;
          x.nextKnown := false;
          undefine x.nextStart;
          x.stepPending := true;
          done[r.source] := true;
        else
          x.plane := r.plane;
        end;
      end;
    end;

    -- Arrival frames and backlogs
    if grants[1].valid then
      if grants[1].ends then
        done[grants[1].source] := true;
      end;
    end;
    for s2: Source do
      if source[s2].enabled | source[s2].draining then
        source[s2].arrivalFrame := (source[s2].arrivalFrame + steps[s2]) % MODULUS;
        source[s2].backlog := source[s2].backlog + steps[s2] - (done[s2] ? 1 : 0);
      end;
    end;

    -- Seed engine
    SeedCycle();

    -- Grants
    grants[3] := grants[2];
    grants[2] := grants[1];
    grants[1] := winner;
    if winner.valid then
      lastWinner := winner.source;
      if winner.kind != Discard then
        Advance(winner.source);
      end;
    else
      undefine grants[1];
      grants[1].valid := false;
    end;

    for i := RUN_STAGES to 2 by -1 do
      runs[i] := runs[i - 1];
    end;
    undefine runs[1];
    runs[1].valid := runWinner.valid;
    if runWinner.valid then
      lastRunWinner := runWinner.source;
      runs[1].source := runWinner.source;
      runs[1].epoch := source[runWinner.source].epoch;
    end;
    if !runs[RUN_STAGES].valid then
      undefine runs[RUN_STAGES];
      runs[RUN_STAGES].valid := false;
    end;

    -- Configuration command in its cycle K
    if commandValid then
      ApplyCommand();
    end;

    -- Drain
    if drainActive then
      if !drainAsks & !DrainInFlight(drainer)
         & forall p: Plane do !QueueHolds(drainer, p) endforall then
        source[drainer].draining := false;
        undefine source[drainer].drainWait;
        if source[drainer].enablePending then
          source[drainer].enablePending := false;
          source[drainer].restarting := true;
        end;
      else
        if drainAsks then
          engine[drainPlane].drainRequest := true;
          engine[drainPlane].drainSource := drainer;
        end;
        drainVisit := (drainVisit + 1) % PLANES;
      end;
    end;
    for d: Source do
      if source[d].draining & source[d].drainWait < DRAIN_WAIT then
        source[d].drainWait := source[d].drainWait + 1;
      end;
    end;

    -- Waiting rows and completions
    for p: Plane do
      completed := false;
      for k: Row do
        alias x: slice[p][k] do
          if x.waiting then
            if reads[p] then
              assert x.waited < ROWS - 1 "row not written within four cycles";
              x.waited := x.waited + 1;
            else
              alias b: buffer[p][x.slot] do
                if b.owner = x.cell then
                  b.written[k] := true;
                else
                  b.corrupt := true;
                end;
              end;
              if x.last then
                completed := true;
                finished.cell := x.cell;
                finished.slot := x.slot;
              end;
              undefine x;
              x.waiting := false;
            end;
          end;
        end;
      end;
      if completed then
        PushRecord(p, Append, finished.cell, finished.slot);
      end;

      if late[p].valid then
        assert !completed "two completions of one plane in one cycle";
        if late[p].command then
          assert !commandValid "command register overrun";
          commandValid := true;
          commandKind := late[p].order;
          commandSource := 1;
        else
          PushRecord(p, FullHole, late[p].cell, 0);
          MarkLost(late[p].cell);
        end;
        undefine late[p];
        late[p].valid := false;
      end;
    end;

    -- New cell
    if action > 0 then
      alias x: receive[newPlane] do
        x.busy := true;
        x.next := 0;
        if action > SOURCES then
          x.command := true;
          x.order := commandsSent = 0 ? Disable : Enable;
          undefine x.cell;
          undefine x.slot;
          commandsSent := commandsSent + 1;
        else
          s := action - 1;
          x.command := false;
          x.cell.source := s;
          x.cell.sequence := sender[s].next;
          x.cell.epoch := source[s].epoch;
          if newFull then
            cover "cell finds its plane full" true;
            undefine x.slot;
          else
            x.slot := newSlot;
            freeMap[newPlane][newSlot] := false;
            undefine buffer[newPlane][newSlot];
            buffer[newPlane][newSlot].owner := x.cell;
            for k: Row do
              buffer[newPlane][newSlot].written[k] := false;
            end;
            buffer[newPlane][newSlot].corrupt := false;
          end;
          if sender[s].next = sender[s].last then
            sender[s].active := false;
            undefine sender[s].next;
            undefine sender[s].last;
          else
            sender[s].next := sender[s].next + 1;
          end;
        end;
      end;
    end;

    -- Row buses
    for p: Plane do
      alias x: receive[p] do
        if x.busy then
          if !isundefined(x.slot) then
            alias y: slice[p][x.next] do
              assert !y.waiting "row overwritten before it was written";
              y.waiting := true;
              y.waited := 0;
              y.slot := x.slot;
              y.cell := x.cell;
              y.last := x.next = ROWS - 1;
            end;
          end;

          if x.next = ROWS - 1 then
            if isundefined(x.slot) then
              late[p].valid := true;
              late[p].command := x.command;
              if x.command then
                late[p].order := x.order;
              else
                late[p].cell := x.cell;
              end;
            end;
            undefine x;
            x.busy := false;
            x.command := false;
          else
            x.next := x.next + 1;
          end;
        end;
      end;
    end;

    -- Source 1 starts again once its enable has taken effect
    if sender[1].mayStart then
      sender[1].mayStart := false;
      sender[1].active := true;
      sender[1].next := 0;
      sender[1].last := SOURCE1_CELLS - 1;
    end;
  end;
end;

-- Properties

invariant "no slot is held once the traffic is over"
  Done() -> forall p: Plane do forall n: Slot do freeMap[p][n] endforall endforall;

-- A state that no cycle can change must be the end of the traffic
invariant "no deadlock"
  Moving() | Done();

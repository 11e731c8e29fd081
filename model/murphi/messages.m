-- Resequencer ordering rule, message level

const
  PLANES: 4;
  FRAME_CELLS: 12;
  FRAMES: 2;
  CELLS: 16;
  LATER_CELLS: 4;
  IN_FLIGHT: 2;
  SLOTS: 2;
  HOLE_LIMIT: 3;
  LOSSES: 1;
  COMMANDS: 3;

  WINDOW: PLANES - 1;

type
  Plane: 0..PLANES-1;
  Frame: 0..FRAMES;
  Position: 0..FRAME_CELLS-1;
  Sequence: 0..CELLS-1;
  Distance: 0..CELLS-1;
  Holes: 0..HOLE_LIMIT;
  Epoch: 0..1;
  Kind: enum { Traffic, Enable, Disable };

  -- Sequence and epoch are the model's own bookkeeping. The block sees only
  -- F and P, which follow from the sequence.
  Message: record
    kind: Kind;
    sequence: Sequence;
    epoch: Epoch;
  end;

  Entry: record
    sequence: Sequence;
    epoch: Epoch;
    holesAfter: Holes;
  end;

  Queue: record
    headHoles: Holes;
    count: 0..SLOTS;
    entries: array [0..SLOTS-1] of Entry;
  end;

  Sender: record
    active: boolean;
    mayStart: boolean;
    epoch: Epoch;
    next: Sequence;
    last: Sequence;
  end;

  Receiver: record
    enabled: boolean;
    draining: boolean;
    enablePending: boolean;
    epoch: Epoch;
    frame: Frame;
    position: Position;
    highest: Sequence;
    recent: array [1..WINDOW] of boolean;
    late: boolean;
  end;

var
  channel: array [Plane] of Message;
  freeSlots: array [Plane] of 0..SLOTS;
  otherSlot: boolean;
  queue: array [Plane] of Queue;
  start: array [Frame] of Plane;
  sender: Sender;
  receiver: Receiver;
  commandsSent: 0..COMMANDS;
  strayLeft: boolean;
  lossesLeft: 0..LOSSES;

-- Header fields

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

function PlaneOf(x: Sequence): Plane;
begin
  return (start[FrameOf(x)] + PositionOf(x)) % PLANES;
end;

-- Queries

function Busy(p: Plane): boolean;
begin
  return !isundefined(channel[p].kind);
end;

function InFlight(p: Plane): boolean;
begin
  return Busy(p) & channel[p].kind = Traffic;
end;

function Room(p: Plane): boolean;
var total: 0..PLANES;
begin
  total := 0;
  for o: Plane do
    if Busy(o) then
      total := total + 1;
    end;
  end;
  return !Busy(p) & total < IN_FLIGHT;
end;

function QueueEmpty(p: Plane): boolean;
begin
  return queue[p].count = 0 & queue[p].headHoles = 0;
end;

function Running(): boolean;
begin
  return receiver.enabled & !isundefined(start[receiver.frame]);
end;

function ExpectedPlane(): Plane;
begin
  return (start[receiver.frame] + receiver.position) % PLANES;
end;

function OtherSlots(p: Plane): 0..1;
begin
  return (p = 3 & otherSlot) ? 1 : 0;
end;

function Quiescent(): boolean;
begin
  return !receiver.draining & !sender.active
       & forall p: Plane do !Busy(p) & queue[p].count = 0 endforall;
end;

-- Queues

procedure AddHole(p: Plane);
begin
  alias q: queue[p] do
    if q.count = 0 then
      assert q.headHoles < HOLE_LIMIT "hole count past the model's limit";
      q.headHoles := q.headHoles + 1;
    else
      assert q.entries[q.count - 1].holesAfter < HOLE_LIMIT "hole count past the model's limit";
      q.entries[q.count - 1].holesAfter := q.entries[q.count - 1].holesAfter + 1;
    end;
  end;
end;

procedure Enqueue(p: Plane; m: Message);
begin
  freeSlots[p] := freeSlots[p] - 1;
  alias q: queue[p] do
    q.entries[q.count].sequence := m.sequence;
    q.entries[q.count].epoch := m.epoch;
    q.entries[q.count].holesAfter := 0;
    q.count := q.count + 1;
  end;
end;

procedure PopHead(p: Plane);
var i: 0..SLOTS;
begin
  freeSlots[p] := freeSlots[p] + 1;
  alias q: queue[p] do
    q.headHoles := q.entries[0].holesAfter;
    i := 0;
    while i + 1 < SLOTS do
      q.entries[i] := q.entries[i + 1];
      i := i + 1;
    end;
    undefine q.entries[SLOTS - 1];
    q.count := q.count - 1;
  end;
end;

-- Receiver

procedure Advance();
begin
  alias r: receiver do
    if r.position = FRAME_CELLS - 1 then
      assert r.frame < FRAMES "the receiver ran two frames past the source";
      r.frame := r.frame + 1;
      r.position := 0;
    else
      r.position := r.position + 1;
    end;
  end;
end;

procedure Restart();
begin
  alias r: receiver do
    r.enabled := true;
    r.enablePending := false;
    r.epoch := 1 - r.epoch;
    r.frame := 0;
    r.position := 0;
    undefine r.highest;
    undefine r.recent;
    r.late := false;
  end;
  undefine start;
  sender.mayStart := true;
end;

procedure StopSource();
begin
  alias r: receiver do
    if r.enabled then
      r.enabled := false;
      r.draining := true;
      undefine r.frame;
      undefine r.position;
    end;
    r.enablePending := false;
  end;
  sender.mayStart := false;
end;

procedure Emit(e: Entry);
var d: Distance;
begin
  alias r: receiver do
    if !r.enabled | e.epoch != r.epoch then
      error "a cell of a disabled source was emitted";
    end;

    if isundefined(r.highest) then
      r.highest := e.sequence;
      for i: 1..WINDOW do
        r.recent[i] := false;
      end;
    elsif e.sequence > r.highest then
      d := e.sequence - r.highest;
      for i := WINDOW to 1 by -1 do
        if i > d then
          r.recent[i] := r.recent[i - d];
        else
          r.recent[i] := i = d;
        end;
      end;
      r.highest := e.sequence;
    else
      d := r.highest - e.sequence;
      if d = 0 then
        error "a cell was emitted twice";
      end;
      if d <= WINDOW then
        if r.recent[d] then
          error "a cell was emitted twice";
        end;
        r.recent[d] := true;
      else
        r.late := true;
      end;
    end;
  end;
end;

-- Start state: core reset

startstate "reset"
begin
  undefine channel;
  undefine start;
  otherSlot := false;
  for p: Plane do
    freeSlots[p] := SLOTS;
    queue[p].headHoles := 0;
    queue[p].count := 0;
    undefine queue[p].entries;
  end;

  sender.active := false;
  sender.mayStart := false;
  undefine sender.epoch;
  undefine sender.next;
  undefine sender.last;

  receiver.enabled := false;
  receiver.draining := false;
  receiver.enablePending := false;
  receiver.epoch := 0;
  undefine receiver.frame;
  undefine receiver.position;
  undefine receiver.highest;
  undefine receiver.recent;
  receiver.late := false;

  commandsSent := 0;
  strayLeft := true;
  lossesLeft := LOSSES;
end;

-- Seed abstraction

-- Both ends know every frame's start plane. We draw it when either end
-- first needs it. Frame 0 starts on plane 1, where the reset seed of source 0
-- puts it. Turning the planes maps one start onto another except for plane
-- 0's configuration cells, and those race the traffic at every offset anyway.
ruleset f: Frame; p: Plane do
  rule "draw start plane"
    isundefined(start[f])
    & (f = 0 -> p = 1)
    & ((sender.active & FrameOf(sender.next) = f)
       | (receiver.enabled & receiver.frame = f
          & exists o: Plane do !QueueEmpty(o) endexists))
  ==>
  begin
    start[f] := p;
  end;
end;

-- Source

rule "source starts at frame 0"
  sender.mayStart
==>
begin
  sender.active := true;
  sender.mayStart := false;
  sender.epoch := receiver.epoch;
  sender.next := 0;
  sender.last := commandsSent = 1 ? CELLS - 1 : LATER_CELLS - 1;
end;

rule "source sends a cell"
  sender.active
  & !isundefined(start[FrameOf(sender.next)])
  & Room(PlaneOf(sender.next))
==>
begin
  alias m: channel[PlaneOf(sender.next)] do
    m.kind := Traffic;
    m.sequence := sender.next;
    m.epoch := sender.epoch;
  end;

  if sender.next = sender.last then
    sender.active := false;
    undefine sender.epoch;
    undefine sender.next;
    undefine sender.last;
  else
    sender.next := sender.next + 1;
  end;
end;

rule "source stops"
  sender.active
==>
begin
  sender.active := false;
  undefine sender.epoch;
  undefine sender.next;
  undefine sender.last;
end;

-- Other sources

-- The other sources share the plane buffers. On plane 3 they hold one slot
-- or none, taken at any time while source 0 has traffic and returned at any
-- time. Letting them use every plane makes the model run far past its time.
rule "another source takes a slot"
  !otherSlot & freeSlots[3] > 0
  & (sender.active | exists p: Plane do InFlight(p) endexists)
==>
begin
  freeSlots[3] := freeSlots[3] - 1;
  otherSlot := true;
end;

rule "another source returns its slot"
  otherSlot
==>
begin
  freeSlots[3] := freeSlots[3] + 1;
  otherSlot := false;
end;

-- Configuration

-- The source is enabled, disabled and enabled again. It sends a frame and the
-- first rotation of the next after the first enable, and one rotation after
-- the second. An enable goes out only when the source is silent and none of
-- its cells is in the fabric, because a cell of the earlier enable that
-- arrived after the new one would be taken as a frame 0 cell. A disable goes
-- out once the source has stopped, and its cells still in flight race it.
rule "controller sends enable"
  commandsSent < COMMANDS
  & commandsSent % 2 = 0
  & Room(0)
  & !sender.active
  & forall p: Plane do !InFlight(p) endforall
==>
begin
  channel[0].kind := Enable;
  commandsSent := commandsSent + 1;
end;

rule "controller sends disable"
  commandsSent < COMMANDS
  & commandsSent % 2 = 1
  & Room(0)
  & !sender.active
==>
begin
  channel[0].kind := Disable;
  commandsSent := commandsSent + 1;
end;

-- An enable sent on plane 2 goes out at any time and must be dropped.
-- Applied, it could restart the source while cells of its earlier enable are
-- still in flight. Planes 1 to 3 take the same path.
rule "controller sends enable on plane 2"
  strayLeft & Room(2)
==>
begin
  channel[2].kind := Enable;
  strayLeft := false;
end;

-- Plane arrivals

ruleset p: Plane do
  rule "cell arrives"
    Busy(p)
  ==>
  begin
    alias m: channel[p]; r: receiver do
      switch m.kind
      case Enable:
        if p = 0 then
          if r.draining then
            cover "enable waits for the drain" true;
            r.enablePending := true;
          elsif !r.enabled then
            Restart();
          end;
        end;

      case Disable:
        if p = 0 then
          StopSource();
        end;

      case Traffic:
        if r.enabled then
          if m.epoch != r.epoch then
            error "a cell of an earlier enable arrived after the source was enabled again";
          end;
          if freeSlots[p] > 0 then
            Enqueue(p, m);
          else
            cover "hole of a full plane" true;
            AddHole(p);
          end;
        end;
      end;
    end;
    undefine channel[p];
  end;

  rule "cell arrives with a CRC-32 error"
    InFlight(p) & lossesLeft > 0
  ==>
  begin
    alias m: channel[p]; r: receiver do
      if r.enabled then
        if m.epoch != r.epoch then
          error "a cell of an earlier enable arrived after the source was enabled again";
        end;
        AddHole(p);
      end;
    end;
    lossesLeft := lossesLeft - 1;
    undefine channel[p];
  end;

  rule "cell arrives with a header error"
    InFlight(p) & lossesLeft > 0
  ==>
  begin
    lossesLeft := lossesLeft - 1;
    undefine channel[p];
  end;
end;

-- Arbiter

rule "arbiter serves the expected plane"
  Running() & !QueueEmpty(ExpectedPlane())
==>
var p: Plane;
    e: Entry;
    sameParity: boolean;
    expectFirst: boolean;
begin
  p := ExpectedPlane();
  alias q: queue[p]; r: receiver do
    if q.headHoles > 0 then
      cover "hole skipped" true;
      q.headHoles := q.headHoles - 1;
      Advance();
    else
      e := q.entries[0];
      sameParity := FrameOf(e.sequence) % 2 = r.frame % 2;
      expectFirst := r.position < PLANES;

      if sameParity & FirstFlag(e.sequence) = expectFirst then
        cover "cell emitted" true;
        cover "cell emitted out of order" e.sequence != r.frame * FRAME_CELLS + r.position;
        Emit(e);
        PopHead(p);
        Advance();
      elsif sameParity & FirstFlag(e.sequence) then
        PopHead(p);
      elsif sameParity then
        cover "position of a lost first cell skipped" true;
        Advance();
      elsif FirstFlag(e.sequence) then
        cover "position skipped for the next frame" true;
        Advance();
      else
        PopHead(p);
      end;
    end;
  end;
end;

-- The time-out is longer than the skew between planes, so it never fires
-- while a cell of the source is still on its way over the expected plane.
rule "skip time-out"
  Running()
  & QueueEmpty(ExpectedPlane())
  & !InFlight(ExpectedPlane())
  & exists o: Plane do queue[o].count > 0 endexists
==>
begin
  cover "position skipped by time-out" true;
  Advance();
end;

-- Drain

ruleset p: Plane do
  rule "drain empties a queue"
    receiver.draining & !QueueEmpty(p)
  ==>
  begin
    cover "drain discards a cell" queue[p].count > 0;
    while queue[p].count > 0 do
      PopHead(p);
    end;
    queue[p].headHoles := 0;
  end;
end;

rule "drain ends"
  receiver.draining
  & forall p: Plane do QueueEmpty(p) endforall
==>
begin
  receiver.draining := false;
  if receiver.enablePending then
    Restart();
  end;
end;

-- End of traffic

rule "quiescent"
  Quiescent()
==>
begin
end;

-- Properties

invariant "order within one rotation"
  !receiver.late;

invariant "slot ownership"
  forall p: Plane do
    freeSlots[p] + queue[p].count + OtherSlots(p) = SLOTS
  endforall;

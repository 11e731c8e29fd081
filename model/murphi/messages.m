-- Resequencer ordering rule, message level

const
  PLANES: 4;
  FRAME_CELLS: 8;
  FRAMES: 4;
  CELLS: FRAMES * FRAME_CELLS;
  LATER_CELLS: 4;
  IN_FLIGHT: 2;
  SLOTS: 2;
  HOLE_LIMIT: 6;
  HEADER_LOSSES: 2;

  -- The design numbers frames modulo 64, stores a cell while its source's
  -- backlog is at most 59 frames or its queue is anchored, and keeps at most
  -- 32,767 holes in a link word. The model scales these to 6, 1 and 1. As in
  -- the design, a cell stored at a short backlog is at most two frames past
  -- the arrival frame, so at most BACKLOG_LIMIT + 2 past the expected one, the
  -- last frame that the arbiter still takes for a later one, and a cell of an
  -- anchored queue is reached within that distance of its number.
  MODULUS: 6;
  BACKLOG_LIMIT: 1;
  LINK_HOLES: 1;

  -- The source runs at most 13 positions ahead of the expected position,
  -- the least at which release 1.4's rule lets a cell leave two frames early
  LEAD: 13;

type
  Plane: 0..PLANES-1;
  Frame: 0..FRAMES;
  Exact: 0..FRAMES+2;
  Position: 0..FRAME_CELLS-1;
  Sequence: 0..CELLS-1;
  Number: 0..MODULUS-1;
  Backlog: -2..BACKLOG_LIMIT+2;
  Holes: 0..HOLE_LIMIT;
  Epoch: 0..1;
  Kind: enum { Traffic, Enable, Disable };
  Loss: enum { NoLoss, Stall, CrcLoss, HeaderLoss, Outage };

  -- Sequence and epoch are the model's own bookkeeping. The block sees only
  -- F and P, which follow from the sequence.
  Message: record
    kind: Kind;
    sequence: Sequence;
    epoch: Epoch;
  end;

  -- number is the frame that the queue engine gave the cell on arrival
  Entry: record
    sequence: Sequence;
    epoch: Epoch;
    number: Number;
    holesAfter: Holes;
  end;

  -- tailFrame is the number of the queue's last arrival. It is stale after
  -- an alignment loss of the plane and fresh after an enable. early marks a
  -- queue whose numbers are two frames before its items' own frames.
  Queue: record
    headHoles: Holes;
    count: 0..SLOTS;
    entries: array [0..SLOTS-1] of Entry;
    tailFrame: Number;
    stale: boolean;
    fresh: boolean;
    anchored: boolean;
    early: boolean;
  end;

  Sender: record
    active: boolean;
    mayStart: boolean;
    epoch: Epoch;
    next: Sequence;
    last: Sequence;
  end;

  -- exactFrom is two frames past the last loss
  Receiver: record
    enabled: boolean;
    draining: boolean;
    enablePending: boolean;
    epoch: Epoch;
    frame: Frame;
    position: Position;
    arrivalFrame: Number;
    backlog: Backlog;
    lateHead: boolean;
    exactFrom: Exact;
  end;

var
  channel: array [Plane] of Message;
  freeSlots: array [Plane] of 0..SLOTS;
  queue: array [Plane] of Queue;
  start: array [Frame] of Plane;
  sender: Sender;
  receiver: Receiver;
  commandsSent: 0..3;
  strayLeft: boolean;

  -- The run's disturbance. spans marks header losses across a frame end or
  -- an outage of more than a frame. passed marks a cell whose rows had left
  -- the plane when it lost its alignment, so that it reaches its queue.
  -- behind marks the other planes holding their cells back until the
  -- realigned plane's first cell has arrived.
  loss: Loss;
  lossPlane: Plane;
  headerLosses: 0..HEADER_LOSSES;
  down: boolean;
  passed: boolean;
  behind: boolean;
  outageLosses: 0..3;
  spans: boolean;
  stalled: boolean;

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
  return !Busy(p) & (total < IN_FLIGHT | behind);
end;

function QueueEmpty(p: Plane): boolean;
begin
  return queue[p].count = 0 & queue[p].headHoles = 0;
end;

function TailHoles(p: Plane): Holes;
begin
  return queue[p].count = 0 ? queue[p].headHoles : queue[p].entries[queue[p].count - 1].holesAfter;
end;

function Running(): boolean;
begin
  return receiver.enabled & !isundefined(start[receiver.frame]);
end;

function ExpectedPlane(): Plane;
begin
  return (start[receiver.frame] + receiver.position) % PLANES;
end;

function Quiescent(): boolean;
begin
  return !receiver.draining & !sender.active
       & forall p: Plane do !Busy(p) & queue[p].count = 0 endforall;
end;

-- The arbiter has reached the back half of the source's arrival frame
function CaughtUp(): boolean;
begin
  return receiver.backlog < 0 | (receiver.backlog = 0 & receiver.position >= FRAME_CELLS / 2);
end;

-- A cell on plane p overtakes an earlier cell of the source on another plane
function Overtakes(p: Plane): boolean;
begin
  return exists o: Plane do
           o != p & InFlight(o) & channel[o].sequence < channel[p].sequence
         endexists;
end;

-- Head frame less the expected frame, modulo MODULUS
function Offset(e: Entry): Number;
begin
  return (e.number + MODULUS - receiver.frame % MODULUS) % MODULUS;
end;

-- A head numbered before the expected frame that a late cell cannot be
function LeadingHead(e: Entry): boolean;
begin
  return Offset(e) = MODULUS - 2 | (Offset(e) = MODULUS - 1 & receiver.position >= FRAME_CELLS / 2);
end;

-- The head of the expected plane is emitted if served
function WouldEmit(): boolean;
var e: Entry;
begin
  if queue[ExpectedPlane()].headHoles > 0 | queue[ExpectedPlane()].count = 0 then
    return false;
  end;
  e := queue[ExpectedPlane()].entries[0];
  return Offset(e) = 0 & FirstFlag(e.sequence) = (receiver.position < PLANES);
end;

-- The arbiter serves the expected plane as soon as it can, but emits nothing
-- while eg_ready is low.
function Serving(): boolean;
begin
  return Running() & !QueueEmpty(ExpectedPlane()) & !(stalled & WouldEmit());
end;

-- Every other step waits for the arbiter
function Idle(): boolean;
begin
  return !Serving();
end;

-- Queues

procedure AddHole(p: Plane);
begin
  alias q: queue[p] do
    assert TailHoles(p) < HOLE_LIMIT "hole count past the model's limit";
    if q.count = 0 then
      q.headHoles := q.headHoles + 1;
    else
      q.entries[q.count - 1].holesAfter := q.entries[q.count - 1].holesAfter + 1;
    end;
  end;
end;

procedure Enqueue(p: Plane; m: Message; n: Number);
begin
  freeSlots[p] := freeSlots[p] - 1;
  alias q: queue[p] do
    q.entries[q.count].sequence := m.sequence;
    q.entries[q.count].epoch := m.epoch;
    q.entries[q.count].number := n;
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

-- Losses

procedure Lose(x: Sequence);
begin
  alias r: receiver do
    if r.enabled & r.exactFrom < FrameOf(x) + 2 then
      r.exactFrom := FrameOf(x) + 2;
    end;
  end;
end;

-- Arrival frame

-- Every cell and hole of the source gets a frame number from its queue's
-- last arrival: the next frame for the other P, two frames on for the same P
-- and F = 1, and the same frame for the same P and F = 0. A fresh queue's last
-- arrival is frame -1. A stale queue's arrival is numbered from the source's
-- arrival frame: the same frame for the same P, the next for F = 1 and the
-- one before for F = 0. A later cell of the frame after the arrival frame
-- thus gets the number two frames before its own, and so does every later
-- arrival of its queue until the arbiter takes the queue two frames on.
procedure NumberArrival(p: Plane; x: Sequence; var n: Number);
var last: Number;
    ahead: Number;
begin
  alias r: receiver; q: queue[p] do
    if q.stale then
      cover "an arrival after an alignment loss takes the arrival frame" true;
      if FrameOf(x) % 2 = r.arrivalFrame % 2 then
        n := r.arrivalFrame;
      elsif FirstFlag(x) then
        n := (r.arrivalFrame + 1) % MODULUS;
      else
        n := (r.arrivalFrame + MODULUS - 1) % MODULUS;
      end;
    else
      last := q.fresh ? MODULUS - 1 : q.tailFrame;
      if FrameOf(x) % 2 != last % 2 then
        n := (last + 1) % MODULUS;
      elsif FirstFlag(x) then
        cover "an arrival two frames after the queue's last" true;
        n := (last + 2) % MODULUS;
      else
        n := last;
      end;
    end;

    if q.stale & !FirstFlag(x) & FrameOf(x) % MODULUS = (r.arrivalFrame + 1) % MODULUS then
      cover "a realigned plane's first cell leads into a new frame" true;
      q.early := true;
    end;
    assert n = (FrameOf(x) + (q.early ? MODULUS - 2 : 0)) % MODULUS "an arrival was numbered with another frame";

    ahead := (n + MODULUS - r.arrivalFrame) % MODULUS;
    assert ahead <= 2 | ahead >= MODULUS - 2 "an arrival was numbered far from the arrival frame";
    if ahead = 1 | ahead = 2 then
      r.arrivalFrame := n;
      r.backlog := r.backlog + ahead;
    end;
    q.tailFrame := n;
    q.stale := false;
    q.fresh := false;
  end;
end;

-- A queue is anchored while its items follow in one chain from an arrival at
-- a short backlog. An arrival into a stale or empty queue starts a new chain.
procedure Arrive(p: Plane; m: Message; crcError: boolean);
var n: Number;
    short: boolean;
begin
  alias r: receiver do
    if m.epoch != r.epoch then
      error "a cell of an earlier enable arrived after the source was enabled again";
    end;

    -- The skip after an alignment loss takes the position's cell as lost for
    -- good, so no cell may come after its position has gone.
    if m.sequence < r.frame * FRAME_CELLS + r.position then
      error "a cell arrived after its position was skipped";
    end;

    short := r.backlog <= BACKLOG_LIMIT;
    if !short & !queue[p].stale & (queue[p].count > 0 | queue[p].headHoles > 0) then
      if queue[p].anchored then
        cover "a cell past the backlog limit joins an anchored queue" !crcError & freeSlots[p] > 0;
        short := true;
      end;
    end;
    NumberArrival(p, m.sequence, n);
    queue[p].anchored := short;

    if crcError then
      AddHole(p);
      Lose(m.sequence);
    elsif freeSlots[p] = 0 then
      cover "hole of a full plane" true;
      AddHole(p);
      Lose(m.sequence);
    elsif !short then
      cover "cell kept as a hole for the backlog" true;
      AddHole(p);
      Lose(m.sequence);
    elsif queue[p].count > 0 & TailHoles(p) > LINK_HOLES then
      cover "cell kept as a hole behind the link's holes" true;
      AddHole(p);
      Lose(m.sequence);
    else
      Enqueue(p, m, n);
    end;
  end;
end;

-- Receiver

procedure Advance();
begin
  alias r: receiver do
    if r.position = FRAME_CELLS - 1 then
      assert r.frame < FRAMES "the receiver ran past the source's frames";
      r.frame := r.frame + 1;
      r.position := 0;
      r.backlog := r.backlog - 1;
    else
      r.position := r.position + 1;
    end;
  end;
end;

procedure Skip();
begin
  if receiver.frame >= receiver.exactFrom then
    error "a position was skipped two frames after the last loss";
  end;
  Advance();
end;

-- Only a stale first cell or the late cell of a skipped position may go,
-- and the arbiter has passed the position of either
procedure Discard(p: Plane);
begin
  if FrameOf(queue[p].entries[0].sequence) >= receiver.exactFrom then
    error "a cell was discarded two frames after the last loss";
  end;
  if queue[p].entries[0].sequence >= receiver.frame * FRAME_CELLS + receiver.position then
    error "a cell was discarded before the arbiter passed its position";
  end;
  PopHead(p);
end;

procedure Emit(e: Entry);
begin
  alias r: receiver do
    if !r.enabled | e.epoch != r.epoch then
      error "a cell of a disabled source was emitted";
    end;
    if FrameOf(e.sequence) != r.frame then
      error "a cell left at a position of another frame";
    end;
    if r.frame >= r.exactFrom & e.sequence != r.frame * FRAME_CELLS + r.position then
      error "a cell left out of place two frames after the last loss";
    end;

    if spans & r.frame = r.exactFrom & PositionOf(e.sequence) = FRAME_CELLS - 1 then
      cover "a frame leaves exactly after two header losses across a frame end" loss = HeaderLoss;
      cover "a frame leaves exactly after an outage of more than a frame" loss = Outage;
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
    r.arrivalFrame := 0;
    r.backlog := 0;
    r.lateHead := false;
    r.exactFrom := 0;
  end;
  for p: Plane do
    undefine queue[p].tailFrame;
    queue[p].fresh := true;
    queue[p].stale := down & lossPlane = p;
    queue[p].early := false;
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
      undefine r.arrivalFrame;
      undefine r.backlog;
      undefine r.lateHead;
      undefine r.exactFrom;
      for p: Plane do
        undefine queue[p].tailFrame;
        undefine queue[p].anchored;
        undefine queue[p].stale;
        undefine queue[p].fresh;
        undefine queue[p].early;
      end;
    end;
    r.enablePending := false;
  end;
  sender.mayStart := false;
  behind := false;
end;

-- Start state: core reset

startstate "reset"
begin
  undefine channel;
  undefine start;
  for p: Plane do
    freeSlots[p] := SLOTS;
    queue[p].headHoles := 0;
    queue[p].count := 0;
    undefine queue[p].entries;
    undefine queue[p].tailFrame;
    undefine queue[p].anchored;
    undefine queue[p].stale;
    undefine queue[p].fresh;
    undefine queue[p].early;
  end;

  sender.active := false;
  sender.mayStart := false;
  undefine sender.epoch;
  undefine sender.next;
  undefine sender.last;

  undefine receiver;
  receiver.enabled := false;
  receiver.draining := false;
  receiver.enablePending := false;
  receiver.epoch := 0;

  commandsSent := 0;
  strayLeft := true;
  loss := NoLoss;
  undefine lossPlane;
  headerLosses := 0;
  down := false;
  outageLosses := 0;
  undefine passed;
  behind := false;
  spans := false;
  stalled := false;
end;

-- Seed abstraction

-- Both ends know every frame's start plane. We draw it when either end
-- first needs it. Frame 0 starts on plane 1, where the reset seed of source 0
-- puts it. Turning the planes maps one start onto another except for plane
-- 0's configuration cells, and those race the traffic at every offset anyway.
ruleset f: Frame; p: Plane do
  rule "draw start plane"
    Idle() & isundefined(start[f])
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
  Idle() & sender.mayStart
==>
begin
  sender.active := true;
  sender.mayStart := false;
  sender.epoch := receiver.epoch;
  sender.next := 0;
  sender.last := commandsSent = 1 ? CELLS - 1 : LATER_CELLS - 1;
end;

-- The lead is bounded, or an arbiter that never moves would let the hole
-- counts grow without end.
rule "source sends a cell"
  Idle() & sender.active
  & (receiver.enabled -> sender.next <= receiver.frame * FRAME_CELLS + receiver.position + LEAD)
  & !isundefined(start[FrameOf(sender.next)])
  & Room(PlaneOf(sender.next))
  & !(behind & down & PlaneOf(sender.next) = lossPlane)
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

-- Configuration

-- The source is enabled, disabled and enabled again. It sends four frames
-- after the first enable and one rotation after the second. An enable goes
-- out only when the source is silent and none of its cells is in the fabric,
-- because a cell of the earlier enable that arrived after the new one would
-- be taken as a frame 0 cell. A disable goes out once the source has stopped,
-- and its cells still in flight race it.
rule "controller sends enable"
  Idle() & commandsSent < 3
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
  Idle() & commandsSent < 3
  & commandsSent % 2 = 1
  & Room(0)
  & !sender.active
==>
begin
  channel[0].kind := Disable;
  commandsSent := commandsSent + 1;
end;

-- An enable sent on plane 2 goes out at any time after the disable and must
-- be dropped. Applied, it could restart the source while cells of its earlier
-- enable are still in flight. Planes 1 to 3 take the same path.
rule "controller sends enable on plane 2"
  Idle() & strayLeft & commandsSent >= 2 & Room(2)
==>
begin
  channel[2].kind := Enable;
  strayLeft := false;
end;

-- Disturbances

-- A run meets one kind of disturbance: a stall, a CRC-32 failure, two header
-- failures on one plane or an outage of one plane. The losses start in frames
-- 0 and 1, so that frame 3 can be the frame that must leave exactly after
-- them.

-- eg_ready falls once, for as long as it likes. Other sources and a full
-- egress queue hold the arbiter off the same way.
rule "eg_ready falls"
  Idle() & loss = NoLoss & receiver.enabled
==>
begin
  loss := Stall;
  stalled := true;
end;

rule "eg_ready rises"
  Idle() & stalled
==>
begin
  stalled := false;
end;

-- One plane of 1 to 3 loses its alignment in frame 0 and every cell on it
-- until it is aligned again, at the earliest after three of them, or never.
-- Plane 0 stays up so that the configuration cells arrive. The plane goes
-- down and comes up just before the source sends its next cell there, which
-- loses the same cells as any other moment. A cell on its way over the
-- plane at the loss is lost, or reaches its queue if its rows had left the
-- plane.
ruleset p: 1..PLANES-1; left: boolean do
  rule "plane loses its alignment"
    Idle() & loss = NoLoss & receiver.enabled
    & sender.active & FrameOf(sender.next) = 0
    & !isundefined(start[0]) & PlaneOf(sender.next) = p
    & (left -> InFlight(p))
  ==>
  begin
    loss := Outage;
    lossPlane := p;
    down := true;
    queue[p].stale := true;
    if left then
      passed := true;
    end;
  end;
end;

-- Just before the plane is aligned again, the other planes may fall behind
-- it by three cells, so that its first cell arrives ahead of them across a
-- frame end. They fall behind once the source has sent a frame's cell 0 on
-- the plane, and the plane is then aligned again before the source's next
-- cell on it, cell 4 of that frame.
rule "other planes fall behind the plane that is down"
  Idle() & down & !behind
  & sender.active & PositionOf(sender.next) = 1 & PlaneOf(sender.next - 1) = lossPlane
  & (outageLosses = 3 | (outageLosses = 2 & InFlight(lossPlane) & isundefined(passed)))
==>
begin
  behind := true;
end;

rule "plane is aligned again"
  Idle() & down & outageLosses = 3
  & sender.active & !isundefined(start[FrameOf(sender.next)])
  & PlaneOf(sender.next) = lossPlane
==>
begin
  down := false;
  undefine passed;
end;

-- Plane arrivals

-- The realigned plane's first cell overtakes the other planes' cells only
-- while the arbiter is in the back half of the source's arrival frame or
-- later.
ruleset p: Plane do
  rule "cell arrives"
    Idle() & Busy(p)
    & !(behind & !down & p = lossPlane & !CaughtUp() & Overtakes(p))
  ==>
  begin
    alias m: channel[p]; r: receiver do
      if down & lossPlane = p & !isundefined(passed) then
        cover "a cell that left the plane before the loss reaches its queue" true;
        -- The queue stays stale while its plane is down
        if r.enabled then
          Arrive(p, m, false);
          queue[p].stale := true;
        end;
        undefine passed;
      elsif down & lossPlane = p then
        if m.kind = Traffic then
          if outageLosses < 3 then
            outageLosses := outageLosses + 1;
          end;
          if outageLosses = 3 then
            cover "an outage loses cells of more than one frame" true;
            spans := true;
          end;
          if r.enabled then
            Lose(m.sequence);
          end;
        end;
      else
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
            Arrive(p, m, false);
          end;
          if behind & !down & p = lossPlane then
            behind := false;
          end;
        end;
      end;
    end;
    undefine channel[p];
  end;

  rule "cell arrives with a CRC-32 error"
    Idle() & InFlight(p) & FrameOf(channel[p].sequence) <= 1 & loss = NoLoss
  ==>
  begin
    if receiver.enabled then
      Arrive(p, channel[p], true);
    end;
    loss := CrcLoss;
    undefine channel[p];
  end;

  -- Two header losses on one plane can span a frame end
  rule "cell arrives with a header error"
    Idle() & InFlight(p) & FrameOf(channel[p].sequence) <= 1
    & (loss = NoLoss | (loss = HeaderLoss & lossPlane = p & headerLosses < HEADER_LOSSES))
  ==>
  begin
    if headerLosses = 1 & receiver.enabled
       & FrameOf(channel[p].sequence) + 2 != receiver.exactFrom then
      cover "two header losses span a frame end" true;
      spans := true;
    end;
    loss := HeaderLoss;
    lossPlane := p;
    headerLosses := headerLosses + 1;
    Lose(channel[p].sequence);
    undefine channel[p];
  end;
end;

-- Arbiter

-- A head of the expected frame follows the F rules, and one of a later frame
-- skips the position. A head one or two frames before it belongs to a queue
-- that lost its plane's share of a whole frame and the next first cell
-- without trace: every number of the queue moves two frames on, as the queue
-- engine's shift does. After an empty position was skipped the source's next
-- such head may be the late cell of that position instead, and it is
-- discarded, unless it is numbered two frames before or one frame before from
-- the back half of the frame on, where it is the cell of a plane that leads.
-- No disturbance of this model loses three cells of one plane in a row, so it
-- never numbers a queue behind.
rule "arbiter serves the expected plane"
  Serving()
==>
var p: Plane;
    e: Entry;
    expectFirst: boolean;
begin
  p := ExpectedPlane();
  alias q: queue[p]; r: receiver do
    if q.headHoles > 0 then
      cover "hole skipped" true;
      q.headHoles := q.headHoles - 1;
      Skip();
    else
      e := q.entries[0];
      expectFirst := r.position < PLANES;

      if Offset(e) = 0 then
        if FirstFlag(e.sequence) = expectFirst then
          cover "cell emitted" true;
          Emit(e);
          PopHead(p);
          Advance();
        elsif FirstFlag(e.sequence) then
          r.lateHead := false;
          Discard(p);
        else
          cover "position of a lost first cell skipped" true;
          Skip();
        end;
      elsif Offset(e) >= MODULUS - 2 & r.lateHead & !LeadingHead(e) then
        r.lateHead := false;
        Discard(p);
      elsif Offset(e) >= MODULUS - 2 then
        assert q.early "a queue numbered with its own frames was taken two frames on";
        cover "a leading head taken two frames on after an empty skip" r.lateHead;
        q.early := false;
        for i: 0..SLOTS-1 do
          if i < q.count then
            q.entries[i].number := (q.entries[i].number + 2) % MODULUS;
          end;
        end;
        q.tailFrame := (q.tailFrame + 2) % MODULUS;
      else
        cover "position skipped for a later frame" true;
        Skip();
      end;
    end;
  end;
end;

-- The time-out is longer than the skew between planes, so it never fires
-- while a cell of the source is still on its way over the expected plane.
rule "skip time-out"
  Idle() & Running()
  & QueueEmpty(ExpectedPlane())
  & !InFlight(ExpectedPlane())
  & exists o: Plane do !QueueEmpty(o) endexists
==>
begin
  cover "position skipped by time-out" true;
  cover "position of a realigned plane skipped by time-out"
    loss = Outage & !down & ExpectedPlane() = lossPlane;
  receiver.lateHead := true;
  Skip();
end;

-- The expected position's cell has left the source, and it is not on its way
-- over the expected plane as a cell sent after the loss
function Crossed(): boolean;
var x: Sequence;
begin
  x := receiver.frame * FRAME_CELLS + receiver.position;
  return (sender.active & sender.epoch = receiver.epoch -> sender.next > x)
       & !(InFlight(ExpectedPlane()) & isundefined(passed)
           & channel[ExpectedPlane()].epoch = receiver.epoch
           & channel[ExpectedPlane()].sequence = x);
end;

-- While the expected plane is down, its empty queue is skipped once no cell
-- that left the plane before the loss is still on its way to it, which the
-- design's settling time ensures, and another plane's queue holds a cell or a
-- hole. The design cannot tell whether the position's cell crosses the plane
-- before or after the realignment. We take as given that the plane lags the
-- source's next item on another plane by less than the rows' time to the
-- queue, so the skip takes only a position whose cell has crossed the plane
-- while it was down and was lost there.
rule "skip while the plane is down"
  Idle() & Running() & down & ExpectedPlane() = lossPlane
  & QueueEmpty(ExpectedPlane())
  & isundefined(passed)
  & Crossed()
  & exists o: Plane do o != ExpectedPlane() & !QueueEmpty(o) endexists
==>
begin
  cover "position skipped while its plane is down" true;
  receiver.lateHead := true;
  Skip();
end;

-- Drain

ruleset p: Plane do
  rule "drain empties a queue"
    Idle() & receiver.draining & !QueueEmpty(p)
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
  Idle() & receiver.draining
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
  Idle() & Quiescent()
==>
begin
end;

-- Properties

invariant "slot ownership"
  forall p: Plane do
    freeSlots[p] + queue[p].count = SLOTS
  endforall;

-- Waitara-SPS merge pipeline, cycle by cycle: two flows, two paths

const
  FLOWS:    2;
  NUM:      16;             -- sequence space
  HALF:     8;
  WINDOW:   4;              -- late-twin window
  STORE:    2;              -- stored packets per flow and path
  RING:     4;              -- ring words of path A, one packet a word
  LAT:      1;              -- descriptor fetch latency, less one cycle
  PACKETS:  2;              -- packets each flow sends
  PATIENCE: 8;              -- ready cycles the block may go without progress

  BAD:      1;
  REPLY:    0;
  STALL:    0;
  RECLAIM:  0;              -- ring words and the reclaim scan of path A

type
  Flow: 0..FLOWS-1;
  Path: enum { A, B };
  Seq:  0..NUM-1;
  Slot: 0..RING-1;
  Step: 0..FLOWS+1;

  Packet: record
    seq:  Seq;
    good: boolean;
    due:  boolean;
    slot: Slot;
  end;

  Copy: record
    seq:  Seq;
    good: boolean;
  end;

  -- the stored packets of a flow on a path, oldest first: the first held
  -- ones sit in the head queue, the next flying ones are being fetched
  Queue: record
    packet: array [0..STORE-1] of Packet;
    count:  0..STORE;
    held:   0..2;
    flying: 0..2;
  end;

  Flags: record
    eligible: boolean;
    may_play: boolean;
    due:      array [Path] of boolean;
    equal:    array [Path] of boolean;
    behind:   array [Path] of boolean;
    near:     array [Path] of boolean;
    same:     boolean;
    a_first:  boolean;
  end;

  Decision: record
    take:      array [Path] of boolean;
    drop:      array [Path] of boolean;
    play:      boolean;
    play_b:    boolean;
    lose_sync: boolean;
    advance:   boolean;
    taken:     Seq;
  end;

  -- a decided packet or reply in the read sequencer
  Read: record
    reply: boolean;
    path:  Path;
    slot:  Slot;
  end;

var
  -- environment
  wire:    array [Path] of array [Flow] of Copy;
  sent:    boolean;          -- a packet was sent this cycle or the last
  arrived: array [Path] of boolean;
  reply:   boolean;
  space:   boolean;          -- the egress has room for a word

  -- delay lines
  queue:  array [Path] of array [Flow] of Queue;
  fetch:  array [Path] of array [0..LAT-1] of Flow;
  commit: array [Path] of Slot;     -- ring words are numbered from the limit
  step:   array [Path] of Step;
  oldest: array [Path] of Slot;

  -- merge selector
  odd:         boolean;
  flags:       array [Flow] of Flags;
  synced:      array [Flow] of boolean;
  expected:    array [Flow] of Seq;
  grant_valid: boolean;
  grant_reply: boolean;
  grant_play:  boolean;
  grant_flow:  Flow;
  grant_last:  0..FLOWS;
  next_valid:  boolean;
  next:        Read;
  read_active: boolean;
  read:        Read;

  -- sender and checker: packets sent and the last played, for each flow,
  -- and ready cycles without progress while work is left
  count: array [Flow] of 0..PACKETS;
  last:  array [Flow] of Seq;
  idle:  0..PATIENCE;

function Ahead(s: Seq; e: Seq): Seq;
begin
  return (s + NUM - e) % NUM;
end;

-- The scan is the same on both paths, so only path A's ring is kept.
function Ringed(p: Path): boolean;
begin
  return RECLAIM = 1 & p = A;
end;

function HeadValid(p: Path; f: Flow): boolean;
begin
  return queue[p][f].held > 0;
end;

function Available(p: Path; f: Flow): boolean;
begin
  return queue[p][f].count > queue[p][f].held + queue[p][f].flying;
end;

function Empty(p: Path; f: Flow): boolean;
begin
  return queue[p][f].held + queue[p][f].flying = 0 & !Available(p, f);
end;

function Pending(p: Path; f: Flow): boolean;
begin
  return !HeadValid(p, f) & queue[p][f].held + queue[p][f].flying > 0;
end;

-- eligibility and decision flags, registered from this cycle's heads
function NewFlags(f: Flow): Flags;
var
  g:     Flags;
  valid: array [Path] of boolean;
  work:  array [Path] of boolean;
  diff:  Seq;
begin
  for p: Path do
    valid[p] := HeadValid(p, f);
    if valid[p] then
      g.due[p] := queue[p][f].packet[0].due;
      if synced[f] then
        diff := Ahead(queue[p][f].packet[0].seq, expected[f]);
        g.equal[p] := diff = 0;
        g.behind[p] := diff >= HALF;
        g.near[p] := diff >= NUM - WINDOW;
      else
        g.equal[p] := false;
        g.behind[p] := false;
        g.near[p] := false;
      end;
      work[p] := g.due[p] | (g.behind[p] & (g.near[p] | queue[p][f].packet[0].good));
    else
      g.due[p] := false;
      g.equal[p] := false;
      g.behind[p] := false;
      g.near[p] := false;
      work[p] := false;
    end;
  end;
  g.eligible := (valid[A] | Empty(A, f)) & (valid[B] | Empty(B, f)) & (work[A] | work[B]);
  g.may_play := ((valid[A] & queue[A][f].packet[0].good) | (valid[B] & queue[B][f].packet[0].good))
              & ((valid[A] & g.due[A]) | (valid[B] & g.due[B]));
  if valid[A] & valid[B] then
    g.same := queue[A][f].packet[0].seq = queue[B][f].packet[0].seq;
    g.a_first := Ahead(queue[B][f].packet[0].seq, queue[A][f].packet[0].seq) < HALF;
  else
    g.same := false;
    g.a_first := false;
  end;
  return g;
end;

-- merge rules on the granted flow: registered flags, live heads
function Decide(f: Flow): Decision;
var
  d:         Decision;
  s:         Flags;
  valid:     array [Path] of boolean;
  good:      array [Path] of boolean;
  hold:      array [Path] of boolean;
  late:      array [Path] of boolean;
  candidate: array [Path] of boolean;
  choose_b:  boolean;
begin
  s := flags[f];
  for p: Path do
    valid[p] := HeadValid(p, f);
    good[p] := valid[p] & queue[p][f].packet[0].good;
    d.take[p] := false;
    d.drop[p] := false;
    late[p] := false;
  end;
  d.play := false;
  d.play_b := false;
  d.lose_sync := false;
  d.advance := false;
  undefine d.taken;

  if !synced[f] then
    -- rule 1
    for p: Path do
      candidate[p] := good[p] & s.due[p];
    end;
    d.play_b := candidate[B] & !(candidate[A] & s.a_first);
    d.play := candidate[A] | candidate[B];
    d.advance := d.play;
    d.take[A] := d.play & (!d.play_b | (valid[A] & s.same));
    d.take[B] := d.play & (d.play_b | (valid[B] & s.same));
    if d.play then
      d.taken := queue[d.play_b ? B : A][f].packet[0].seq;
    end;
    -- rule 4
    for p: Path do
      d.drop[p] := valid[p] & s.due[p] & !good[p] & !d.take[p];
    end;
    return d;
  end;

  for p: Path do
    hold[p] := valid[p] & s.equal[p];
    late[p] := valid[p] & s.near[p];
  end;
  d.lose_sync := (good[A] & s.behind[A] & !s.near[A]) | (good[B] & s.behind[B] & !s.near[B]);

  if d.lose_sync then
    late[A] := false;
    late[B] := false;
  elsif (hold[A] & s.due[A]) | (hold[B] & s.due[B]) then
    -- rule 3
    d.take[A] := hold[A];
    d.take[B] := hold[B];
    d.play := (hold[A] & good[A]) | (hold[B] & good[B]);
    d.play_b := !(hold[A] & good[A]);
    d.advance := d.play | (hold[A] & hold[B]);
    d.taken := expected[f];
  end;

  -- rule 4, and rule 2's late twins
  for p: Path do
    if !d.lose_sync then
      d.drop[p] := valid[p] & s.due[p] & !good[p] & !s.equal[p] & !s.near[p];
    end;
  end;

  -- rule 5, only once every other head of the flow is settled
  for p: Path do
    candidate[p] := good[p] & !s.behind[p] & !s.equal[p];
  end;
  if !d.lose_sync & !hold[A] & !hold[B] & !late[A] & !late[B] & !d.drop[A] & !d.drop[B] then
    choose_b := candidate[B] & !(candidate[A] & s.a_first);
    if (choose_b & s.due[B]) | (!choose_b & candidate[A] & s.due[A]) then
      d.play_b := choose_b;
      d.play := true;
      d.advance := true;
      d.take[A] := !choose_b | (valid[A] & s.same);
      d.take[B] := choose_b | (valid[B] & s.same);
      d.taken := queue[choose_b ? B : A][f].packet[0].seq;
    end;
  end;

  for p: Path do
    d.drop[p] := d.drop[p] | late[p];
  end;
  return d;
end;

-- checks on a played packet
procedure Play(f: Flow; c: Packet);
begin
  assert c.good "data: played copy is bad";
  if !isundefined(last[f]) then
    assert c.seq != last[f] "ownership: packet played twice";
    assert c.seq > last[f] "order: packet played after a later one";
  end;
  last[f] := c.seq;
end;

procedure PopHead(p: Path; f: Flow);
begin
  alias q: queue[p][f] do
    for i: 0..STORE-2 do
      q.packet[i] := q.packet[i+1];
    end;
    undefine q.packet[STORE-1];
    q.count := q.count - 1;
    q.held := q.held - 1;
  end;
end;

-- the ring words of every stored packet and of the packet being read lie
-- between the reclaim limit and the commit point
function Kept(p: Path; s: Slot): boolean;
begin
  return s < commit[p];
end;

-- the limit moves up by k words
procedure Reclaim(p: Path; k: Slot);
begin
  for f: Flow do
    for i: 0..STORE-1 do
      if i < queue[p][f].count then
        assert queue[p][f].packet[i].slot >= k "reclaim limit passes a stored packet";
        queue[p][f].packet[i].slot := queue[p][f].packet[i].slot - k;
      end;
    end;
  end;
  if next_valid & !next.reply & next.path = p then
    assert next.slot >= k "reclaim limit passes the packet decided";
    next.slot := next.slot - k;
  end;
  if read_active & !read.reply & read.path = p then
    assert read.slot >= k "reclaim limit passes the packet being read";
    read.slot := read.slot - k;
  end;
  commit[p] := commit[p] - k;
end;

invariant "reclaim limit never passes a stored packet"
  forall p: Path do
    forall f: Flow do
      forall i: 0..STORE-1 do
        Ringed(p) & i < queue[p][f].count -> Kept(p, queue[p][f].packet[i].slot)
      end
    end
  end;

invariant "reclaim limit never passes the packet decided or read"
  (next_valid & !next.reply & Ringed(next.path) -> Kept(next.path, next.slot))
  & (read_active & !read.reply & Ringed(read.path) -> Kept(read.path, read.slot));

-- start

startstate "reset"
begin
  for p: Path do
    for f: Flow do
      undefine wire[p][f];
      undefine queue[p][f].packet;
      queue[p][f].count := 0;
      queue[p][f].held := 0;
      queue[p][f].flying := 0;
    end;
    undefine fetch[p];
    commit[p] := 0;
    step[p] := 0;
    oldest[p] := 0;
    arrived[p] := false;
  end;
  sent := false;
  reply := false;
  space := true;
  odd := false;
  for f: Flow do
    clear flags[f];
    synced[f] := false;
    undefine expected[f];
    undefine last[f];
    count[f] := 0;
  end;
  grant_valid := false;
  grant_reply := false;
  grant_play := false;
  grant_flow := 0;
  grant_last := 0;
  idle := 0;
  next_valid := false;
  undefine next;
  read_active := false;
  undefine read;
end;

-- Environment, between clock edges. Each flow sends PACKETS packets, numbered
-- from 0, at most one packet every two cycles over both flows. Outcome 0 is
-- lost, 1 good, 2 bad (flow 0 only).

ruleset f: Flow; oa: 0..2; ob: 0..2 do
  rule "send"
    !sent & count[f] < PACKETS
    & isundefined(wire[A][f].seq) & isundefined(wire[B][f].seq)
    & ((BAD = 1 & f = 0) | (oa != 2 & ob != 2))
  ==>
  begin
    if oa != 0 then
      wire[A][f].seq := count[f];
      wire[A][f].good := oa = 1;
    end;
    if ob != 0 then
      wire[B][f].seq := count[f];
      wire[B][f].good := ob = 1;
    end;
    count[f] := count[f] + 1;
    sent := true;
  end;
end;

-- A copy's last beat is stored: its descriptor goes into the flow's region
-- if both the ring and the region have room. Timing is the rules model's
-- business, so every packet is stored due.
ruleset p: Path; f: Flow do
  rule "arrive"
    !arrived[p] & !isundefined(wire[p][f].seq)
  ==>
  begin
    alias q: queue[p][f] do
      if q.count < STORE & (!Ringed(p) | commit[p] < RING - 1) then
        q.packet[q.count].seq := wire[p][f].seq;
        q.packet[q.count].good := wire[p][f].good;
        q.packet[q.count].due := true;
        q.packet[q.count].slot := commit[p];
        q.count := q.count + 1;
        if Ringed(p) then
          commit[p] := commit[p] + 1;
        end;
      end;
    end;
    undefine wire[p][f];
    arrived[p] := true;
  end;
end;

rule "reply requested"
  REPLY = 1 & !reply
==>
begin
  reply := true;
end;

rule "egress drains"
  STALL = 1 & !space
==>
begin
  space := true;
end;

-- One core cycle; a word issued may fill the egress.
ruleset full: boolean do
rule "clock"
  STALL = 1 | !full
==>
var
  d:             Decision;
  s_eligible:    boolean;
  decide:        boolean;
  load_play:     boolean;
  load_reply:    boolean;
  load_new:      boolean;
  pop:           array [Path] of boolean;
  issue:         boolean;
  read_free:     boolean;
  reply_busy:    boolean;
  window_open:   boolean;
  request:       array [0..FLOWS] of boolean;
  upper:         boolean;
  pick:          0..FLOWS;
  pick_valid:    boolean;
  pick_may_play: boolean;
  new_flags:     array [Flow] of Flags;
  returned:      array [Path] of boolean;
  returned_flow: array [Path] of Flow;
  need:          array [Flow] of boolean;
  need_head:     boolean;
  fetch_take:    array [Path] of boolean;
  fetch_flow:    array [Path] of Flow;
  candidate:     boolean;
  unseen:        boolean;
  address:       Slot;
  base:          Slot;
  nearest:       Slot;
  move:          array [Path] of Slot;
  new_read:      Read;
  played:        Packet;
  busy:          boolean;
begin

  busy := next_valid | read_active | reply;
  for p: Path do
    for f: Flow do
      busy := busy | queue[p][f].count > 0;
    end;
  end;

  -- sequencer state seen this cycle, one word per packet
  issue := read_active & space & odd;
  read_free := !read_active | issue;
  reply_busy := (read_active & read.reply) | (next_valid & next.reply);
  window_open := !next_valid & !(grant_valid & grant_play);

  -- grant requests
  for f: Flow do
    request[f] := flags[f].eligible & (window_open | !flags[f].may_play)
                & !(grant_valid & !grant_reply & grant_flow = f);
  end;
  request[FLOWS] := reply & !reply_busy & window_open & !(grant_valid & grant_reply);
  upper := false;
  for i: 0..FLOWS do
    if request[i] & i > grant_last then upper := true; end;
  end;
  pick := 0;
  pick_valid := false;
  for i: 0..FLOWS do
    if !pick_valid & request[i] & (!upper | i > grant_last) then
      pick := i;
      pick_valid := true;
    end;
  end;
  pick_may_play := true;
  if pick < FLOWS then
    pick_may_play := flags[pick].may_play;
  end;

  -- decision on the granted flow
  d := Decide(grant_flow);
  s_eligible := flags[grant_flow].eligible;
  decide := grant_valid & !grant_reply & s_eligible & !(d.play & !grant_play);
  load_play := decide & d.play;
  load_reply := grant_valid & grant_reply & reply;
  load_new := load_play | load_reply;
  for p: Path do
    pop[p] := decide & (d.take[p] | d.drop[p]);
  end;

  -- A good copy is only dropped as the twin of the packet played with it,
  -- or when it is behind the expected number.
  for p: Path do
    if pop[p] & !(d.play & d.play_b = (p = B)) & queue[p][grant_flow].packet[0].good then
      assert (d.play & queue[p][grant_flow].packet[0].seq = d.taken)
           | (synced[grant_flow]
              & Ahead(queue[p][grant_flow].packet[0].seq, expected[grant_flow]) >= HALF)
        "loss: good copy dropped that is neither a twin nor behind";
    end;
  end;
  if load_play then
    played := queue[d.play_b ? B : A][grant_flow].packet[0];
    Play(grant_flow, played);
    new_read.reply := false;
    new_read.path := d.play_b ? B : A;
    new_read.slot := played.slot;
    if !Ringed(new_read.path) then
      new_read.slot := 0;
    end;
  elsif load_reply then
    new_read.reply := true;
    undefine new_read.path;
    undefine new_read.slot;
  end;

  -- flags from this cycle's heads and state
  for f: Flow do
    new_flags[f] := NewFlags(f);
  end;

  -- reclaim scan on this cycle's heads and sequencer
  for p: Path do
    move[p] := 0;
    if Ringed(p) then
    candidate := false;
    unseen := false;
    undefine address;
    if step[p] < FLOWS then
      candidate := HeadValid(p, step[p]);
      if candidate then
        address := queue[p][step[p]].packet[0].slot;
      end;
      unseen := !HeadValid(p, step[p]) & (Available(p, step[p]) | Pending(p, step[p]));
    elsif step[p] = FLOWS then
      candidate := next_valid & !next.reply & next.path = p;
      if candidate then address := next.slot; end;
    else
      candidate := read_active & !read.reply & read.path = p;
      if candidate then address := read.slot; end;
    end;
    base := (step[p] = 0) ? commit[p] : oldest[p];
    nearest := base;
    if candidate & address < base then
      nearest := address;
    end;
    if !unseen then
      if step[p] = FLOWS + 1 then
        step[p] := 0;
        move[p] := nearest;
      else
        step[p] := step[p] + 1;
        oldest[p] := nearest;
      end;
    end;
    end;
  end;

  -- head queues: fetch return, pop, fetch issue in even cycles
  for p: Path do
    returned[p] := !isundefined(fetch[p][0]);
    if returned[p] then
      returned_flow[p] := fetch[p][0];
    else
      undefine returned_flow[p];
    end;
    for i: 0..LAT-1 do
      if i = LAT - 1 | isundefined(fetch[p][i+1]) then
        undefine fetch[p][i];
      else
        fetch[p][i] := fetch[p][i+1];
      end;
    end;

    need_head := false;
    for f: Flow do
      if Available(p, f) & queue[p][f].held + queue[p][f].flying = 0 then
        need_head := true;
      end;
    end;
    for f: Flow do
      need[f] := Available(p, f)
               & queue[p][f].held + queue[p][f].flying = (need_head ? 0 : 1);
    end;
    fetch_take[p] := false;
    undefine fetch_flow[p];
    if !odd then
      for f: Flow do
        if !fetch_take[p] & need[f] then
          fetch_take[p] := true;
          fetch_flow[p] := f;
        end;
      end;
    end;

    if pop[p] then
      PopHead(p, grant_flow);
    end;
    if returned[p] then
      alias q: queue[p][returned_flow[p]] do
        q.flying := q.flying - 1;
        q.held := q.held + 1;
      end;
    end;
    if fetch_take[p] then
      alias q: queue[p][fetch_flow[p]] do
        q.flying := q.flying + 1;
      end;
      fetch[p][LAT-1] := fetch_flow[p];
    end;
  end;

  -- merge state
  if decide then
    if synced[grant_flow] then
      synced[grant_flow] := !d.lose_sync;
    else
      synced[grant_flow] := d.play;
    end;
    if d.advance then
      expected[grant_flow] := (d.taken + 1) % NUM;
    elsif !synced[grant_flow] then
      undefine expected[grant_flow];
    end;
  end;

  -- sequencer
  if read_free & (next_valid | load_new) then
    if next_valid then
      read := next;
    else
      read := new_read;
    end;
    read_active := true;
  elsif read_free then
    read_active := false;
    undefine read;
  end;
  if load_new & (next_valid | !read_free) then
    assert !next_valid | read_free "decided packet overwritten in the sequencer";
    next := new_read;
    next_valid := true;
  elsif next_valid & read_free then
    next_valid := false;
    undefine next;
  end;
  if load_reply then
    reply := false;
  end;

  -- grant
  grant_valid := pick_valid;
  grant_reply := pick = FLOWS;
  grant_play := window_open & pick_may_play;
  grant_flow := (pick < FLOWS) ? pick : 0;
  if pick_valid then
    grant_last := pick;
  end;

  for f: Flow do
    flags[f] := new_flags[f];
  end;
  for p: Path do
    if move[p] > 0 then
      Reclaim(p, move[p]);
    end;
  end;
  -- A block with work left must make progress within PATIENCE ready cycles.
  if !busy | decide | load_new | issue | pop[A] | pop[B] | returned[A] | returned[B]
     | fetch_take[A] | fetch_take[B] | move[A] > 0 | move[B] > 0 then
    idle := 0;
  elsif space then
    assert idle < PATIENCE - 1 "stuck: no progress with work left";
    idle := idle + 1;
  end;

  if issue & full then
    space := false;
  end;
  if odd then
    sent := false;
  end;
  odd := !odd;
  for p: Path do
    arrived[p] := false;
  end;
end;
end;


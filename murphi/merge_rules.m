-- Waitara-SPS merge rules at message level: one flow, two paths, time in ticks

const
  NUM:     32;              -- sequence space
  HALF:    16;              -- behind when (s - exp) mod NUM >= HALF
  WINDOW:  4;               -- late-twin window
  DEPTH:   2;               -- descriptor FIFO per path
  FLIGHT:  2;               -- copies on the wire per path
  LATMAX:  0;               -- path latency 0..LATMAX ticks
  JITTER:  1;               -- extra latency 0..JITTER per copy
  OFFMAX:  LATMAX + JITTER;
  DELAY:   1;
  AGEMAX:  DELAY + OFFMAX;
  ORDMAX:  12;              -- sends a copy may stay in the system

  GARBLES: 3;               -- headers a bad copy may carry
  RESTART: 0;
  WRITE:   1;
  REROUTE: 1;

type
  Seq:    0..NUM-1;
  Path:   enum { A, B };
  Offset: -DELAY..DELAY;
  Age:    0..AGEMAX;
  Ord:    0..ORDMAX;

  -- seq is the header's number, ord the sends since the packet was sent;
  -- a watched copy must not be lost
  Copy: record
    seq:     Seq;
    good:    boolean;
    watched: boolean;
    ord:     Ord;
  end;

  Flight: record
    copy: Copy;
    left: 0..LATMAX+JITTER;
  end;

  Desc: record
    copy: Copy;
    age:  Age;
  end;

  Decision: record
    pop:      array [Path] of boolean;
    play:     array [Path] of boolean;
    sync:     boolean;
    exp:      Seq;
    off:      Offset;
    measured: boolean;
  end;

var
  -- network
  lat:   array [Path] of 0..LATMAX;
  wire:  array [Path] of array [0..FLIGHT-1] of Flight;
  wires: array [Path] of 0..FLIGHT;
  since: Ord;               -- sends since the sender restarted

  -- step: false before the tick, true while the sender may send
  sending: boolean;

  -- merger
  fifo:     array [Path] of array [0..DEPTH-1] of Desc;
  fill:     array [Path] of 0..DEPTH;
  sync:     boolean;
  exp:      Seq;
  off:      Offset;
  measured: boolean;

  -- checker: last checked packet played, and sends since the system last
  -- held a copy from before a restart
  last:  Ord;
  fresh: Ord;

function Other(p: Path): Path;
begin
  return (p = A) ? B : A;
end;

-- sequence arithmetic

function Ahead(s: Seq; e: Seq): Seq;
begin
  return (s + NUM - e) % NUM;
end;

function Far(s: Seq; e: Seq): boolean;
begin
  return Ahead(s, e) > WINDOW & Ahead(s, e) < NUM - WINDOW;
end;

function BehindBy(s: Seq; e: Seq): 0..HALF;
begin
  if Ahead(s, e) >= HALF then
    return NUM - Ahead(s, e);
  end;
  return 0;
end;

-- header of a bad copy, relative to the number it was sent with
function Garble(v: 0..GARBLES): Seq;
begin
  switch v
    case 0: return 0;
    case 1: return 1;
    case 2: return NUM - WINDOW - 2;
    case 3: return WINDOW + 3;
  end;
  error "no such header";
end;

-- time base

function Threshold(p: Path): 0..DELAY;
begin
  if p = A then
    return (off < 0) ? DELAY + off : DELAY;
  end;
  return (off > 0) ? DELAY - off : DELAY;
end;

function Due(p: Path): boolean;
begin
  return fill[p] > 0 & fifo[p][0].age >= Threshold(p);
end;

-- the offset in use is the paths' own, give or take the jitter
function OffsetTrue(): boolean;
var miss: -DELAY-OFFMAX..DELAY+OFFMAX;
begin
  miss := off - (lat[B] - lat[A]);
  return miss >= -JITTER & miss <= JITTER;
end;

-- copies in the system

function StaleLeft(): boolean;
begin
  for p: Path do
    for i: 0..FLIGHT-1 do
      if i < wires[p] & wire[p][i].copy.ord >= since then return true; end;
    end;
    for i: 0..DEPTH-1 do
      if i < fill[p] & fifo[p][i].copy.ord >= since then return true; end;
    end;
  end;
  return false;
end;

procedure Unwatch();
begin
  for p: Path do
    for i: 0..FLIGHT-1 do
      if i < wires[p] then wire[p][i].copy.watched := false; end;
    end;
    for i: 0..DEPTH-1 do
      if i < fill[p] then fifo[p][i].copy.watched := false; end;
    end;
  end;
end;

-- Numbers are kept relative to the sender's next number, which takes the
-- rotation symmetry out of the state space.
procedure Shift(k: Seq);
begin
  for p: Path do
    for i: 0..FLIGHT-1 do
      if i < wires[p] then
        wire[p][i].copy.seq := (wire[p][i].copy.seq - k + NUM) % NUM;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < fill[p] then
        fifo[p][i].copy.seq := (fifo[p][i].copy.seq - k + NUM) % NUM;
      end;
    end;
  end;
  if sync then
    exp := (exp - k + NUM) % NUM;
  end;
end;

-- a send: every copy in the system is one send older
procedure Older();
begin
  for p: Path do
    for i: 0..FLIGHT-1 do
      if i < wires[p] then
        assert wire[p][i].copy.ord < ORDMAX - 1 "copy outlives the order window";
        wire[p][i].copy.ord := wire[p][i].copy.ord + 1;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < fill[p] then
        assert fifo[p][i].copy.ord < ORDMAX - 1 "copy outlives the order window";
        fifo[p][i].copy.ord := fifo[p][i].copy.ord + 1;
      end;
    end;
  end;
  if !isundefined(last) & last < ORDMAX then
    last := last + 1;
  end;
  if !isundefined(since) & since < ORDMAX then
    since := since + 1;
  end;
  if !isundefined(fresh) then
    if StaleLeft() then
      fresh := 0;
    elsif fresh < ORDMAX then
      fresh := fresh + 1;
    end;
  end;

  -- saturated counters mean the same as undefined ones
  if !isundefined(fresh) & fresh = ORDMAX & since = ORDMAX then
    undefine fresh;
    undefine since;
  end;
  if isundefined(fresh) & !isundefined(last) & last = ORDMAX then
    undefine last;
  end;
end;

-- merge decision

function Decide(): Decision;
var
  d:       Decision;
  present: array [Path] of boolean;
  due:     array [Path] of boolean;
  hold:    array [Path] of boolean;
  near:    array [Path] of boolean;
  s:       array [Path] of Seq;
  good:    array [Path] of boolean;
  first:   Path;
  nearest: 0..NUM;
  target:  boolean;
  measure: -AGEMAX..AGEMAX;
begin
  for p: Path do
    d.pop[p] := false;
    d.play[p] := false;
    present[p] := fill[p] > 0;
    due[p] := Due(p);
    if present[p] then
      s[p] := fifo[p][0].copy.seq;
      good[p] := fifo[p][0].copy.good;
    else
      undefine s[p];
      good[p] := false;
    end;
  end;
  d.sync := sync;
  if sync then d.exp := exp; else undefine d.exp; end;
  d.off := off;
  d.measured := measured;

  -- A good head far from exp is stale while the other path holds a good
  -- head at or just after exp that is far from it as well.
  if sync then
    for p: Path do
      near[p] := present[p] & good[p] & Ahead(s[p], exp) <= WINDOW;
    end;
    for p: Path do
      if present[p] & good[p] & Far(s[p], exp)
         & near[Other(p)] & Far(s[p], s[Other(p)]) then
        d.pop[p] := true;
        present[p] := false;
      end;
    end;
  end;

  -- lost sync
  if d.sync then
    if (present[A] & good[A] & BehindBy(s[A], exp) > WINDOW)
     | (present[B] & good[B] & BehindBy(s[B], exp) > WINDOW) then
      d.sync := false;
      undefine d.exp;
    end;
  end;

  -- load exp from the first due good head, A on a tie
  if !d.sync then
    if present[A] & good[A] & due[A] & present[B] & good[B] & due[B] then
      first := (Ahead(s[B], s[A]) >= HALF) ? B : A;
      d.exp := s[first];
      d.sync := true;
    elsif present[A] & good[A] & due[A] then
      d.exp := s[A];
      d.sync := true;
    elsif present[B] & good[B] & due[B] then
      d.exp := s[B];
      d.sync := true;
    end;
    cover "synchronized on one path alone" d.sync & (!present[A] | !present[B]);
  end;

  if !d.sync then
    for p: Path do
      if present[p] & !good[p] & due[p] then
        d.pop[p] := true;
      end;
    end;
    return d;
  end;

  -- late twins, and due bad heads off exp
  for p: Path do
    if present[p] then
      if BehindBy(s[p], d.exp) >= 1 & BehindBy(s[p], d.exp) <= WINDOW then
        d.pop[p] := true;
      elsif s[p] != d.exp & !good[p] & due[p] then
        d.pop[p] := true;
      end;
    end;
  end;

  -- skip to the nearest good head when it is due
  for p: Path do
    hold[p] := present[p] & !d.pop[p] & s[p] = d.exp;
  end;
  if !hold[A] & !hold[B] then
    nearest := NUM;
    for p: Path do
      if present[p] & !d.pop[p] & good[p] & Ahead(s[p], d.exp) < nearest then
        nearest := Ahead(s[p], d.exp);
      end;
    end;
    target := false;
    for p: Path do
      if nearest < NUM & present[p] & !d.pop[p] & good[p]
         & Ahead(s[p], d.exp) = nearest & due[p] then
        target := true;
      end;
    end;
    if target then
      d.exp := (d.exp + nearest) % NUM;
    end;
    for p: Path do
      hold[p] := present[p] & !d.pop[p] & s[p] = d.exp;
    end;
  end;

  -- play exp
  cover "bad copy due while its good twin is not"
    hold[A] & hold[B] & ((due[A] & !good[A] & good[B] & !due[B])
                       | (due[B] & !good[B] & good[A] & !due[A]));
  if (hold[A] & due[A]) | (hold[B] & due[B]) then
    if hold[A] & hold[B] then
      d.pop[A] := true;
      d.pop[B] := true;
      if good[A] then
        d.play[A] := true;
      elsif good[B] then
        d.play[B] := true;
      end;
      -- An offset beyond the delay comes from a stale pair after a sender
      -- restart, so it is not loaded.
      if good[A] & good[B] then
        measure := fifo[A][0].age - fifo[B][0].age;
        if measure >= -DELAY & measure <= DELAY then
          d.off := measure;
          d.measured := true;
        end;
      end;
      -- Two bad heads leave exp where it is, as a bad header may carry
      -- any number.
      if good[A] | good[B] then
        d.exp := (d.exp + 1) % NUM;
      end;
    else
      for p: Path do
        if hold[p] then
          d.pop[p] := true;
          if good[p] then
            d.play[p] := true;
            d.exp := (d.exp + 1) % NUM;
          end;
        end;
      end;
    end;
  end;

  return d;
end;

function Changes(d: Decision): boolean;
begin
  return d.pop[A] | d.pop[B] | d.sync != sync
       | (d.sync & sync & d.exp != exp)
       | d.off != off | d.measured != measured;
end;

procedure Pop(p: Path);
begin
  for i: 0..DEPTH-2 do
    fifo[p][i] := fifo[p][i+1];
  end;
  undefine fifo[p][DEPTH-1];
  fill[p] := fill[p] - 1;
end;

-- A copy is checked unless it was sent while copies from before a sender
-- restart were still in the system.
function Checked(c: Copy): boolean;
begin
  return isundefined(fresh) | c.ord < fresh;
end;

-- Twins share ord, so a packet played twice fails the same test as one
-- played after a later packet.
procedure Play(c: Copy);
begin
  assert c.good "data: played copy is bad";
  if Checked(c) then
    if !isundefined(last) then
      assert c.ord != last "ownership: packet played twice";
      assert c.ord < last "order: packet played after a later one";
    end;
    last := c.ord;
  else
    assert isundefined(last) "order: packet from the restart played after a later one";
  end;
end;

procedure Drop(c: Copy);
begin
  if c.good & c.watched & (isundefined(last) | c.ord < last) then
    error "loss: good copy of an unplayed packet dropped";
  end;
end;

procedure Apply(d: Decision);
begin
  for p: Path do
    if d.play[p] then
      Play(fifo[p][0].copy);
    end;
  end;
  for p: Path do
    if d.pop[p] then
      if !d.play[p] then
        Drop(fifo[p][0].copy);
      end;
      Pop(p);
    end;
  end;
  sync := d.sync;
  if d.sync then exp := d.exp; else undefine exp; end;
  off := d.off;
  measured := d.measured;
end;

-- The merger takes many grants per packet time, so it settles between ticks.
procedure Settle();
var d: Decision; grants: 0..2*DEPTH+2;
begin
  grants := 0;
  d := Decide();
  while Changes(d) do
    if grants = 2*DEPTH+2 then
      error "merger does not settle";
    end;
    Apply(d);
    grants := grants + 1;
    d := Decide();
  end;
end;

-- start

ruleset la: 0..LATMAX; lb: 0..LATMAX; nominal: -OFFMAX..OFFMAX do
  startstate "start"
  begin
    for p: Path do
      undefine wire[p];
      wires[p] := 0;
      undefine fifo[p];
      fill[p] := 0;
    end;
    lat[A] := la;
    lat[B] := lb;
    undefine since;
    sending := true;
    sync := false;
    undefine exp;
    off := nominal;
    measured := false;
    undefine last;
    undefine fresh;
  end;
end;

-- Time step: copies due on the wire arrive, then the merger settles.
rule "tick"
  !sending
==>
var c: Copy;
begin
  for p: Path do
    for i: 0..DEPTH-1 do
      if i < fill[p] & fifo[p][i].age < AGEMAX then
        fifo[p][i].age := fifo[p][i].age + 1;
      end;
    end;
    while wires[p] > 0 & wire[p][0].left = 0 do
      c := wire[p][0].copy;
      for i: 0..FLIGHT-2 do
        wire[p][i] := wire[p][i+1];
      end;
      undefine wire[p][FLIGHT-1];
      wires[p] := wires[p] - 1;
      if fill[p] < DEPTH then
        fifo[p][fill[p]].copy := c;
        fifo[p][fill[p]].age := 0;
        fill[p] := fill[p] + 1;
      end;
    end;
    for i: 0..FLIGHT-1 do
      if i < wires[p] then
        wire[p][i].left := wire[p][i].left - 1;
      end;
    end;
  end;
  Settle();
  sending := true;
end;

-- The sender may send once a tick, in order on each path. Outcome 0 is
-- lost, 1 good, 2+v bad with header Garble(v). A run of packets without a
-- good copy stops short of WINDOW numbers; longer gaps are left to the
-- restart rule.
rule "idle"
  sending
==>
begin
  sending := false;
end;

ruleset oa: 0..GARBLES+2; ob: 0..GARBLES+2; ja: 0..JITTER; jb: 0..JITTER do
  rule "send"
    sending
    & (oa != 0 | ja = 0) & (ob != 0 | jb = 0)
    & (oa = 1 | ob = 1 | !sync | Ahead(0, exp) < WINDOW)
    & wires[A] < FLIGHT & wires[B] < FLIGHT
    & (oa = 0 | wires[A] = 0 | wire[A][wires[A]-1].left <= lat[A] + ja)
    & (ob = 0 | wires[B] = 0 | wire[B][wires[B]-1].left <= lat[B] + jb)
  ==>
  var c: Copy;
  begin
    Older();
    c.ord := 0;
    c.watched := sync & OffsetTrue() & Ahead(0, exp) < HALF & Checked(c);
    if oa != 0 then
      c.good := oa = 1;
      c.seq := (oa = 1) ? 0 : Garble(oa - 2);
      wire[A][wires[A]].copy := c;
      wire[A][wires[A]].left := lat[A] + ja;
      wires[A] := wires[A] + 1;
    end;
    if ob != 0 then
      c.good := ob = 1;
      c.seq := (ob = 1) ? 0 : Garble(ob - 2);
      wire[B][wires[B]].copy := c;
      wire[B][wires[B]].left := lat[B] + jb;
      wires[B] := wires[B] + 1;
    end;
    Shift(1);
    sending := false;
  end;
end;

-- A head that is due must not wait unless the other path holds a head that
-- is not due yet, because only time can change the decision then.
invariant "no stuck head"
  sending -> forall p: Path do
    Due(p) -> (fill[Other(p)] > 0 & !Due(Other(p)))
  end;

-- path failure and return on a new route

ruleset p: Path; l: 0..LATMAX do
  rule "reroute"
    REROUTE = 1 & sending & l != lat[p]
  ==>
  begin
    lat[p] := l;
    Unwatch();
  end;
end;

-- sender restart at a new number

-- jumps: near and far, ahead and back, either side of WINDOW
function Jump(j: 0..5): Seq;
begin
  switch j
    case 0: return 1;
    case 1: return WINDOW + 1;
    case 2: return HALF - 1;
    case 3: return NUM - HALF + 1;
    case 4: return NUM - WINDOW - 1;
    case 5: return NUM - 1;
  end;
  error "no such jump";
end;

ruleset j: 0..5 do
  rule "sender restart"
    RESTART = 1 & sending & isundefined(since)
  ==>
  begin
    since := 0;
    fresh := 0;
    undefine last;
    Unwatch();
    Shift(Jump(j));
  end;
end;

-- Write of the flow's table entry. It keeps the flow synchronized, because
-- clearing sync lets the late twin of the last played packet play again.

ruleset nominal: -OFFMAX..OFFMAX do
  rule "entry write"
    WRITE = 1 & sending
  ==>
  begin
    measured := false;
    off := nominal;
    Unwatch();
    Settle();
  end;
end;

-- SIZES
const
  MODULUS: 4;           -- HSEQ wraps at 16 in the block, at 4 here
  WINDOW: 2;            -- unacknowledged headers a transmitter may hold
  SLOTS: 4;             -- retry buffer entries
  CREDITS: 1;           -- header credits of each type after reset
  CHANNEL: 2;           -- packets and LRTY in flight from tx to rx
  ACK_CHANNEL: 2;       -- LCRD in flight from rx to tx
  ANSWERS: 4;           -- LGOOD and LBAD waiting or in flight, twice WINDOW
  TAGS: 8;              -- twice MODULUS, so an aliased HSEQ shows as a wrong tag
  CORE_RESETS: 1;

-- SWITCHES
-- Every switch at its default gives the design with the decided rules.
  DUPLICATE_GOOD: true; -- a duplicate header is answered with LGOOD and dropped
  WINDOW_LIMIT: true;   -- no new header while WINDOW are unacknowledged
  WAIT_FOR_LRTY: true;  -- headers are dropped while the receiver waits for LRTY
  VERDICT_WAITS: true;  -- the last TLP waits for the CRC-32 check
  NEIGHBOR_RESET: true; -- the hub link and the paths are reset with the core
  ENGINE_RECEIVES: true; -- the engine is rx (hub to engine), else tx
  LOSE_COMMANDS: true;  -- LGOOD, LBAD and LRTY can be lost to a bad CRC-5
  LOSE_LCRD: false;     -- LCRD can be lost to a bad CRC-5
  ACK_OVERSIZE: true;   -- an oversize DP header with good CRCs gets LGOOD
  DROP_OVERSIZE: true;  -- an accepted oversize header is dropped with its DPP
  OVERSIZE_LCRD: true;  -- its type-1 credit is returned at once
  COPY_KEEPS_CREDIT: true; -- a resent copy of it returns no credit
  FILTER_ANSWERS: true; -- no copy answer queued behind another, no LBAD behind an LBAD
  OLD_BEAT_TAKEN: true; -- the hub takes the old hub_out beat before its link restarts

type
  Seq: 0..MODULUS-1;
  Tag: 0..TAGS-1;
  Count: 0..SLOTS;
  CreditType: 1..2;
  Credits: 0..CREDITS;
  ListIndex: 0..2*CREDITS-1;
  ListCount: 0..2*CREDITS;
  StreamIndex: 0..CHANNEL-1;
  StreamCount: 0..CHANNEL;
  AnswerIndex: 0..ANSWERS-1;
  AnswerCount: 0..ANSWERS;
  Kind: enum { HEADER, PAYLOAD, LRTY, LGOOD, LBAD, LCRD };
  Verdict: enum { AWAITED, GOOD, BAD, SENT_EARLY };

  Message: record
    kind: Kind;
    seq: Seq;               -- HEADER, LGOOD
    ctype: CreditType;      -- HEADER, LCRD
    tag: Tag;               -- HEADER, and first LGOOD
    oversize: boolean;      -- HEADER, DP header longer than 1,024 bytes
    bad: boolean;           -- PAYLOAD sent with its CRC-32 inverted
  end;

  Stream: record
    count: StreamCount;
    slot: array [StreamIndex] of Message;
  end;

  Entry: record
    ctype: CreditType;
    tag: Tag;
    oversize: boolean;
    bad: boolean;
  end;

  Transmitter: record
    credits: array [CreditType] of Credits;
    oldest: Seq;
    unacked: Count;
    buffer: array [Seq] of Entry;
    retry: enum { NO_RETRY, LRTY_DUE, RESEND };
    resent: Count;          -- headers of the walk already sent again
    payload_due: boolean;
    payload_bad: boolean;
    next_tag: Tag;
    heard: Tag;             -- tag of the last first LGOOD taken
  end;

  Pending: record
    ctype: CreditType;
    tag: Tag;
    oversize: boolean;
    dropped_after: Tag;     -- oversize headers dropped before the next one listed
    header_sent: boolean;
    verdict: Verdict;
  end;

  Receiver: record
    expected: Seq;
    waiting: boolean;
    discarding: boolean;    -- dropping the payload of a dropped DP header
    payload_due: boolean;
    count: ListCount;
    list: array [ListIndex] of Pending;
    lcrd_due: array [CreditType] of ListCount;  -- an extra LCRD shows as an ownership fault
    accept_tag: Tag;
    deliver_tag: Tag;
    answer_count: AnswerCount;
    answers: array [AnswerIndex] of Message;
  end;

var
  tx: Transmitter;
  rx: Receiver;
  data: Stream;
  acks: Stream;
  resets_left: 0..CORE_RESETS;

-- STREAMS
function full(s: Stream; limit: StreamCount): boolean;
begin
  return s.count = limit;
end;

procedure push(var s: Stream; m: Message);
begin
  assert s.count < CHANNEL "stream overflow";
  s.slot[s.count] := m;
  s.count := s.count + 1;
end;

procedure pop(var s: Stream);
begin
  for i: StreamIndex do
    if i < s.count - 1 then
      s.slot[i] := s.slot[i + 1];
    end;
  end;
  s.count := s.count - 1;
  undefine s.slot[s.count];
end;

procedure send_header(seq: Seq; e: Entry);
var m: Message;
begin
  undefine m;
  m.kind := HEADER;
  m.seq := seq;
  m.ctype := e.ctype;
  m.tag := e.tag;
  m.oversize := e.oversize;
  push(data, m);
  if e.ctype = 1 then
    tx.payload_due := true;
    tx.payload_bad := e.bad;
  end;
end;

procedure send_lcrd(t: CreditType);
var m: Message;
begin
  undefine m;
  m.kind := LCRD;
  m.ctype := t;
  push(acks, m);
end;

function lbad_waits(): boolean;
begin
  return exists i: AnswerIndex do
    i < rx.answer_count & rx.answers[i].kind = LBAD
  endexists;
end;

procedure pop_answer();
begin
  for i: AnswerIndex do
    if i < rx.answer_count - 1 then
      rx.answers[i] := rx.answers[i + 1];
    end;
  end;
  rx.answer_count := rx.answer_count - 1;
  undefine rx.answers[rx.answer_count];
end;

procedure answer(k: Kind; seq: Seq; copy: boolean);
var m: Message;
begin
  if !FILTER_ANSWERS | rx.answer_count = 0 | (!copy & (k = LGOOD | !lbad_waits())) then
    if rx.answer_count = ANSWERS then
      error "answer queue overflow";
    end;
    undefine m;
    m.kind := k;
    if k = LGOOD then
      m.seq := seq;
    end;
    if !copy & k = LGOOD then
      m.tag := rx.accept_tag;
    end;
    rx.answers[rx.answer_count] := m;
    rx.answer_count := rx.answer_count + 1;
  end;
end;

procedure start_retry();
begin
  tx.retry := LRTY_DUE;
  tx.resent := 0;
end;

procedure end_walk_if_done();
begin
  if tx.retry = RESEND & tx.resent = tx.unacked then
    tx.retry := NO_RETRY;
    tx.resent := 0;
  end;
end;

procedure remove_head();
begin
  for i: ListIndex do
    if i < rx.count - 1 then
      rx.list[i] := rx.list[i + 1];
    end;
  end;
  rx.count := rx.count - 1;
  undefine rx.list[rx.count];
end;

-- RESET
procedure reset_tx();
begin
  undefine tx;
  for t: CreditType do
    tx.credits[t] := 0;
  end;
  tx.oldest := 0;
  tx.unacked := 0;
  tx.retry := NO_RETRY;
  tx.resent := 0;
  tx.payload_due := false;
  tx.next_tag := 0;
  tx.heard := 0;
end;

procedure reset_rx();
begin
  undefine rx;
  rx.expected := 0;
  rx.waiting := false;
  rx.discarding := false;
  rx.payload_due := false;
  rx.count := 0;
  for t: CreditType do
    rx.lcrd_due[t] := CREDITS;
  end;
  rx.accept_tag := 0;
  rx.deliver_tag := 0;
  rx.answer_count := 0;
end;

procedure reset_link();
begin
  reset_tx();
  reset_rx();
  undefine data;
  data.count := 0;
  undefine acks;
  acks.count := 0;
end;

startstate
begin
  reset_link();
  resets_left := CORE_RESETS;
end;

-- TRANSMITTER
-- Only the hub sends oversize headers, since the engine drops those that come
-- from the tunnel. The verdict of an oversize DPP is never read.
ruleset t: CreditType; oversize: boolean; bad: boolean do
  rule "new header"
    tx.retry = NO_RETRY & !tx.payload_due & tx.credits[t] > 0
    & tx.unacked < SLOTS & (!WINDOW_LIMIT | tx.unacked < WINDOW)
    & !full(data, CHANNEL) & (t = 1 | !bad)
    & (!oversize | (t = 1 & !bad & ENGINE_RECEIVES))
  ==>
  var e: Entry;
  begin
    e.ctype := t;
    e.tag := tx.next_tag;
    e.oversize := oversize;
    e.bad := bad;
    tx.buffer[(tx.oldest + tx.unacked) % MODULUS] := e;
    send_header((tx.oldest + tx.unacked) % MODULUS, e);
    tx.unacked := tx.unacked + 1;
    tx.credits[t] := tx.credits[t] - 1;
    tx.next_tag := (tx.next_tag + 1) % TAGS;
  end;
end;

rule "send payload"
  tx.payload_due & !full(data, CHANNEL)
==>
var m: Message;
begin
  undefine m;
  m.kind := PAYLOAD;
  m.bad := tx.payload_bad;
  push(data, m);
  tx.payload_due := false;
  undefine tx.payload_bad;
end;

-- The timer may expire at any time while a header is unacknowledged, which
-- covers every RETRY_TIMEOUT against any round trip.
rule "retry timer"
  tx.unacked > 0
==>
begin
  start_retry();
end;

rule "send LRTY"
  tx.retry = LRTY_DUE & !tx.payload_due & !full(data, CHANNEL)
==>
var m: Message;
begin
  undefine m;
  m.kind := LRTY;
  push(data, m);
  tx.retry := RESEND;
  end_walk_if_done();
end;

rule "resend header"
  tx.retry = RESEND & tx.resent < tx.unacked & !tx.payload_due
  & !full(data, CHANNEL)
==>
var seq: Seq;
begin
  seq := (tx.oldest + tx.resent) % MODULUS;
  send_header(seq, tx.buffer[seq]);
  tx.resent := tx.resent + 1;
  end_walk_if_done();
end;

-- The first LGOOD of each header carries the count of headers accepted up to
-- it, so answers that overtake each other show as a count that goes back.
-- An LGOOD that frees a header also moves the count past it, because every
-- first LGOOD still to come belongs to a later header.
procedure hear(m: Message);
begin
  if !isundefined(m.tag) then
    if (tx.heard + TAGS - m.tag) % TAGS < SLOTS then
      error "answer out of order";
    end;
    tx.heard := m.tag;
  end;
end;

-- A header freed during a walk is not sent again.
rule "receive LGOOD"
  rx.answer_count > 0 & rx.answers[0].kind = LGOOD
==>
begin
  hear(rx.answers[0]);
  if tx.unacked > 0 & rx.answers[0].seq = tx.oldest then
    tx.heard := (tx.buffer[tx.oldest].tag + 1) % TAGS;
    undefine tx.buffer[tx.oldest];
    tx.oldest := (tx.oldest + 1) % MODULUS;
    tx.unacked := tx.unacked - 1;
    if tx.resent > 0 then
      tx.resent := tx.resent - 1;
    end;
    end_walk_if_done();
  end;
  pop_answer();
end;

-- An LBAD during a walk starts the walk again from the oldest header.
rule "receive LBAD"
  rx.answer_count > 0 & rx.answers[0].kind = LBAD
==>
begin
  if tx.unacked > 0 then
    start_retry();
  end;
  pop_answer();
end;

rule "receive LCRD"
  acks.count > 0 & acks.slot[0].kind = LCRD
==>
begin
  if tx.credits[acks.slot[0].ctype] = CREDITS then
    error "LCRD beyond the credits granted";
  end;
  tx.credits[acks.slot[0].ctype] := tx.credits[acks.slot[0].ctype] + 1;
  pop(acks);
end;

rule "lose answer"
  LOSE_COMMANDS & rx.answer_count > 0
==>
begin
  pop_answer();
end;

rule "lose LCRD"
  LOSE_LCRD & acks.count > 0
==>
begin
  pop(acks);
end;

-- RECEIVER
procedure refuse(m: Message);
begin
  answer(LBAD, 0, false);
  rx.waiting := true;
  rx.discarding := m.ctype = 1;
end;

procedure accept(m: Message);
var p: Pending;
begin
  if m.tag != rx.accept_tag then
    error "header accepted out of order or twice";
  end;
  if rx.count = 2 * CREDITS then
    error "header without a credit";
  end;
  rx.expected := (rx.expected + 1) % MODULUS;
  rx.accept_tag := (rx.accept_tag + 1) % TAGS;
  answer(LGOOD, m.seq, false);
  if m.oversize & DROP_OVERSIZE then
    rx.discarding := true;
    if OVERSIZE_LCRD then
      rx.lcrd_due[1] := rx.lcrd_due[1] + 1;
    end;
    if rx.count = 0 then
      rx.deliver_tag := (rx.deliver_tag + 1) % TAGS;
    elsif rx.list[rx.count - 1].header_sent then
      rx.deliver_tag := (rx.deliver_tag + 1) % TAGS;
    else
      alias last: rx.list[rx.count - 1].dropped_after do
        last := (last + 1) % TAGS;
      end;
    end;
  else
    undefine p;
    p.ctype := m.ctype;
    p.tag := m.tag;
    p.oversize := m.oversize;
    p.dropped_after := 0;
    p.header_sent := false;
    if m.ctype = 1 then
      p.verdict := AWAITED;
      rx.payload_due := true;
    end;
    rx.list[rx.count] := p;
    rx.count := rx.count + 1;
  end;
end;

ruleset corrupt: boolean do
  rule "receive header"
    data.count > 0 & data.slot[0].kind = HEADER
  ==>
  var gap: Seq;
  begin
    alias m: data.slot[0] do
      if rx.payload_due | rx.discarding then
        error "header inside a data packet";
      end;
      gap := (m.seq + MODULUS - rx.expected) % MODULUS;
      if WAIT_FOR_LRTY & rx.waiting then
        rx.discarding := m.ctype = 1;
      elsif corrupt then
        refuse(m);
      elsif gap = 0 & (ACK_OVERSIZE | !m.oversize) then
        accept(m);
      elsif DUPLICATE_GOOD & gap >= MODULUS - WINDOW then
        answer(LGOOD, m.seq, true);
        rx.discarding := m.ctype = 1;
        if m.oversize & !COPY_KEEPS_CREDIT then
          rx.lcrd_due[1] := rx.lcrd_due[1] + 1;
        end;
      else
        refuse(m);
      end;
    end;
    pop(data);
  end;
end;

-- A payload damaged on the way is the same case as one sent bad.
rule "receive payload"
  data.count > 0 & data.slot[0].kind = PAYLOAD
==>
var last: ListIndex;
begin
  if rx.discarding then
    rx.discarding := false;
  elsif rx.payload_due then
    last := rx.count - 1;
    if rx.list[last].verdict = SENT_EARLY then
      if data.slot[0].bad then
        error "bad payload reached the far side as good";
      end;
      rx.lcrd_due[1] := rx.lcrd_due[1] + 1;
      remove_head();
    elsif data.slot[0].bad then
      rx.list[last].verdict := BAD;
    else
      rx.list[last].verdict := GOOD;
    end;
    rx.payload_due := false;
  else
    error "payload without a header";
  end;
  pop(data);
end;

ruleset lost: boolean do
  rule "receive LRTY"
    data.count > 0 & data.slot[0].kind = LRTY & (LOSE_COMMANDS | !lost)
  ==>
  begin
    if rx.payload_due | rx.discarding then
      error "LRTY inside a data packet";
    end;
    if !lost then
      rx.waiting := false;
    end;
    pop(data);
  end;
end;

-- DELIVERY
-- Delivery is the header or last TLP leaving on tunnel_out, or the hub
-- taking the packet from its buffer.
rule "deliver header"
  rx.count > 0 & !rx.list[0].header_sent
==>
begin
  if rx.list[0].tag != rx.deliver_tag then
    error "header delivered out of order";
  end;
  if rx.list[0].oversize then
    error "oversize header forwarded";
  end;
  rx.deliver_tag := (rx.deliver_tag + 1 + rx.list[0].dropped_after) % TAGS;
  rx.list[0].header_sent := true;
  if rx.list[0].ctype = 2 then
    rx.lcrd_due[2] := rx.lcrd_due[2] + 1;
    remove_head();
  end;
end;

rule "deliver payload"
  rx.count > 0 & rx.list[0].header_sent & rx.list[0].verdict != SENT_EARLY
  & (rx.list[0].verdict != AWAITED | !VERDICT_WAITS)
==>
begin
  if rx.list[0].verdict = AWAITED then
    rx.list[0].verdict := SENT_EARLY;
  else
    rx.lcrd_due[1] := rx.lcrd_due[1] + 1;
    remove_head();
  end;
end;

ruleset t: CreditType do
  rule "send LCRD"
    rx.lcrd_due[t] > 0 & !full(acks, ACK_CHANNEL)
  ==>
  begin
    rx.lcrd_due[t] := rx.lcrd_due[t] - 1;
    send_lcrd(t);
  end;
end;

-- CORE RESET
-- This is also the engine disabled and enabled again, with the hub link
-- restarted. The block holds the beat presented on hub_out across the
-- disable, here the oldest answer or else the newest LCRD. Unless the hub
-- takes it before its link restarts, it reaches the new session.
rule "core reset"
  resets_left > 0
==>
var presented: Message;
begin
  undefine presented;
  if NEIGHBOR_RESET & !OLD_BEAT_TAKEN & ENGINE_RECEIVES then
    if rx.answer_count > 0 then
      presented := rx.answers[0];
    elsif acks.count > 0 then
      presented := acks.slot[acks.count - 1];
    end;
  elsif NEIGHBOR_RESET & !OLD_BEAT_TAKEN & data.count > 0 then
    presented := data.slot[data.count - 1];
  end;
  if NEIGHBOR_RESET then
    reset_link();
    if !isundefined(presented.kind) then
      if presented.kind = LCRD then
        push(acks, presented);
      elsif ENGINE_RECEIVES then
        rx.answers[0] := presented;
        rx.answer_count := 1;
      else
        push(data, presented);
      end;
    end;
  elsif ENGINE_RECEIVES then
    reset_rx();
  else
    reset_tx();
  end;
  resets_left := resets_left - 1;
end;

-- OWNERSHIP
-- A header slot of the receiver is held by a credit at tx, an LCRD in
-- flight, a credit due at rx, a header sent and not yet accepted, or a
-- header accepted and not yet delivered.
function held(t: CreditType): 0..4*CREDITS + SLOTS + CHANNEL;
var n: 0..4*CREDITS + SLOTS + CHANNEL; seq: Seq;
begin
  n := tx.credits[t] + rx.lcrd_due[t];
  for i: StreamIndex do
    if i < acks.count & acks.slot[i].kind = LCRD then
      if acks.slot[i].ctype = t then
        n := n + 1;
      end;
    end;
  end;
  for i: ListIndex do
    if i < rx.count then
      if rx.list[i].ctype = t then
        n := n + 1;
      end;
    end;
  end;
  for i: Count do
    if i < tx.unacked then
      seq := (tx.oldest + i) % MODULUS;
      if (tx.buffer[seq].tag + TAGS - rx.accept_tag) % TAGS < SLOTS
         & tx.buffer[seq].ctype = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every header slot has one owner"
  forall t: CreditType do held(t) = CREDITS end;

-- SEQUENCE
-- The headers that tx still holds are accepted up to accept_tag, so rx expects
-- the HSEQ of the first one after them.
function accepted_unacked(): 0..TAGS-1;
begin
  return (rx.accept_tag + tx.unacked + TAGS - tx.next_tag) % TAGS;
end;

invariant "HSEQ of rx and tx aligned"
  accepted_unacked() <= tx.unacked
  & rx.expected = (tx.oldest + accepted_unacked()) % MODULUS;

-- PROGRESS
-- From every state the link can return to rest with every header delivered
-- and every credit back at tx. Before the reset is spent it can also get
-- there through the reset, but every state is reachable with the reset spent.
liveness "link returns to rest"
  tx.unacked = 0 & !tx.payload_due & data.count = 0 & acks.count = 0
  & rx.answer_count = 0
  & rx.count = 0 & tx.credits[1] = CREDITS & tx.credits[2] = CREDITS;

-- COVERAGE
cover "HSEQ wraps"
  tx.next_tag = MODULUS + 1;

cover "LGOOD meets the retry walk"
  tx.retry = RESEND & tx.resent > 0 & rx.answer_count > 0 & rx.answers[0].kind = LGOOD;

cover "both header types unacknowledged"
  tx.unacked = 2 & tx.credits[1] = 0 & tx.credits[2] = 0;

cover "bad payload delivered"
  rx.count > 0 & rx.list[0].header_sent & rx.list[0].verdict = BAD;

cover "duplicate header"
  data.count > 0 & data.slot[0].kind = HEADER & rx.count = 0
  & (data.slot[0].seq + MODULUS - rx.expected) % MODULUS >= MODULUS - WINDOW;

cover "retry due while a DPP is still being sent"
  tx.retry = LRTY_DUE & tx.payload_due;

cover "LGOOD arrives while a DPP is still due"
  tx.payload_due & rx.answer_count > 0 & rx.answers[0].kind = LGOOD;

-- Both need an oversize header to be accepted. An unreached cover ends the run
-- before the liveness check, so they are met at once when none is accepted.
cover "oversize credit back before its DPP is sent"
  ACK_OVERSIZE ->
  (tx.retry = NO_RETRY & tx.payload_due & tx.credits[1] = CREDITS & tx.unacked > 0
   & tx.buffer[(tx.oldest + tx.unacked + MODULUS - 1) % MODULUS].oversize);

cover "resent copy of an oversize header"
  ACK_OVERSIZE ->
  (data.count > 0 & data.slot[0].kind = HEADER & data.slot[0].oversize & !rx.waiting
   & (data.slot[0].seq + MODULUS - rx.expected) % MODULUS >= MODULUS - WINDOW);

cover "copy arrives while an answer waits"
  data.count > 0 & data.slot[0].kind = HEADER & !rx.waiting & rx.answer_count > 0
  & (data.slot[0].seq + MODULUS - rx.expected) % MODULUS >= MODULUS - WINDOW;

cover "header arrives while an LBAD waits"
  data.count > 0 & data.slot[0].kind = HEADER & !rx.waiting & lbad_waits();

-- Without answers to copies the queue holds at most three.
cover "answer queue full"
  DUPLICATE_GOOD -> rx.answer_count = ANSWERS;

-- Message model of the copy and credit loops between two senders and one receiving port.

const
  LINK_DEPTH: 2;
  BANK_DEPTH: 2;
  SEQ: 2 * LINK_DEPTH + 1;

type
  Sender: 0..1;
  Bank: 0..1;
  LinkIndex: 0..2;
  Seq: 0..SEQ-1;
  Depth: 0..LINK_DEPTH;
  Entry: 0..LINK_DEPTH-1;
  Credits: 0..BANK_DEPTH;
  Slot: 0..BANK_DEPTH-1;
  Stamp: 0..BANK_DEPTH-1;

  Copy: record
    src: Sender;
    seq: Seq;
    stamp: Stamp;       -- order of landing in its bank
  end;

  Queue: record
    n: Depth;
    e: array[Entry] of Copy;
  end;

  BankQueue: record
    n: Credits;
    e: array[Slot] of Copy;
  end;

var
  -- cluster
  cluster_credits: array[Sender] of Depth;
  next_seq: array[Sender] of Seq;            -- copies ahead of the wakeup

  -- sender port
  lanes: array[Sender] of 0..2;             -- S1, both lanes carry consecutive copies
  lane_seq: array[Sender] of Seq;
  sendq: array[Sender] of Queue;
  link_credits: array[Sender] of Depth;
  owed: array[Sender] of Depth;             -- owed-credit counters, paid one at a time

  -- links
  link: array[Sender] of Queue;             -- copies between S3 and R1
  link_credit: array[Sender] of Depth;      -- credits between R2 and the counter

  -- receiving port
  inq: array[Sender] of Queue;
  p: LinkIndex;
  landing_credits: array[Bank] of Credits;

  -- landing buffer
  bank: array[Bank] of BankQueue;
  landing_credit: array[Bank] of Credits;   -- credits between the write and the counter


-- HELPERS

procedure Push(var q: Queue; c: Copy);
begin
  q.e[q.n] := c;
  q.n := q.n + 1;
end;

procedure Pop(var q: Queue);
begin
  for i: Entry do
    if i + 1 < q.n then
      q.e[i] := q.e[i + 1];
    else
      undefine q.e[i];
    end;
  end;
  q.n := q.n - 1;
end;

function LinkOf(s: Sender): LinkIndex;
begin
  return (s = 0 ? 0 : 2);
end;

-- Sequence numbers count from the next copy due at the wakeup, so all are shifted down as
-- each copy is woken. This keeps one state per pattern of copies in flight.
procedure Shift(var q: Queue; s: Sender);
begin
  for i: Entry do
    if i < q.n then
      assert q.e[i].seq > 0 "copy repeated on its link";
      q.e[i].seq := q.e[i].seq - 1;
    end;
  end;
end;

procedure Land(s: Sender; k: Bank);
var c: Copy;
begin
  c := inq[s].e[0];
  assert c.src = s "copy on the wrong link";
  assert c.seq = 0 "copy lost or out of order on its link";
  Pop(inq[s]);
  Shift(inq[s], s);
  Shift(link[s], s);
  Shift(sendq[s], s);
  if lanes[s] > 0 then
    lane_seq[s] := lane_seq[s] - 1;
  end;
  next_seq[s] := next_seq[s] - 1;

  assert landing_credits[k] > 0 "copy steered to a bank without a credit";
  landing_credits[k] := landing_credits[k] - 1;
  assert bank[k].n < BANK_DEPTH "copy at a full bank";
  c.stamp := bank[k].n;
  bank[k].e[bank[k].n] := c;
  bank[k].n := bank[k].n + 1;

  assert link_credit[s] < LINK_DEPTH "link credit beyond the depth";
  link_credit[s] := link_credit[s] + 1;
end;

-- START

startstate
begin
  for s: Sender do
    cluster_credits[s] := 0;
    next_seq[s] := 0;
    lanes[s] := 0;
    undefine lane_seq[s];
    sendq[s].n := 0;
    undefine sendq[s].e;
    link_credits[s] := LINK_DEPTH;
    owed[s] := LINK_DEPTH;                  -- the initial credits
    link[s].n := 0;
    undefine link[s].e;
    link_credit[s] := 0;
    inq[s].n := 0;
    undefine inq[s].e;
  end;
  p := 0;
  for k: Bank do
    landing_credits[k] := BANK_DEPTH;
    bank[k].n := 0;
    undefine bank[k].e;
    landing_credit[k] := 0;
  end;
end;

-- CLUSTER AND SENDER PORT

ruleset s: Sender; n: 1..2 do
  rule "cluster sends"
    lanes[s] = 0 & cluster_credits[s] >= n
  ==>
  begin
    cluster_credits[s] := cluster_credits[s] - n;
    lanes[s] := n;
    lane_seq[s] := next_seq[s];
    next_seq[s] := next_seq[s] + n;
  end;
end;

ruleset s: Sender do
  rule "S2 writes the send queue"
    lanes[s] > 0
  ==>
  var c: Copy;
  begin
    c.src := s;
    c.seq := lane_seq[s];
    undefine c.stamp;
    for k: 0..1 do
      if k < lanes[s] then
        assert sendq[s].n < LINK_DEPTH "copy at a full send queue";
        Push(sendq[s], c);
        c.seq := c.seq + 1;
      end;
    end;
    lanes[s] := 0;
    undefine lane_seq[s];
  end;

  rule "S3 sends"
    sendq[s].n > 0 & link_credits[s] > 0
  ==>
  begin
    assert link[s].n < LINK_DEPTH "copy on a link beyond the depth";
    Push(link[s], sendq[s].e[0]);
    Pop(sendq[s]);
    link_credits[s] := link_credits[s] - 1;
    assert owed[s] < LINK_DEPTH "cluster credit beyond the depth";
    owed[s] := owed[s] + 1;
  end;

  rule "cluster takes a credit"
    owed[s] > 0
  ==>
  begin
    assert cluster_credits[s] < LINK_DEPTH "cluster credit at a full counter";
    owed[s] := owed[s] - 1;
    cluster_credits[s] := cluster_credits[s] + 1;
  end;

  rule "R1 writes the inbound queue"
    link[s].n > 0
  ==>
  begin
    assert inq[s].n < LINK_DEPTH "copy at a full inbound queue";
    Push(inq[s], link[s].e[0]);
    Pop(link[s]);
  end;

  rule "counter takes a link credit"
    link_credit[s] > 0
  ==>
  begin
    assert link_credits[s] < LINK_DEPTH "link credit at a full counter";
    link_credit[s] := link_credit[s] - 1;
    link_credits[s] := link_credits[s] + 1;
  end;
end;

-- R2

rule "R2 takes heads"
  exists s: Sender do inq[s].n > 0 end & exists k: Bank do landing_credits[k] > 0 end
==>
var
  free: 0..2;
  limit: 0..2;
  taken: 0..2;
  pick: array[0..1] of Sender;
  idx: LinkIndex;
begin
  free := (landing_credits[0] > 0 ? 1 : 0) + (landing_credits[1] > 0 ? 1 : 0);
  limit := (free < 2 ? free : 2);
  taken := 0;
  for i: LinkIndex do
    idx := (p + i) % 3;
    for s: Sender do
      if LinkOf(s) = idx & inq[s].n > 0 & taken < limit then
        pick[taken] := s;
        taken := taken + 1;
      end;
    end;
  end;

  if taken = 2 then
    Land(pick[0], 0);
    Land(pick[1], 1);
  else
    Land(pick[0], (landing_credits[1] > landing_credits[0] ? 1 : 0));
  end;
  p := (LinkOf(pick[taken - 1]) + 1) % 3;
end;

-- LANDING BUFFER

ruleset k: Bank do
  rule "register-file write"
    bank[k].n > 0
  ==>
  var c: Copy;
  begin
    c := bank[k].e[0];
    assert c.stamp = 0 "bank drains out of order";
    for j: Slot do
      if j + 1 < bank[k].n then
        bank[k].e[j] := bank[k].e[j + 1];
        bank[k].e[j].stamp := bank[k].e[j].stamp - 1;
      else
        undefine bank[k].e[j];
      end;
    end;
    bank[k].n := bank[k].n - 1;
    assert landing_credit[k] < BANK_DEPTH "landing credit beyond the depth";
    landing_credit[k] := landing_credit[k] + 1;
  end;

  rule "counter takes a landing credit"
    landing_credit[k] > 0
  ==>
  begin
    assert landing_credits[k] < BANK_DEPTH "landing credit at a full counter";
    landing_credit[k] := landing_credit[k] - 1;
    landing_credits[k] := landing_credits[k] + 1;
  end;
end;

-- OWNERSHIP

invariant "cluster credits conserved"
  forall s: Sender do
    cluster_credits[s] + lanes[s] + sendq[s].n + owed[s] = LINK_DEPTH
  end;

invariant "link credits conserved"
  forall s: Sender do
    link_credits[s] + link[s].n + inq[s].n + link_credit[s] = LINK_DEPTH
  end;

invariant "landing credits conserved"
  forall k: Bank do
    landing_credits[k] + bank[k].n + landing_credit[k] = BANK_DEPTH
  end;



invariant "every copy ahead of the receiver is in flight"
  forall s: Sender do
    next_seq[s] = lanes[s] + sendq[s].n + link[s].n + inq[s].n
  end;

-- DEADLOCK

liveness "every credit can come home"
  forall s: Sender do cluster_credits[s] = LINK_DEPTH & link_credits[s] = LINK_DEPTH end
  & forall k: Bank do landing_credits[k] = BANK_DEPTH end;

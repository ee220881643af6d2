-- Cycle model of one receiving port, its landing buffer and one or two senders, with the regional gates.

const
  LINK_DEPTH: 2;        -- link credits and inbound queue entries
  CLUSTER_DEPTH: LINK_DEPTH;   -- cluster credits and send queue entries, LINK_DEPTH in the RTL
  BANK_DEPTH: 2;
  SENDERS: 1;           -- 1 or 2 active senders
  CORE_RESET: true;     -- allow core_rst_n to fall and rise in mid-traffic
  GATE_CHECK: true;     -- stop at the first gated edge that would have changed a region
  LC_VARIANT: 0;        -- 0 as specified, 1 without the LC1 flop, 2 without the landing credit term
  CREDIT_VARIANT: 0;    -- 0 owed-credit counter, 1 dequeue credit ORed into the initial pulses
  AGE_MAX: 6;

type
  Sender: 0..1;
  Lane: 0..1;
  Bank: 0..1;
  LinkIndex: 0..2;
  Depth: 0..LINK_DEPTH;
  ClusterDepth: 0..CLUSTER_DEPTH;
  Entry: 0..CLUSTER_DEPTH-1;
  Credits: 0..BANK_DEPTH;
  Age: 0..AGE_MAX;

  -- age in cycles and a flag set once the copy has waited behind others
  Ghost: record
    age: Age;
    waited: boolean;
  end;

  Item: record
    v: boolean;
    g: Ghost;
  end;

  -- entry 0 is the head register, and an inbound queue leaves its last entries unused
  Queue: record
    n: ClusterDepth;
    e: array[Entry] of Ghost;
  end;

  SendPart: record
    rst: boolean;                    -- regional reset stage, asserted
    s1: array[Lane] of Item;
    sq: Queue;
    cnt: Depth;                      -- link credit counter
    out: Item;                       -- link output register
    cret: boolean;                   -- credit_return toward the receiver's relation
    owed: ClusterDepth;              -- owed-credit counter of that relation
  end;

  RecvPart: record
    rst: boolean;
    inq: array[Sender] of Queue;
    p: LinkIndex;
    land: array[Bank] of Item;
    lcnt: array[Bank] of Credits;
    lcred: array[Sender] of Item;    -- link_out_credit, with the ghost of its copy
    cret: boolean;
    owed: ClusterDepth;
  end;

  BankState: record
    sram: Credits;                   -- written and not yet read
    rd: boolean;                     -- read in flight
    pf: 0..2;                        -- prefetch
    grant: boolean;
    rfw: boolean;
    lcr: boolean;                    -- landing credit register
  end;

  LandBuf: record
    rst: boolean;
    bank: array[Bank] of BankState;
  end;

  Cluster: record
    cnt: ClusterDepth;
    la: boolean;                     -- lookahead driven in the last cycle
  end;

var
  clu: array[Sender] of Cluster;
  snd: array[Sender] of SendPart;
  rcv: RecvPart;
  lb: LandBuf;

  l1: array[Sender] of Item;
  c1: array[Sender] of Item;
  lc1: array[Bank] of boolean;

  en_snd: array[Sender] of boolean;
  en_rcv: boolean;
  en_lb: boolean;

  pin: boolean;                      -- core_rst_n
  held: 0..2;
  sync1: boolean;                    -- reset flops, true while asserted
  sync2: boolean;
  top: boolean;
  mirror: boolean;

  grant_seen: array[Bank] of boolean;

-- QUEUE HELPERS

procedure Push(var q: Queue; g: Ghost);
begin
  q.e[q.n] := g;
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

procedure MarkWaited(var q: Queue);
begin
  for i: Entry do
    if i < q.n then
      q.e[i].waited := true;
      q.e[i].age := AGE_MAX;
    end;
  end;
end;

procedure Older(var g: Ghost);
begin
  if g.age < AGE_MAX then
    g.age := g.age + 1;
  end;
end;

procedure OlderItem(var x: Item);
begin
  if x.v then
    Older(x.g);
  end;
end;

procedure OlderQueue(var q: Queue);
begin
  for i: Entry do
    if i < q.n then
      Older(q.e[i]);
    end;
  end;
end;

procedure Invalidate(var x: Item);
begin
  x.v := false;
  undefine x.g;
end;

procedure Fresh(var x: Item);
begin
  x.v := true;
  x.g.age := 0;
  x.g.waited := false;
end;

procedure Empty(var q: Queue);
begin
  q.n := 0;
  undefine q.e;
end;

function LinkOf(s: Sender): LinkIndex;
begin
  return (s = 0 ? 0 : 2);
end;

-- RESET VALUES

procedure ResetSend(var x: SendPart);
begin
  for k: Lane do
    Invalidate(x.s1[k]);
  end;
  Empty(x.sq);
  x.cnt := LINK_DEPTH;
  Invalidate(x.out);
  x.cret := false;
  x.owed := CLUSTER_DEPTH;
end;

procedure ResetRecv(var x: RecvPart);
begin
  for s: Sender do
    Empty(x.inq[s]);
    Invalidate(x.lcred[s]);
  end;
  x.p := 0;
  for k: Bank do
    Invalidate(x.land[k]);
    x.lcnt[k] := BANK_DEPTH;
  end;
  x.cret := false;
  x.owed := CLUSTER_DEPTH;
end;

procedure ResetLand(var x: LandBuf);
begin
  for k: Bank do
    x.bank[k].sram := 0;
    x.bank[k].rd := false;
    x.bank[k].pf := 0;
    x.bank[k].grant := false;
    x.bank[k].rfw := false;
    x.bank[k].lcr := false;
  end;
end;

-- BUSY

function BusySend(x: SendPart): boolean;
begin
  return x.rst | x.s1[0].v | x.s1[1].v | x.sq.n > 0 | x.out.v | x.cret | x.owed > 0;
end;

function BusyRecv(x: RecvPart): boolean;
begin
  return x.rst | x.inq[0].n > 0 | x.inq[1].n > 0 | x.land[0].v | x.land[1].v
       | x.lcred[0].v | x.lcred[1].v | x.cret | x.owed > 0;
end;

function BusyLand(x: LandBuf): boolean;
begin
  return exists k: Bank do
    x.bank[k].sram > 0 | x.bank[k].rd | x.bank[k].pf > 0 | x.bank[k].rfw | x.bank[k].lcr
  end;
end;

function LandingCreditIn(k: Bank): boolean;
begin
  return (LC_VARIANT = 1 ? lb.bank[k].lcr : lc1[k]);
end;

-- SENDER PARTITION

procedure SendNext(cur: SendPart; lanes: 0..2; s: Sender; var nx: SendPart);
var deq: boolean;
begin
  nx := cur;
  nx.rst := top;
  if cur.rst then
    ResetSend(nx);
    return;
  end;

  -- S3
  deq := cur.sq.n > 0 & cur.cnt > 0;
  if deq then
    assert cur.sq.e[0].age >= 2 "copy reached S3 early";
    assert cur.sq.e[0].waited | cur.sq.e[0].age = 2 "uncontended copy late at S3";
    Pop(nx.sq);
    Fresh(nx.out);
    nx.cnt := cur.cnt - 1;
  else
    Invalidate(nx.out);
  end;
  MarkWaited(nx.sq);

  -- link credit from C1
  if c1[s].v then
    assert nx.cnt < LINK_DEPTH "link credit at a full counter";
    assert c1[s].g.age >= 5 "link credit back in under 6 cycles";
    assert c1[s].g.waited | c1[s].g.age = 5 "uncontended link round trip over 6 cycles";
    nx.cnt := nx.cnt + 1;
  end;

  -- cluster credit
  -- The first copy can be dequeued inside the initial train only from a depth of 5 on, so
  -- smaller depths pass the cover trivially.
  cover "dequeue while cluster credits are owed" CLUSTER_DEPTH < 5 | (deq & cur.owed > 0);
  nx.cret := deq | cur.owed > 0;
  if cur.owed > 0 & (!deq | CREDIT_VARIANT = 1) then
    nx.owed := cur.owed - 1;
  end;

  -- S2, lane 0 first
  for k: Lane do
    if cur.s1[k].v then
      assert nx.sq.n < CLUSTER_DEPTH "copy dropped at a full send queue";
      Push(nx.sq, cur.s1[k].g);
    end;
  end;

  -- S1
  for k: Lane do
    if k < lanes then
      Fresh(nx.s1[k]);
    else
      Invalidate(nx.s1[k]);
    end;
  end;
end;

-- RECEIVER PARTITION

procedure RecvNext(cur: RecvPart; var nx: RecvPart);
var
  limit: 0..2;
  taken: 0..2;
  pick: array[0..1] of Sender;
  free: 0..2;
  idx: LinkIndex;
  bank: Bank;
begin
  nx := cur;
  nx.rst := top;
  if cur.rst then
    ResetRecv(nx);
    return;
  end;

  -- R2 select, round robin from p
  free := (cur.lcnt[0] > 0 ? 1 : 0) + (cur.lcnt[1] > 0 ? 1 : 0);
  limit := (free < 2 ? free : 2);
  taken := 0;
  for i: LinkIndex do
    idx := (cur.p + i) % 3;
    for s: Sender do
      if LinkOf(s) = idx & cur.inq[s].n > 0 & taken < limit then
        pick[taken] := s;
        taken := taken + 1;
      end;
    end;
  end;
  assert taken = limit | forall s: Sender do cur.inq[s].n = 0 | exists j: 0..1 do j < taken & pick[j] = s end end
    "valid head left waiting beside a bank with a credit";

  -- bank steering
  for k: Bank do
    Invalidate(nx.land[k]);
  end;
  for s: Sender do
    Invalidate(nx.lcred[s]);
  end;
  for j: 0..1 do
    if j < taken then
      if taken = 2 then
        bank := j;
      else
        bank := (cur.lcnt[1] > cur.lcnt[0] ? 1 : 0);
      end;
      alias s: pick[j]; g: cur.inq[pick[j]].e[0] do
        assert g.age >= 3 "copy taken by R2 early";
        assert g.waited | g.age = 3 "uncontended wakeup later than cycle 6";
        nx.land[bank].v := true;
        nx.land[bank].g := g;
        nx.lcred[s].v := true;
        nx.lcred[s].g := g;
        Pop(nx.inq[s]);
      end;
      nx.lcnt[bank] := nx.lcnt[bank] - 1;
    end;
  end;
  if taken > 0 then
    nx.p := (LinkOf(pick[taken - 1]) + 1) % 3;
  end;
  for s: Sender do
    MarkWaited(nx.inq[s]);
  end;

  -- landing credits
  for k: Bank do
    if LandingCreditIn(k) then
      assert nx.lcnt[k] < BANK_DEPTH "landing credit at a full counter";
      nx.lcnt[k] := nx.lcnt[k] + 1;
    end;
  end;

  -- R1
  for s: Sender do
    if l1[s].v then
      assert nx.inq[s].n < LINK_DEPTH "copy at a full inbound queue";
      Push(nx.inq[s], l1[s].g);
    end;
  end;

  -- own initial credits, with no dequeue on this side
  nx.cret := cur.owed > 0;
  if cur.owed > 0 then
    nx.owed := cur.owed - 1;
  end;
end;

-- LANDING BUFFER

procedure LandNext(cur: LandBuf; g0: boolean; g1: boolean; var nx: LandBuf);
var pop: boolean; issue: boolean;
begin
  nx := cur;
  nx.rst := top;
  if cur.rst then
    ResetLand(nx);
    return;
  end;

  for k: Bank do
    alias b: cur.bank[k]; n: nx.bank[k] do
      pop := b.grant & b.pf > 0;
      issue := b.sram > 0 & b.pf + (b.rd ? 1 : 0) - (pop ? 1 : 0) < 2;
      n.rfw := pop;
      n.lcr := pop;
      n.pf := b.pf - (pop ? 1 : 0) + (b.rd ? 1 : 0);
      n.rd := issue;
      n.sram := b.sram - (issue ? 1 : 0);
      if rcv.land[k].v then
        assert b.sram < BANK_DEPTH "landing write meets a read at one address";
        n.sram := n.sram + 1;
      end;
      n.grant := (k = 0 ? g0 : g1);
    end;
  end;
end;

function SameLand(a: LandBuf; b: LandBuf): boolean;
begin
  -- the grant register is left out, since a grant at a closed gate is dropped by design
  return a.rst = b.rst & forall k: Bank do
    a.bank[k].sram = b.bank[k].sram & a.bank[k].rd = b.bank[k].rd & a.bank[k].pf = b.bank[k].pf
    & a.bank[k].rfw = b.bank[k].rfw & a.bank[k].lcr = b.bank[k].lcr
  end;
end;

-- START

startstate
begin
  for s: Sender do
    clu[s].cnt := 0;
    clu[s].la := false;
    snd[s].rst := true;
    ResetSend(snd[s]);
    Invalidate(l1[s]);
    Invalidate(c1[s]);
    en_snd[s] := true;
  end;
  rcv.rst := true;
  ResetRecv(rcv);
  lb.rst := true;
  ResetLand(lb);
  for k: Bank do
    lc1[k] := false;
    grant_seen[k] := false;
  end;
  en_rcv := true;
  en_lb := true;
  pin := false;
  held := 2;
  sync1 := true;
  sync2 := true;
  top := true;
  mirror := true;
end;

-- ONE CYCLE AND THE EDGE AFTER IT

ruleset a0: 0..2; la0: boolean; a1: 0..2; la1: boolean; g0: boolean; g1: boolean; rs: 0..2 do
rule "cycle"
  (a0 = 0 | (clu[0].la & a0 <= clu[0].cnt))
  & (a1 = 0 | (clu[1].la & a1 <= clu[1].cnt))
  & (SENDERS = 2 | (a1 = 0 & !la1))
  & (!la0 | clu[0].cnt - a0 + (snd[0].cret ? 1 : 0) > 0)
  & (!la1 | clu[1].cnt - a1 + (snd[1].cret ? 1 : 0) > 0)
  & (rs = 0 | (rs = 1 & CORE_RESET & pin) | (rs = 2 & !pin & held = 2))
==>
var
  lanes: array[Sender] of 0..2;
  look: array[Sender] of boolean;
  nsnd: array[Sender] of SendPart;
  nrcv: RecvPart;
  nlb: LandBuf;
  rst_term: boolean;
  t_snd: array[Sender] of boolean;
  t_rcv: boolean;
  t_lb: boolean;
  nl1: array[Sender] of Item;
  nc1: array[Sender] of Item;
  nlc1: array[Bank] of boolean;
begin
  -- core_rst_n falls, clearing the synchronizer at once
  if rs = 1 then
    pin := false;
    held := 0;
    sync1 := true;
    sync2 := true;
  end;
  if rs = 2 then
    pin := true;
  end;

  -- inputs, masked by the synchronizer output
  lanes[0] := (sync2 ? 0 : a0);
  lanes[1] := (sync2 ? 0 : a1);
  look[0] := la0;
  look[1] := la1;
  for s: Sender do
    assert lanes[s] = 0 | en_snd[s] "copy valid at a closed gate";
  end;

  -- enable terms of this cycle
  rst_term := sync2 | top | mirror;
  for s: Sender do
    t_snd[s] := look[s] | (s = 0 ? a0 : a1) > 0 | rcv.lcred[s].v | c1[s].v | BusySend(snd[s]) | rst_term;
  end;
  t_rcv := snd[0].out.v | snd[1].out.v | l1[0].v | l1[1].v
         | (LC_VARIANT != 2 & (lb.bank[0].lcr | lb.bank[1].lcr))
         | BusyRecv(rcv) | rst_term;
  t_lb := BusyRecv(rcv) | BusyLand(lb) | rst_term;

  -- next state as if every gate were open
  for s: Sender do
    SendNext(snd[s], lanes[s], s, nsnd[s]);
  end;
  RecvNext(rcv, nrcv);
  LandNext(lb, g0, g1, nlb);

  -- a registered grant may differ from the cycle's grant only where it cannot cause a write
  if en_lb & !lb.rst then
    for k: Bank do
      assert lb.bank[k].grant = grant_seen[k] | lb.bank[k].pf = 0 "write differs from the grant two cycles before";
    end;
  end;

  -- ungated top flops, from this cycle's values
  for s: Sender do
    if top then
      Invalidate(nl1[s]);
      Invalidate(nc1[s]);
    else
      nl1[s] := snd[s].out;
      nc1[s] := rcv.lcred[s];
    end;
  end;
  for k: Bank do
    nlc1[k] := !top & LC_VARIANT != 1 & lb.bank[k].lcr;
    grant_seen[k] := (k = 0 ? g0 : g1);
  end;

  -- clusters
  for s: Sender do
    if sync2 then
      clu[s].cnt := 0;
    else
      clu[s].cnt := clu[s].cnt - (s = 0 ? a0 : a1);
      if snd[s].cret then
        assert clu[s].cnt < CLUSTER_DEPTH "cluster credit at a full counter";
        clu[s].cnt := clu[s].cnt + 1;
      end;
    end;
    clu[s].la := look[s];
  end;

  -- gated edges
  for s: Sender do
    if en_snd[s] then
      snd[s] := nsnd[s];
    else
      assert !GATE_CHECK | nsnd[s] = snd[s] "sender partition changes at a closed gate";
    end;
  end;
  if en_rcv then
    rcv := nrcv;
  else
    assert !GATE_CHECK | nrcv = rcv "receiving partition changes at a closed gate";
  end;
  if en_lb then
    lb := nlb;
  else
    assert !GATE_CHECK | SameLand(nlb, lb) "landing buffer changes at a closed gate";
  end;
  l1 := nl1;
  c1 := nc1;
  lc1 := nlc1;

  -- enable registers
  en_snd := t_snd;
  en_rcv := t_rcv;
  en_lb := t_lb;

  -- reset pipeline
  mirror := top;
  top := sync2;
  sync2 := sync1;
  sync1 := !pin;
  if !pin & held < 2 then
    held := held + 1;
  end;

  -- ghost ages
  for s: Sender do
    for k: Lane do
      OlderItem(snd[s].s1[k]);
    end;
    OlderQueue(snd[s].sq);
    OlderItem(snd[s].out);
    OlderItem(l1[s]);
    OlderQueue(rcv.inq[s]);
    OlderItem(rcv.lcred[s]);
    OlderItem(c1[s]);
  end;
  for k: Bank do
    OlderItem(rcv.land[k]);
  end;
end;
end;

-- OWNERSHIP, ONCE THE RESET HAS RELEASED

function Released(): boolean;
begin
  return !sync2 & !top & !mirror & !rcv.rst & !lb.rst & forall s: Sender do !snd[s].rst end;
end;

invariant "cluster credits conserved"
  Released() -> forall s: Sender do
    clu[s].cnt + (snd[s].s1[0].v ? 1 : 0) + (snd[s].s1[1].v ? 1 : 0) + snd[s].sq.n
    + (snd[s].cret ? 1 : 0) + snd[s].owed = CLUSTER_DEPTH
  end;

invariant "link credits conserved"
  Released() -> forall s: Sender do
    snd[s].cnt + (snd[s].out.v ? 1 : 0) + (l1[s].v ? 1 : 0) + rcv.inq[s].n
    + (rcv.lcred[s].v ? 1 : 0) + (c1[s].v ? 1 : 0) = LINK_DEPTH
  end;

invariant "landing credits conserved"
  Released() -> forall k: Bank do
    rcv.lcnt[k] + (rcv.land[k].v ? 1 : 0) + lb.bank[k].sram + (lb.bank[k].rd ? 1 : 0)
    + lb.bank[k].pf + (lb.bank[k].lcr ? 1 : 0) + (lc1[k] ? 1 : 0) = BANK_DEPTH
  end;

liveness "every credit can come home"
  forall s: Sender do snd[s].cnt = LINK_DEPTH & clu[s].cnt = CLUSTER_DEPTH end
  & forall k: Bank do rcv.lcnt[k] = BANK_DEPTH end;

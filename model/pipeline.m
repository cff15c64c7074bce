-- ============================================================================
-- pipeline.m : enqueue, dequeue and slot pipeline of one input
-- ============================================================================

-- Output 0 carries the credit counter. Output 1 and every other input are
-- free to grant or not, so their choices stand for the rest of the row.

const
  NSLOT : 3;
  NQ    : 2;
  NLEN  : 3;
  TCRED : 9;
  FAULT : 0;

-- planted faults
--   1  accept-2 ignores the queue count
--   2  final match takes the head length register during a head loop
--   3  head loop loads whenever the queue is not empty and beats the
--      direct head set
--   4  grant-1 leaves out the grant-2 reservation
--   5  no bypass of the link write in t+4
--   6  enqueue stage takes descriptors in back-to-back cycles

type
  Slot   : scalarset(NSLOT);
  Queue  : 0..NQ-1;
  Flits  : 2..8;
  Count  : 0..NSLOT;
  Take   : 0..8;
  Hold   : 0..3;
  Credit : 0..TCRED;
  LenKey : 0..NLEN-1;
  Pos    : 0..NSLOT-1;

  Owner  : enum { Free, Queued, Matched };
  GrantA : enum { GNone, GMe, GOther };

  Word : record
    len  : Flits;
    nxt  : Slot;
    nlen : Flits;
  end;

  Link : record
    valid : boolean;
    addr  : Slot;
    nxt   : Slot;
    nlen  : Flits;
  end;

  Enq : record
    valid : boolean;
    slot  : Slot;
    q     : Queue;
    len   : Flits;
  end;

  Acc : record
    valid : boolean;
    out   : Queue;
  end;

  Fin : record
    valid : boolean;
    it1   : boolean;
    last  : boolean;
    len   : Flits;
    out   : Queue;
    slot  : Slot;
  end;

  Loop : record
    valid : boolean;
    succ  : boolean;
    q     : Queue;
    slot  : Slot;
    len   : Flits;
    rlen  : Flits;
    rnxt  : Slot;
    rnlen : Flits;
  end;

  Bypass : record
    valid : boolean;
    nxt   : Slot;
    nlen  : Flits;
  end;

var
  phase : 0..1;

  -- queue state
  head  : array [Queue] of Slot;
  hlen  : array [Queue] of Flits;
  tail  : array [Queue] of Slot;
  count : array [Queue] of Count;

  -- descriptor SRAM
  mem : array [Slot] of Word;

  -- enqueue stage
  enq : Enq;
  lw  : Link;
  gap : boolean;

  -- ingress and reference queues
  own  : array [Slot] of Owner;
  plen : array [Slot] of Flits;
  fifo : array [Queue] of array [Pos] of Slot;

  -- young slot, iteration 1
  reqY : array [Queue] of boolean;
  g1Y  : array [Queue] of boolean;
  gAY  : GrantA;

  -- old slot, iteration 2
  reqO   : array [Queue] of boolean;
  accO   : Acc;
  survO  : boolean;
  g2O    : array [Queue] of boolean;
  gAO1   : GrantA;
  gAO2   : GrantA;
  otherA : boolean;

  -- final match waiting for its broadcast
  finZ  : Fin;
  takeZ : Take;

  -- holds, counted in slots from the old slot on
  ihold : Hold;
  ohold : array [Queue] of Hold;

  -- accept pointer and its move, which waits one slot
  ap     : Queue;
  apMove : Acc;

  -- output 0 credits
  cred : Credit;
  crd  : boolean;

  -- head loop
  lp  : Loop;
  byp : Bypass;

-- ============================================================================
-- Helpers
-- ============================================================================

function flits(k : LenKey) : Flits;
begin
  if NLEN = 2 then
    return k = 0 ? 2 : 8;
  end;
  return k = 0 ? 2 : (k = 1 ? 3 : 8);
end;

function slots_held(f : Flits) : Hold;
begin
  return (f + 1) / 2 - 1;
end;

function next_hold(h : Hold) : Hold;
begin
  return h > 0 ? h - 1 : 0;
end;

function reserved(g : GrantA) : Credit;
begin
  return g = GNone ? 0 : 8;
end;

-- Credits left for new grants this cycle. The broadcast of fin(Z) releases
-- its reservations and takes its flits in this same cycle.
function avail() : 0..TCRED;
var v : -24..TCRED;
begin
  v := cred - takeZ - reserved(gAO1);
  return v < 0 ? 0 : v;
end;

procedure clear_enq();
begin
  enq.valid := false;
  undefine enq.slot;
  undefine enq.q;
  undefine enq.len;
end;

procedure clear_link();
begin
  lw.valid := false;
  undefine lw.addr;
  undefine lw.nxt;
  undefine lw.nlen;
end;

procedure clear_acc(var a : Acc);
begin
  a.valid := false;
  undefine a.out;
end;

procedure clear_fin();
begin
  finZ.valid := false;
  undefine finZ.it1;
  undefine finZ.last;
  undefine finZ.len;
  undefine finZ.out;
  undefine finZ.slot;
end;

procedure clear_loop();
begin
  lp.valid := false;
  undefine lp.succ;
  undefine lp.q;
  undefine lp.slot;
  undefine lp.len;
  undefine lp.rlen;
  undefine lp.rnxt;
  undefine lp.rnlen;
  byp.valid := false;
  undefine byp.nxt;
  undefine byp.nlen;
end;

procedure clear_young();
begin
  for o : Queue do
    undefine g1Y[o];
  end;
  undefine gAY;
end;

procedure clear_old();
begin
  undefine survO;
  for o : Queue do
    undefine g2O[o];
  end;
  undefine gAO2;
  undefine otherA;
end;

-- acc(O) after cancellation by holds and by fin(Z) emptying its queue
function survives(xb : boolean) : boolean;
begin
  return accO.valid & ihold = 0 & ohold[accO.out] = 0
         & !(accO.out = 1 & xb)
         & !(finZ.valid & finZ.out = accO.out & finZ.last);
end;

-- Round-robin pick among two outputs from the accept pointer
function pick(c0 : boolean; c1 : boolean) : 0..NQ;
begin
  if c0 & c1 then
    return ap;
  elsif c0 then
    return 0;
  elsif c1 then
    return 1;
  end;
  return NQ;
end;

-- Reference queue pop and push
procedure fifo_pop(q : Queue);
begin
  for p : Pos do
    if p < NSLOT - 1 then
      if isundefined(fifo[q][p + 1]) then
        undefine fifo[q][p];
      else
        fifo[q][p] := fifo[q][p + 1];
      end;
    end;
  end;
  undefine fifo[q][NSLOT - 1];
end;

procedure fifo_push(q : Queue; n : Slot);
begin
  fifo[q][count[q]] := n;
end;

-- Link write from last cycle's enqueue. The word must still belong to the
-- row, because the ingress may reuse a slot once its grant is out.
procedure do_link_write();
begin
  if lw.valid then
    assert own[lw.addr] != Free "link write into a free slot";
    mem[lw.addr].nxt := lw.nxt;
    mem[lw.addr].nlen := lw.nlen;
  end;
end;

-- Descriptor write, head and tail of this cycle's enqueue. A queue that is
-- empty in this cycle takes the descriptor as its head directly.
procedure do_enqueue(var direct : boolean; var nextlw : Link);
var q : Queue;
begin
  direct := false;
  nextlw.valid := false;
  if enq.valid then
    q := enq.q;
    undefine mem[enq.slot];
    mem[enq.slot].len := enq.len;
    if count[q] = 0 then
      direct := true;
      head[q] := enq.slot;
      hlen[q] := enq.len;
    else
      nextlw.valid := true;
      nextlw.addr := tail[q];
      nextlw.nxt := enq.slot;
      nextlw.nlen := enq.len;
    end;
    tail[q] := enq.slot;
  end;
end;

procedure enqueue_ghost();
begin
  if enq.valid then
    own[enq.slot] := Queued;
    plen[enq.slot] := enq.len;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  phase := 0;
  for q : Queue do
    undefine head[q];
    undefine hlen[q];
    undefine tail[q];
    count[q] := 0;
    for p : Pos do
      undefine fifo[q][p];
    end;
    reqY[q] := false;
    reqO[q] := false;
    ohold[q] := 0;
  end;
  for n : Slot do
    undefine mem[n];
    own[n] := Free;
    undefine plen[n];
  end;
  clear_enq();
  clear_link();
  gap := false;
  clear_young();
  gAO1 := GNone;
  clear_acc(accO);
  clear_old();
  clear_fin();
  takeZ := 0;
  ihold := 0;
  ap := 0;
  clear_acc(apMove);
  cred := 0;
  crd := false;
  clear_loop();
end;

-- ============================================================================
-- Environment before each edge
-- ============================================================================

ruleset n : Slot; q : Queue; k : LenKey do
  rule "descriptor"
    !enq.valid & (!gap | FAULT = 6) & own[n] = Free
  ==>
  begin
    enq.valid := true;
    enq.slot := n;
    enq.q := q;
    enq.len := flits(k);
  end;
end;

rule "credit pulse"
  !crd & cred < TCRED
==>
begin
  crd := true;
end;

-- ============================================================================
-- Phase 0: grants, cancellation, broadcast of fin(Z), grant and SRAM read
-- ============================================================================

ruleset a1 : GrantA; b1 : boolean; a2 : GrantA; b2 : boolean;
        xa : boolean; xb : boolean do
  rule "phase 0"
    phase = 0
    -- other input's iteration-1 match on output 0, or hold of output 1
    & (!xa | (gAO1 = GOther & ohold[0] = 0))
    & (!xb | (accO.valid & accO.out = 1))
    -- grant-2 of the old slot
    & (a2 != GMe | (reqO[0] & ihold = 0 & ohold[0] = 0 & !xa
                    & !survives(xb)))
    & (a2 != GOther | (ohold[0] = 0 & !xa
                       & !(survives(xb) & accO.out = 0)))
    & (a2 = GNone | avail() >= 8)
    & (!b2 | (reqO[1] & ihold = 0 & ohold[1] = 0 & !xb & !survives(xb)))
    -- grant-1 of the young slot, after grant-2 has reserved
    & (a1 != GMe | (reqY[0] & ihold < 2 & ohold[0] < 2))
    & (a1 != GOther | ohold[0] < 2)
    & (a1 = GNone
       | (FAULT = 4 & avail() >= 8)
       | avail() - reserved(a2) >= 8)
    & (!b1 | (reqY[1] & ihold < 2 & ohold[1] < 2))
  ==>
  var surv : boolean;
      nextlw : Link;
      direct : boolean;
  begin
    -- cancellation of acc(O)
    surv := survives(xb);

    -- broadcast of fin(Z)
    assert cred >= takeZ "output 0 credit counter below zero";
    cred := cred - takeZ + (crd ? 1 : 0);
    takeZ := 0;
    crd := false;

    -- pointer move of the fin broadcast a slot ago, then this one's
    if apMove.valid then
      ap := apMove.out;
    end;
    clear_acc(apMove);
    if finZ.valid & finZ.it1 then
      apMove.valid := true;
      apMove.out := (finZ.out + 1) % NQ;
    end;

    -- read of the head word, bypass of the link write in t+4
    clear_loop();
    if finZ.valid then
      lp.valid := true;
      lp.succ := !finZ.last;
      lp.q := finZ.out;
      lp.slot := finZ.slot;
      lp.len := finZ.len;
      lp.rlen := mem[finZ.slot].len;
      if !isundefined(mem[finZ.slot].nxt) then
        lp.rnxt := mem[finZ.slot].nxt;
        lp.rnlen := mem[finZ.slot].nlen;
      end;
      if lw.valid & lw.addr = finZ.slot & FAULT != 5 then
        byp.valid := true;
        byp.nxt := lw.nxt;
        byp.nlen := lw.nlen;
      end;
    end;

    -- SRAM writes and enqueue
    assert !(lw.valid & enq.valid) "two SRAM writes in one cycle";
    do_link_write();
    do_enqueue(direct, nextlw);
    if enq.valid then
      fifo_push(enq.q, enq.slot);
      count[enq.q] := count[enq.q] + 1;
    end;
    enqueue_ghost();

    -- grant pulse frees the slot
    if finZ.valid then
      own[finZ.slot] := Free;
      undefine mem[finZ.slot];
      undefine plen[finZ.slot];
    end;
    gap := enq.valid;
    clear_link();
    if nextlw.valid then
      lw := nextlw;
    end;
    clear_enq();
    clear_fin();

    -- decisions for phase 1
    survO := surv;
    g2O[0] := a2 = GMe;
    g2O[1] := b2;
    gAO2 := a2;
    otherA := xa;
    g1Y[0] := a1 = GMe;
    g1Y[1] := b1;
    gAY := a1;
    phase := 1;
  end;
end;

-- ============================================================================
-- Phase 1: accept-1, final match, head loop, request load
-- ============================================================================

ruleset xk : 0..NLEN do
  rule "phase 1"
    phase = 1
    -- flits of another input's final match on output 0
    & (xk = NLEN | otherA | gAO2 = GOther)
    & (xk != NLEN | !otherA)
  ==>
  var sel : 0..NQ;
      q : Queue;
      it1 : boolean;
      h : Slot;
      f : Flits;
      last : boolean;
      succ : boolean;
      lhit : boolean;
      lnxt : Slot;
      lnlen : Flits;
      acc1 : 0..NQ;
      direct : boolean;
      nextlw : Link;
      newcount : array [Queue] of Count;
      fromloop : boolean;
  begin
    -- head loop: read word returns, bypass of link writes in t+4 and t+5
    succ := false;
    if lp.valid then
      assert lp.rlen = lp.len "descriptor length check";
      lhit := lw.valid & lw.addr = lp.slot;
      succ := lp.succ | byp.valid | lhit;
      if FAULT = 3 then
        succ := count[lp.q] != 0;
      end;
      if byp.valid then
        lnxt := byp.nxt;
        lnlen := byp.nlen;
      elsif lhit then
        lnxt := lw.nxt;
        lnlen := lw.nlen;
      elsif succ then
        lnxt := lp.rnxt;
        lnlen := lp.rnlen;
      end;
    end;

    -- final match of the old slot
    it1 := accO.valid & survO;
    if it1 then
      sel := accO.out;
    else
      sel := pick(g2O[0] & (count[0] != 0 | FAULT = 1),
                  g2O[1] & (count[1] != 0 | FAULT = 1));
    end;

    for o : Queue do
      newcount[o] := count[o];
    end;
    clear_fin();
    if sel != NQ then
      q := sel;
      assert ihold = 0 & ohold[q] = 0 "match on a held port";
      assert count[q] != 0 "count underflow";
      fromloop := lp.valid & lp.q = q & succ;
      if fromloop then
        h := lnxt;
        f := lnlen;
        if FAULT = 2 then
          f := hlen[q];
        end;
      else
        h := head[q];
        f := hlen[q];
      end;
      assert h = fifo[q][0] "granted slot is not the head";
      assert f = plen[h] "final match length differs from descriptor";
      assert own[h] = Queued "granted slot not queued";
      last := count[q] = 1;
      finZ.valid := true;
      finZ.it1 := it1;
      finZ.last := last;
      finZ.len := f;
      finZ.out := q;
      finZ.slot := h;
      own[h] := Matched;
      fifo_pop(q);
      newcount[q] := count[q] - 1;
    end;

    -- output 0 take at the next broadcast
    if sel = 0 then
      takeZ := f;
    elsif xk != NLEN then
      takeZ := flits(xk);
    else
      takeZ := 0;
    end;

    -- holds from the new old slot on
    if sel != NQ then
      ihold := slots_held(f);
    else
      ihold := next_hold(ihold);
    end;
    for o : Queue do
      if sel = o then
        ohold[o] := slots_held(f);
      elsif o = 0 & xk != NLEN then
        ohold[o] := slots_held(flits(xk));
      else
        ohold[o] := next_hold(ohold[o]);
      end;
    end;

    -- accept-1 of the young slot
    acc1 := pick(g1Y[0] & count[0] != 0, g1Y[1] & count[1] != 0);

    -- SRAM writes and enqueue
    assert !(lw.valid & enq.valid) "two SRAM writes in one cycle";
    do_link_write();
    do_enqueue(direct, nextlw);

    -- head load at the end of t+5; a direct head set wins
    if lp.valid & succ then
      if FAULT = 3 | !(direct & enq.q = lp.q) then
        head[lp.q] := lnxt;
        hlen[lp.q] := lnlen;
      end;
    end;

    if enq.valid then
      fifo[enq.q][newcount[enq.q]] := enq.slot;
      newcount[enq.q] := newcount[enq.q] + 1;
    end;
    enqueue_ghost();
    gap := enq.valid;
    clear_link();
    if nextlw.valid then
      lw := nextlw;
    end;
    clear_enq();
    if crd then
      cred := cred + 1;
      crd := false;
    end;

    -- request register and slot shift
    for o : Queue do
      reqO[o] := reqY[o];
      reqY[o] := count[o] != 0 | newcount[o] != 0;
      count[o] := newcount[o];
      if count[o] = 0 then
        undefine head[o];
        undefine hlen[o];
        undefine tail[o];
      end;
    end;
    clear_acc(accO);
    if acc1 != NQ then
      accO.valid := true;
      accO.out := acc1;
    end;
    gAO1 := gAY;
    clear_young();
    clear_old();
    clear_loop();
    phase := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "count matches the reference queue"
  forall q : Queue do
    forall p : Pos do
      (p < count[q]) = !isundefined(fifo[q][p])
    end
  end;

invariant "every queued slot is in exactly one queue"
  forall n : Slot do
    (own[n] = Queued)
    = (exists q : Queue do exists p : Pos do
         !isundefined(fifo[q][p]) & fifo[q][p] = n end end)
  end;

invariant "slot queued at most once"
  forall q : Queue do forall r : Queue do
    forall p : Pos do forall u : Pos do
      (q = r & p = u) | isundefined(fifo[q][p]) | isundefined(fifo[r][u])
      | fifo[q][p] != fifo[r][u]
    end end
  end end;

invariant "tail is the last queued slot"
  forall q : Queue do
    count[q] = 0 | tail[q] = fifo[q][count[q] - 1]
  end;

liveness "every queue can drain"
  count[0] = 0 & count[1] = 0;

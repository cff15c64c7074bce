-- ============================================================================
-- messages.m : descriptors, grants, flits, credits and resets of the row
-- ============================================================================

-- The row's allocator is reduced to grants that reserve credits and
-- resolve later, oldest first. The crossbar has no buffer, so a flit moves
-- from the ingress to the egress buffer in one step, in the order of the
-- final matches of its input and its output.

const
  NIN     : 2;
  NOUT    : 2;
  NSLOT   : 2;
  NLEN    : 2;
  BUF     : 10;
  MAXPEND : 3;
  RESET_ORDER : 1;
  FAULT   : 0;

-- reset release order
--   0  the three parties leave reset in any order
--   1  the egress partner's first credit pulse comes after the row has
--      left reset, as its 4-cycle wait after the rst_n release ensures

-- planted faults
--   1  a grant leaves out the reservation of the newest unresolved grant
--   2  rst_n resets the row alone
--   3  the ingress reuses a slot that is still queued

type
  In     : scalarset(NIN);
  Out    : scalarset(NOUT);
  Slot   : scalarset(NSLOT);
  Flits  : 2..8;
  FlitIx : 0..7;
  LenKey : 0..NLEN-1;
  Credit : 0..BUF;
  QPos   : 0..NSLOT-1;
  QCount : 0..NSLOT;
  PPos   : 0..MAXPEND-1;
  PCount : 0..MAXPEND;
  RPos   : 0..NIN*NSLOT-1;
  RCount : 0..NIN*NSLOT;

  SlotState : enum { Free, Queued, InFlight };

  Packet : record
    st  : SlotState;
    len : Flits;
    out : Out;
  end;

  Desc : record
    valid : boolean;
    slot  : Slot;
    len   : Flits;
    out   : Out;
  end;

  Entry : record
    slot : Slot;
    len  : Flits;
  end;

  Route : record
    src  : In;
    len  : Flits;
    sent : FlitIx;
  end;

  Frame : record
    busy : boolean;
    src  : In;
    slot : Slot;
  end;

var
  -- ingress
  iRst    : boolean;
  pkt     : array [In] of array [Slot] of Packet;
  order   : array [In] of array [QPos] of Slot;
  norder  : array [In] of QCount;
  desc    : array [In] of Desc;
  sendq   : array [In] of array [QPos] of Slot;
  nsend   : array [In] of QCount;

  -- row
  rowRst  : boolean;
  voq     : array [In] of array [Out] of array [QPos] of Entry;
  qcount  : array [In] of array [Out] of QCount;
  counter : array [Out] of Credit;
  pend    : array [Out] of array [PPos] of In;
  npend   : array [Out] of PCount;
  inRoute : array [In] of array [QPos] of Out;
  nin     : array [In] of QCount;
  outRoute : array [Out] of array [RPos] of Route;
  nout    : array [Out] of RCount;

  -- egress partner
  eRst   : boolean;
  occ    : array [Out] of Credit;
  unann  : array [Out] of Credit;
  frame  : array [Out] of Frame;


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

function reserve(o : Out) : 0..8*MAXPEND;
begin
  if FAULT = 1 & npend[o] > 0 then
    return 8 * (npend[o] - 1);
  end;
  return 8 * npend[o];
end;

function in_flight(o : Out) : 0..8*NIN*NSLOT;
var sum : 0..8*NIN*NSLOT;
begin
  sum := 0;
  for r : RPos do
    if r < nout[o] then
      sum := sum + outRoute[o][r].len - outRoute[o][r].sent;
    end;
  end;
  return sum;
end;

-- Oldest descriptor of input i still owned by the row or in flight
function oldest(i : In; o : Out) : Slot;
var n : Slot;
    found : boolean;
begin
  found := false;
  for p : QPos do
    if !found & p < norder[i] then
      if pkt[i][order[i][p]].out = o then
        n := order[i][p];
        found := true;
      end;
    end;
  end;
  return n;
end;

procedure order_remove(i : In; n : Slot);
var gone : boolean;
begin
  gone := false;
  for p : QPos do
    if p < norder[i] & order[i][p] = n then
      gone := true;
    end;
    if gone then
      if p < NSLOT - 1 & p + 1 < norder[i] then
        order[i][p] := order[i][p + 1];
      else
        undefine order[i][p];
      end;
    end;
  end;
  norder[i] := norder[i] - 1;
end;

procedure clear_desc(i : In);
begin
  desc[i].valid := false;
  undefine desc[i].slot;
  undefine desc[i].len;
  undefine desc[i].out;
end;

procedure clear_frame(o : Out);
begin
  frame[o].busy := false;
  undefine frame[o].src;
  undefine frame[o].slot;
end;

procedure reset_ingress();
begin
  iRst := true;
  for i : In do
    for n : Slot do
      pkt[i][n].st := Free;
      undefine pkt[i][n].len;
      undefine pkt[i][n].out;
    end;
    undefine order[i];
    norder[i] := 0;
    clear_desc(i);
    undefine sendq[i];
    nsend[i] := 0;
  end;
end;

procedure reset_row();
begin
  rowRst := true;
  for i : In do
    for o : Out do
      undefine voq[i][o];
      qcount[i][o] := 0;
    end;
    undefine inRoute[i];
    nin[i] := 0;
  end;
  for o : Out do
    counter[o] := 0;
    undefine pend[o];
    npend[o] := 0;
    undefine outRoute[o];
    nout[o] := 0;
  end;
end;

procedure reset_egress();
begin
  eRst := true;
  for o : Out do
    occ[o] := 0;
    unann[o] := BUF;
    clear_frame(o);
  end;
end;

-- A credit pulse is lost while the row is in reset
procedure credit_pulse(o : Out);
begin
  if !rowRst then
    assert counter[o] < BUF "credit counter above the buffer";
    counter[o] := counter[o] + 1;
  end;
end;

-- ============================================================================
-- Start state: all three parties in reset
-- ============================================================================

startstate "power on"
begin
  reset_ingress();
  reset_row();
  reset_egress();
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- A reset of all three parties returns to the start state, so only the
-- row's reset alone needs a rule of its own.
rule "rst_n asserted at the row alone"
  FAULT = 2 & !rowRst
==>
begin
  reset_row();
end;

rule "row leaves reset"
  rowRst
==>
begin
  rowRst := false;
end;

rule "ingress leaves reset"
  iRst
==>
begin
  iRst := false;
end;

rule "egress leaves reset"
  eRst & (RESET_ORDER = 0 | !rowRst)
==>
begin
  eRst := false;
end;

-- ============================================================================
-- Descriptors
-- ============================================================================

ruleset i : In; n : Slot; o : Out; k : LenKey do
  rule "ingress sends descriptor"
    !iRst & !desc[i].valid
    & (pkt[i][n].st = Free | (FAULT = 3 & pkt[i][n].st = Queued))
  ==>
  begin
    desc[i].valid := true;
    desc[i].slot := n;
    desc[i].len := flits(k);
    desc[i].out := o;
    if pkt[i][n].st = Free then
      order[i][norder[i]] := n;
      norder[i] := norder[i] + 1;
    end;
    pkt[i][n].st := Queued;
    pkt[i][n].len := flits(k);
    pkt[i][n].out := o;
  end;
end;

ruleset i : In do
  rule "row takes descriptor"
    !rowRst & desc[i].valid
  ==>
  var o : Out;
  begin
    o := desc[i].out;
    assert qcount[i][o] < NSLOT "queue holds more than the ingress owns";
    voq[i][o][qcount[i][o]].slot := desc[i].slot;
    voq[i][o][qcount[i][o]].len := desc[i].len;
    qcount[i][o] := qcount[i][o] + 1;
    clear_desc(i);
  end;
end;

-- ============================================================================
-- Allocation: a grant reserves 8 flits, its resolution takes F or releases
-- ============================================================================

ruleset o : Out; i : In do
  rule "grant"
    !rowRst & qcount[i][o] > 0 & npend[o] < MAXPEND
    & counter[o] - reserve(o) >= 8
  ==>
  begin
    pend[o][npend[o]] := i;
    npend[o] := npend[o] + 1;
  end;
end;

ruleset o : Out; match : boolean do
  rule "grant resolves"
    !rowRst & npend[o] > 0
  ==>
  var i : In;
      n : Slot;
      f : Flits;
  begin
    i := pend[o][0];
    for p : PPos do
      if p < MAXPEND - 1 & p + 1 < npend[o] then
        pend[o][p] := pend[o][p + 1];
      else
        undefine pend[o][p];
      end;
    end;
    npend[o] := npend[o] - 1;

    if match & qcount[i][o] > 0 then
      n := voq[i][o][0].slot;
      f := voq[i][o][0].len;
      for p : QPos do
        if p < NSLOT - 1 & p + 1 < qcount[i][o] then
          voq[i][o][p] := voq[i][o][p + 1];
        else
          undefine voq[i][o][p];
        end;
      end;
      qcount[i][o] := qcount[i][o] - 1;

      assert counter[o] >= f "credit counter below zero";
      counter[o] := counter[o] - f;

      outRoute[o][nout[o]].src := i;
      outRoute[o][nout[o]].len := f;
      outRoute[o][nout[o]].sent := 0;
      nout[o] := nout[o] + 1;
      inRoute[i][nin[i]] := o;
      nin[i] := nin[i] + 1;

      -- grant to the ingress
      assert !iRst "grant while the ingress is in reset";
      assert pkt[i][n].st = Queued "grant for a slot that is not queued";
      pkt[i][n].st := InFlight;
      sendq[i][nsend[i]] := n;
      nsend[i] := nsend[i] + 1;
    end;
  end;
end;

-- ============================================================================
-- Flits: ingress, crossbar and egress buffer
-- ============================================================================

ruleset i : In do
  rule "flit"
    !iRst & nsend[i] > 0 & nin[i] > 0
    & nout[inRoute[i][0]] > 0 & outRoute[inRoute[i][0]][0].src = i
  ==>
  var n : Slot;
      o : Out;
      ix : FlitIx;
      sop : boolean;
      eop : boolean;
  begin
    n := sendq[i][0];
    o := inRoute[i][0];
    ix := outRoute[o][0].sent;

    -- framing from the row's own length, data from the ingress
    sop := ix = 0;
    eop := ix = outRoute[o][0].len - 1;

    -- egress partner
    assert !eRst "flit while the egress is in reset";
    assert occ[o] < BUF "egress receives more flits than its credits";
    assert ix < pkt[i][n].len "flit beyond the packet";
    assert eop = (ix = pkt[i][n].len - 1) "eop on the wrong flit";
    assert pkt[i][n].out = o "flit on the wrong output";
    if sop then
      assert !frame[o].busy "packet starts inside another";
      assert oldest(i, o) = n "packet out of order";
      frame[o].busy := true;
      frame[o].src := i;
      frame[o].slot := n;
    else
      assert frame[o].busy & frame[o].src = i & frame[o].slot = n
             "flit of another packet";
    end;
    occ[o] := occ[o] + 1;

    if !eop then
      outRoute[o][0].sent := ix + 1;
    else
      -- packet done: row, ingress and egress move on
      clear_frame(o);
      for r : RPos do
        if r < NIN*NSLOT - 1 & r + 1 < nout[o] then
          outRoute[o][r] := outRoute[o][r + 1];
        else
          undefine outRoute[o][r];
        end;
      end;
      nout[o] := nout[o] - 1;
      for p : QPos do
        if p < NSLOT - 1 & p + 1 < nin[i] then
          inRoute[i][p] := inRoute[i][p + 1];
        else
          undefine inRoute[i][p];
        end;
      end;
      nin[i] := nin[i] - 1;
      for p : QPos do
        if p < NSLOT - 1 & p + 1 < nsend[i] then
          sendq[i][p] := sendq[i][p + 1];
        else
          undefine sendq[i][p];
        end;
      end;
      nsend[i] := nsend[i] - 1;
      order_remove(i, n);
      pkt[i][n].st := Free;
      undefine pkt[i][n].len;
      undefine pkt[i][n].out;
    end;
  end;
end;

-- ============================================================================
-- Credits
-- ============================================================================

ruleset o : Out do
  -- The buffer's pulses are announced together, so a reset race loses
  -- all of them or none.
  rule "egress announces its buffer"
    !eRst & unann[o] > 0
  ==>
  begin
    for c : 1..BUF do
      if unann[o] > 0 then
        unann[o] := unann[o] - 1;
        credit_pulse(o);
      end;
    end;
  end;

  rule "egress drains a flit"
    !eRst & occ[o] > 0
  ==>
  begin
    occ[o] := occ[o] - 1;
    credit_pulse(o);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every flit of the buffer is exactly one of: a credit in the row's counter,
-- taken by a match and not yet sent, in the egress buffer, or not yet
-- announced.
invariant "credits conserved"
  forall o : Out do
    eRst | rowRst
    | counter[o] + in_flight(o) + occ[o] + unann[o] = BUF
  end;

invariant "reservations covered"
  forall o : Out do
    FAULT = 1 | counter[o] >= 8 * npend[o]
  end;

invariant "queued slot held in exactly one place"
  forall i : In do forall n : Slot do
    (pkt[i][n].st = Queued)
    = ((desc[i].valid & desc[i].slot = n)
       | exists o : Out do exists p : QPos do
           p < qcount[i][o] & voq[i][o][p].slot = n end end)
  end end;

invariant "slot in one queue entry at most"
  forall i : In do forall n : Slot do
    forall o : Out do forall p : QPos do
      forall u : Out do forall r : QPos do
        (o = u & p = r) | p >= qcount[i][o] | r >= qcount[i][u]
        | voq[i][o][p].slot != n | voq[i][u][r].slot != n
        | FAULT = 3
      end end
    end end
  end end;

invariant "in-flight slot is being sent"
  forall i : In do forall n : Slot do
    (pkt[i][n].st = InFlight)
    = exists p : QPos do p < nsend[i] & sendq[i][p] = n end
  end end;

liveness "every queued packet leaves"
  forall i : In do forall n : Slot do
    pkt[i][n].st = Free
  end end;

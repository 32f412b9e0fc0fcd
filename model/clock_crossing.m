-- ============================================================================
-- clock_crossing.m
-- AHB to xclk request and acknowledge crossing
-- ============================================================================
--
-- Time moves in ticks of 0.5 ns, so xclk has an edge every 2 ticks and hclk
-- every 5. A synchroniser's first stage takes a change at the first or the
-- second edge after it, and its second stage one edge later. Each reset pin
-- is held low for exactly the minimum length of 16 ns, at any tick and as
-- often as wanted, alone or overlapping the other. The hclk side answers a
-- transfer when the synchronised acknowledge or reset status says so, and
-- the xclk side takes the held request, executes it after 1 to EXEC_MAX
-- cycles and acknowledges it. The model leaves out the address decode, the
-- ERROR responses of the access rules, read data, bursts and the interrupt
-- synchroniser.

const
  TICKS_PER_X  : 2;
  TICKS_PER_H  : 5;
  PERIOD       : 10;
  RESET_TICKS  : 32;
  TAGS         : 4;

  -- The acknowledge of an access taken just before an hclk reset must have
  -- passed its synchroniser before that reset ends, so the reset minimum
  -- holds only for accesses of up to 7 cycles.
  EXEC_MAX     : 7;

  -- hclk edges from the address phase to the answer
  STALL_MAX    : 13;

  -- hclk edges after xrst_n rises in which a transfer may still get ERROR
  ERROR_WINDOW : 5;

type
  Tick    : 0..PERIOD - 1;
  Tag     : scalarset(TAGS);
  Host    : enum { H_READY, H_WAIT, H_REQ, H_ERR };
  Target  : enum { X_IDLE, X_EXEC, X_ACK };
  Answer  : enum { PENDING, OKAY, FAILED, ABANDONED };

  Sync : record
    s1    : boolean;
    s2    : boolean;
    fresh : boolean;
  end;

  Transfer : record
    answer    : Answer;
    execs     : 0..1;
    raised    : boolean;
    during_x  : boolean;
    stale_x   : boolean;
    stale_h   : boolean;
    after_h   : boolean;
    must_ok   : boolean;
  end;

var
  tick      : Tick;
  x_done    : boolean;
  h_done    : boolean;

  -- Reset pins, low while their count is above zero
  xpin_low  : 0..RESET_TICKS;
  hpin_low  : 0..RESET_TICKS;
  xrst_sync : Sync;
  hrst_sync : Sync;

  -- hclk side
  host      : Host;
  req       : boolean;
  hold      : Tag;
  pend      : Tag;
  stall     : 0..STALL_MAX;
  ack_sync  : Sync;
  xrst_seen : Sync;

  -- xclk side
  target    : Target;
  ack       : boolean;
  xtag      : Tag;
  left      : 0..EXEC_MAX - 1;
  req_sync  : Sync;

  -- Observer
  transfer  : array [Tag] of Transfer;
  since_x   : 0..ERROR_WINDOW + 1;

-- ============================================================================
-- Functions
-- ============================================================================

function x_edge() : boolean;
begin
  return tick % TICKS_PER_X = 0;
end;

function h_edge() : boolean;
begin
  return tick % TICKS_PER_H = 0;
end;

function in_xreset() : boolean;
begin
  return xrst_sync.s2;
end;

function in_hreset() : boolean;
begin
  return hrst_sync.s2;
end;

-- Destination edge of a synchroniser, with the first stage late if chosen
procedure sample(var s : Sync; input : boolean; late : boolean);
begin
  s.s2 := s.s1;
  if !(s.fresh & late) then
    s.s1 := input;
  endif;
  s.fresh := false;
end;

procedure drive(var signal : boolean; value : boolean; var s : Sync);
begin
  if signal != value then
    s.fresh := true;
  endif;
  signal := value;
end;

function is_live(t : Tag) : boolean;
begin
  return !isundefined(transfer[t].answer);
end;

function referenced(t : Tag) : boolean;
begin
  if !isundefined(hold) then
    if hold = t then
      return true;
    endif;
  endif;
  if !isundefined(pend) then
    if pend = t then
      return true;
    endif;
  endif;
  if !isundefined(xtag) then
    if xtag = t then
      return true;
    endif;
  endif;
  return false;
end;

procedure give_answer(t : Tag; a : Answer);
begin
  assert transfer[t].answer = PENDING "transfer answered twice";
  if a = OKAY then
    assert transfer[t].execs = 1 "OKAY for an access that was not executed";
  else
    assert !transfer[t].must_ok "ERROR after the xclk side left reset";
  endif;
  if transfer[t].during_x then
    assert a = FAILED "access during xclk reset ends with OKAY";
  endif;
  transfer[t].answer := a;
end;

procedure collect();
begin
  for t : Tag do
    if is_live(t) & !referenced(t) then
      if transfer[t].answer != PENDING then
        undefine transfer[t];
      endif;
    endif;
  end;
end;

-- ============================================================================
-- hclk edge
-- ============================================================================

procedure hclk_edge(offer : boolean; late_ack : boolean; late_seen : boolean;
                    late_hrst : boolean);
var
  t     : Tag;
  found : boolean;
  was   : boolean;
begin
  was := in_hreset();
  if xpin_low = 0 & since_x <= ERROR_WINDOW then
    since_x := since_x + 1;
  endif;

  -- The held request keeps its value through the reset, because the xclk
  -- side can still take it while the dropped request crosses
  if in_hreset() then
    host := H_READY;
    drive(req, false, req_sync);
    undefine pend;
    stall := 0;
  else
    switch host
    case H_READY:
      if offer then
        found := false;
        for x : Tag do
          if !found & !is_live(x) then
            t := x;
            found := true;
          endif;
        end;
        assert found "no free transfer tag";
        transfer[t].answer    := PENDING;
        transfer[t].execs     := 0;
        transfer[t].raised    := false;
        transfer[t].during_x  := in_xreset();
        transfer[t].stale_x   := false;
        transfer[t].stale_h   := false;
        transfer[t].after_h   := false;
        transfer[t].must_ok   := xpin_low = 0 & since_x > ERROR_WINDOW;
        if xrst_seen.s2 then
          give_answer(t, FAILED);
          host := H_ERR;
        elsif ack_sync.s2 then
          pend := t;
          host := H_WAIT;
        else
          hold := t;
          transfer[t].raised := true;
          drive(req, true, req_sync);
          host := H_REQ;
        endif;
      endif;

    case H_WAIT:
      if xrst_seen.s2 then
        give_answer(pend, FAILED);
        undefine pend;
        host := H_ERR;
      elsif !ack_sync.s2 then
        hold := pend;
        undefine pend;
        transfer[hold].raised := true;
        drive(req, true, req_sync);
        host := H_REQ;
      endif;

    case H_REQ:
      if ack_sync.s2 then
        give_answer(hold, OKAY);
        drive(req, false, req_sync);
        host := H_READY;
      elsif xrst_seen.s2 then
        give_answer(hold, FAILED);
        drive(req, false, req_sync);
        host := H_ERR;
      endif;

    case H_ERR:
      host := H_READY;
    endswitch;

    if host = H_WAIT | host = H_REQ then
      assert stall < STALL_MAX "AHB transfer waits longer than STALL_MAX";
      stall := stall + 1;
    else
      stall := 0;
    endif;
  endif;

  -- Synchronisers of this domain
  sample(ack_sync, ack, late_ack);
  sample(xrst_seen, in_xreset(), late_seen);
  sample(hrst_sync, hpin_low > 0, late_hrst);

  -- hclk reset edges as seen by the observer
  if !was & in_hreset() then
    for x : Tag do
      if is_live(x) then
        transfer[x].stale_h := true;
        transfer[x].must_ok := false;
        if transfer[x].answer = PENDING then
          transfer[x].answer := ABANDONED;
        endif;
      endif;
    end;
  endif;
  if was & !in_hreset() then
    for x : Tag do
      if is_live(x) then
        if transfer[x].stale_h then
          transfer[x].after_h := true;
        endif;
      endif;
    end;
  endif;
end;

-- ============================================================================
-- xclk edge
-- ============================================================================

procedure xclk_edge(late_req : boolean; late_xrst : boolean; finish : boolean);
var
  was : boolean;
begin
  was := in_xreset();

  if in_xreset() then
    target := X_IDLE;
    drive(ack, false, ack_sync);
    undefine xtag;
    undefine left;
  else
    switch target
    case X_IDLE:
      if req_sync.s2 then
        assert !isundefined(hold) "request with nothing held";
        assert transfer[hold].raised "held request sampled before it was raised";
        xtag := hold;
        left := EXEC_MAX - 1;
        target := X_EXEC;
      endif;

    case X_EXEC:
      if left = 0 | finish then
        assert transfer[xtag].execs = 0 "access executed twice";
        assert !transfer[xtag].stale_x "request from before an xclk reset executed";
        assert !transfer[xtag].after_h "request from before an hclk reset executed after it";
        transfer[xtag].execs := 1;
        undefine xtag;
        undefine left;
        drive(ack, true, ack_sync);
        target := X_ACK;
      else
        left := left - 1;
      endif;

    case X_ACK:
      if !req_sync.s2 then
        drive(ack, false, ack_sync);
        target := X_IDLE;
      endif;
    endswitch;
  endif;

  -- Synchronisers of this domain
  sample(req_sync, req, late_req);
  sample(xrst_sync, xpin_low > 0, late_xrst);
  if was != in_xreset() then
    xrst_seen.fresh := true;
  endif;

  -- Requests in flight when the xclk reset starts
  if !was & in_xreset() then
    for x : Tag do
      if is_live(x) then
        transfer[x].stale_x := true;
        transfer[x].must_ok := false;
      endif;
    end;
  endif;
end;

-- ============================================================================
-- Start states, from power-on reset with unknown synchroniser stages
-- ============================================================================

ruleset r1 : boolean; r2 : boolean; a1 : boolean; a2 : boolean;
        x1 : boolean; x2 : boolean do
  startstate "power on"
  begin
    tick     := 0;
    x_done   := false;
    h_done   := false;
    xpin_low := RESET_TICKS;
    hpin_low := RESET_TICKS;
    xrst_sync.s1 := true;
    xrst_sync.s2 := true;
    xrst_sync.fresh := false;
    hrst_sync.s1 := true;
    hrst_sync.s2 := true;
    hrst_sync.fresh := false;

    host  := H_READY;
    req   := false;
    stall := 0;
    undefine hold;
    undefine pend;
    ack_sync.s1  := a1;
    ack_sync.s2  := a2;
    ack_sync.fresh := true;
    xrst_seen.s1 := x1;
    xrst_seen.s2 := x2;
    xrst_seen.fresh := true;

    target := X_IDLE;
    ack    := false;
    undefine xtag;
    undefine left;
    req_sync.s1 := r1;
    req_sync.s2 := r2;
    req_sync.fresh := true;

    for t : Tag do
      undefine transfer[t];
    end;
    since_x := 0;
  end;
end;

-- ============================================================================
-- Edges of one tick, in either order when they meet, then the reset pins
-- ============================================================================

ruleset late_req : boolean; late_xrst : boolean; finish : boolean do
  rule "xclk edge"
    x_edge() & !x_done &
    (!late_req | req_sync.fresh) &
    (!late_xrst | xrst_sync.fresh) &
    (!finish | (target = X_EXEC & !in_xreset() & left > 0))
  ==>
  begin
    xclk_edge(late_req, late_xrst, finish);
    x_done := true;
  end;
end;

ruleset offer : boolean; late_ack : boolean; late_seen : boolean;
        late_hrst : boolean do
  rule "hclk edge"
    h_edge() & !h_done &
    (!offer | (host = H_READY & !in_hreset())) &
    (!late_ack | ack_sync.fresh) &
    (!late_seen | xrst_seen.fresh) &
    (!late_hrst | hrst_sync.fresh)
  ==>
  begin
    hclk_edge(offer, late_ack, late_seen, late_hrst);
    h_done := true;
  end;
end;

-- A pin changes just after the edges of its tick. Ticks with no edge add no
-- new ordering, so the pins fall only at edge ticks.
ruleset xdrop : boolean; hdrop : boolean do
  rule "tick"
    (x_done | !x_edge()) & (h_done | !h_edge()) &
    (!xdrop | (xpin_low = 0 & (x_edge() | h_edge()))) &
    (!hdrop | (hpin_low = 0 & (x_edge() | h_edge())))
  ==>
  begin
    if xpin_low > 0 then
      xpin_low := xpin_low - 1;
      if xpin_low = 0 then
        xrst_sync.fresh := true;
        since_x := 0;
      endif;
    endif;
    if xdrop then
      xpin_low := RESET_TICKS;
      xrst_sync.fresh := true;
      since_x := 0;
    endif;

    if hpin_low > 0 then
      hpin_low := hpin_low - 1;
      if hpin_low = 0 then
        hrst_sync.fresh := true;
      endif;
    endif;
    if hdrop then
      hpin_low := RESET_TICKS;
      hrst_sync.fresh := true;
    endif;

    collect();
    x_done := false;
    h_done := false;
    tick := (tick + 1) % PERIOD;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "acknowledge only after an execution"
  ack -> target = X_ACK;

liveness "the AHB side can always return to ready"
  host = H_READY & !req & !ack_sync.s2;

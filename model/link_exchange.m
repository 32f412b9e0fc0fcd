-- ============================================================================
-- link_exchange.m
-- Cube-link exchange between two boards
-- ============================================================================
--
-- Two boards share one xclk and one cube link in each direction. Every rule
-- is one xclk edge of both boards, with the commands, lnk_start, match flags
-- and resets of that edge chosen freely. The send pipeline has one stage
-- instead of four, so the read delay is 3 + RX_WAIT, which keeps the earliest
-- read edge of a word on a cable of no latency. The value write follows the
-- last read by one edge instead of three, which keeps it below ALIGN_DEPTH as
-- in the design. The model leaves out the other three dimensions, schedules
-- of 0 steps, the word data, software's view of the sticky bits, and resets
-- longer than one edge, whose further edges repeat the same state.

const
  ALIGN_DEPTH : 2;
  STEPS       : 3;
  SEND_LAT    : 1;
  READ_BASE   : SEND_LAT + 2;
  WRITE_LAT   : 1;
  WAIT_MAX    : 3;
  CABLE_MAX   : 3;
  SCHEDULES   : 4;
  EDGE_MAX    : READ_BASE + WAIT_MAX + STEPS + WRITE_LAT;

  -- Link inputs accept words in the ready state too
  READY_IS_OPEN      : false;

  -- Completion empties the input registers and alignment buffers
  FLUSH_WHEN_CLOSED  : true;

  -- lnk_start waits until no word of an earlier schedule is on a cable
  START_AFTER_FLIGHT : true;

type
  Board   : 0..1;
  Sched   : scalarset(SCHEDULES);
  Step    : 0..STEPS - 1;
  Edge    : 0..EDGE_MAX;
  Wait    : 0..WAIT_MAX;
  Latency : 0..CABLE_MAX;
  Phase   : enum { IDLE, READY, RUNNING, FROZEN };
  Command : enum { NOP, OPEN, ABORT, RESET, RETUNE };

  Word : record
    vld   : boolean;
    sched : Sched;
    step  : Step;
  end;

  Unit : record
    phase    : Phase;
    edge     : Edge;
    hit      : boolean;
    wait     : Wait;
    inreg    : Word;
    fifo     : array [0..ALIGN_DEPTH - 1] of Word;
    used     : 0..ALIGN_DEPTH;
    sched    : Sched;
    missing  : boolean;
    overflow : boolean;
    clean    : boolean;
    done_ok  : boolean;
  end;

var
  unit    : array [Board] of Unit;
  cable   : array [Board] of array [1..CABLE_MAX] of Word;
  latency : array [Board] of Latency;

-- ============================================================================
-- Functions
-- ============================================================================

function peer(i : Board) : Board;
begin
  return 1 - i;
end;

procedure clear_word(var w : Word);
begin
  w.vld := false;
  undefine w.sched;
  undefine w.step;
end;

procedure empty_input(var u : Unit);
begin
  clear_word(u.inreg);
  for j : 0..ALIGN_DEPTH - 1 do
    clear_word(u.fifo[j]);
  end;
  u.used := 0;
end;

procedure go_idle(var u : Unit);
begin
  u.phase := IDLE;
  u.hit   := false;
  undefine u.edge;
  undefine u.sched;
  undefine u.missing;
  undefine u.overflow;
  undefine u.clean;
end;

function read_delay(i : Board) : 0..READ_BASE + WAIT_MAX;
begin
  return READ_BASE + unit[i].wait;
end;

function done_edge(i : Board) : 0..EDGE_MAX;
begin
  return read_delay(i) + STEPS + WRITE_LAT;
end;

-- Word on the link output in the present cycle
function tx_word(i : Board) : Word;
var
  w : Word;
begin
  clear_word(w);
  if unit[i].phase = RUNNING then
    if unit[i].edge >= SEND_LAT + 1 & unit[i].edge <= STEPS + SEND_LAT then
      w.vld   := true;
      w.sched := unit[i].sched;
      w.step  := unit[i].edge - SEND_LAT - 1;
    endif;
  endif;
  return w;
end;

-- Word at the input register of board i at the coming edge
function arriving(i : Board) : Word;
var
  s : Board;
begin
  s := peer(i);
  if latency[s] = 0 then
    return tx_word(s);
  endif;
  return cable[s][latency[s]];
end;

function sends_again(i : Board) : boolean;
begin
  if unit[i].phase != RUNNING then
    return false;
  endif;
  return unit[i].edge <= STEPS + SEND_LAT;
end;

function cable_empty(s : Board) : boolean;
begin
  for j : 1..CABLE_MAX do
    if j <= latency[s] & cable[s][j].vld then
      return false;
    endif;
  end;
  return true;
end;

function cables_empty() : boolean;
begin
  return cable_empty(0) & cable_empty(1);
end;

-- Software writes OPEN only after every peer has stopped sending, which
-- matters only while the ready state takes words
function may_open(i : Board) : boolean;
begin
  if unit[i].phase != IDLE then
    return false;
  endif;
  if READY_IS_OPEN then
    return !sends_again(peer(i));
  endif;
  return true;
end;

-- The system gives lnk_start once per schedule, after every running board
-- has finished, though a board may still miss it
function may_start() : boolean;
begin
  for i : Board do
    if unit[i].phase = RUNNING | unit[i].phase = FROZEN then
      return false;
    endif;
  end;
  if START_AFTER_FLIGHT & !cables_empty() then
    return false;
  endif;
  return unit[0].phase = READY | unit[1].phase = READY;
end;

function reads_now(i : Board) : boolean;
begin
  if unit[i].phase != RUNNING | unit[i].hit then
    return false;
  endif;
  return unit[i].edge >= read_delay(i) & unit[i].edge < read_delay(i) + STEPS;
end;

-- A match flag loads only with a valid pointer or a valid read
function flag_can_load(i : Board) : boolean;
begin
  if unit[i].phase != RUNNING | unit[i].hit then
    return false;
  endif;
  if unit[i].edge < STEPS then
    return true;
  endif;
  return reads_now(i) & (unit[i].used > 0 | unit[i].inreg.vld);
end;

function command_allowed(i : Board; c : Command) : boolean;
begin
  switch c
  case NOP:
    return true;
  case OPEN:
    return may_open(i);
  case RETUNE:
    return unit[i].phase = IDLE;
  case ABORT:
    return unit[i].phase != IDLE;
  case RESET:
    return true;
  endswitch;
  return false;
end;

function sched_in_use(x : Sched) : boolean;
begin
  for i : Board do
    if !isundefined(unit[i].sched) then
      if unit[i].sched = x then
        return true;
      endif;
    endif;
    if unit[i].inreg.vld & unit[i].inreg.sched = x then
      return true;
    endif;
    for j : 0..ALIGN_DEPTH - 1 do
      if unit[i].fifo[j].vld & unit[i].fifo[j].sched = x then
        return true;
      endif;
    end;
    for j : 1..CABLE_MAX do
      if cable[i][j].vld & cable[i][j].sched = x then
        return true;
      endif;
    end;
  end;
  return false;
end;

-- ============================================================================
-- One edge of one board
-- ============================================================================

procedure edge_unit(i : Board; c : Command; match : boolean; start : boolean;
                    both_start : boolean; var fresh : Sched; arrive : Word;
                    var disturbed : boolean);
var
  u          : Unit;
  open       : boolean;
  freezing   : boolean;
  took_inreg : boolean;
  aw_vld     : boolean;
  w          : Word;
  k          : 0..STEPS;
  late       : boolean;
  early      : boolean;
begin
  u := unit[i];
  u.done_ok := false;

  -- Reset and abort
  if c = RESET then
    if u.phase != IDLE then
      disturbed := true;
    endif;
    go_idle(u);
    empty_input(u);
    u.wait := 0;
    unit[i] := u;
    return;
  endif;

  if c = ABORT then
    disturbed := true;
    go_idle(u);
    empty_input(u);
    unit[i] := u;
    return;
  endif;

  open       := u.phase = RUNNING | u.phase = FROZEN | (READY_IS_OPEN & u.phase = READY);
  freezing   := u.phase = RUNNING & u.hit;
  took_inreg := false;
  aw_vld     := false;

  -- Read side
  if reads_now(i) then
    k := u.edge - read_delay(i);
    clear_word(w);
    if u.used > 0 then
      w := u.fifo[0];
      for j : 0..ALIGN_DEPTH - 2 do
        u.fifo[j] := u.fifo[j + 1];
      end;
      clear_word(u.fifo[ALIGN_DEPTH - 1]);
      u.used := u.used - 1;
    elsif u.inreg.vld then
      w := u.inreg;
      took_inreg := true;
    endif;
    if w.vld then
      aw_vld := true;
      assert w.sched = u.sched "word of an earlier schedule is read";
      if !u.missing & !u.overflow then
        assert w.step = k "word read at the wrong step with no error flag";
      endif;
    else
      u.missing := true;
    endif;
  endif;

  -- Write side, which keeps running while frozen
  if open & u.inreg.vld & !took_inreg then
    if u.used < ALIGN_DEPTH then
      u.fifo[u.used] := u.inreg;
      u.used := u.used + 1;
    else
      u.overflow := true;
    endif;
  endif;

  -- Input register
  clear_word(u.inreg);
  if open & arrive.vld then
    if u.phase = READY then
      error "word reaches a board in the ready state";
    endif;
    assert arrive.sched = u.sched "word of another schedule reaches an open input";
    u.inreg := arrive;
  endif;

  -- Schedule state
  switch u.phase
  case IDLE:
    if c = OPEN then
      u.phase := READY;
    elsif c = RETUNE then
      u.wait := (u.wait + 1) % (WAIT_MAX + 1);
    endif;

  case READY:
    if start then
      u.phase    := RUNNING;
      u.edge     := 0;
      u.hit      := false;
      u.sched    := fresh;
      u.missing  := false;
      u.overflow := false;
      u.clean    := both_start;
    endif;

  case RUNNING:
    if freezing then
      u.phase := FROZEN;
      disturbed := true;
    else
      u.edge := u.edge + 1;
      if u.edge = done_edge(i) then
        if u.clean then
          late  := latency[peer(i)] > u.wait;
          early := u.wait > latency[peer(i)] + ALIGN_DEPTH;
          -- Every word dropped at a full buffer leaves one read empty at
          -- the end of the dimension, so an early link also sets RX_MISSING.
          assert u.missing = (late | early) "RX_MISSING differs from the cable rule";
          assert u.overflow = early "RX_OVERFLOW differs from the cable rule";
          u.done_ok := !u.missing & !u.overflow;
        endif;
        go_idle(u);
        if FLUSH_WHEN_CLOSED then
          empty_input(u);
        endif;
      else
        u.hit := match & ((u.edge >= 1 & u.edge <= STEPS) | aw_vld);
      endif;
    endif;

  case FROZEN:
  endswitch;

  unit[i] := u;
end;

-- ============================================================================
-- Start states, one for each pair of cable latencies
-- ============================================================================

ruleset l0 : Latency; l1 : Latency do
  startstate "power on"
  begin
    for i : Board do
      go_idle(unit[i]);
      empty_input(unit[i]);
      unit[i].wait    := 0;
      unit[i].done_ok := false;
      for j : 1..CABLE_MAX do
        clear_word(cable[i][j]);
      end;
    end;
    latency[0] := l0;
    latency[1] := l1;
  end;
end;

-- ============================================================================
-- Exchange clock edge
-- ============================================================================

ruleset c0 : Command; c1 : Command; m0 : boolean; m1 : boolean; start : boolean do
  rule "xclk edge"
    command_allowed(0, c0) & command_allowed(1, c1) &
    (!m0 | flag_can_load(0)) & (!m1 | flag_can_load(1)) &
    (!start | may_start())
  ==>
  var
    arrive     : array [Board] of Word;
    sent       : array [Board] of Word;
    starting   : array [Board] of boolean;
    both_start : boolean;
    fresh      : Sched;
    found      : boolean;
    disturbed  : boolean;
  begin
    -- Words crossing the cables at this edge
    for i : Board do
      arrive[i] := arriving(i);
      sent[i]   := tx_word(i);
    end;

    -- New schedule number for the boards that start
    starting[0] := start & unit[0].phase = READY & c0 != RESET & c0 != ABORT;
    starting[1] := start & unit[1].phase = READY & c1 != RESET & c1 != ABORT;
    both_start  := starting[0] & starting[1];
    undefine fresh;
    if starting[0] | starting[1] then
      found := false;
      for x : Sched do
        if !found & !sched_in_use(x) then
          fresh := x;
          found := true;
        endif;
      end;
      assert found "no free schedule number";
    endif;

    -- Cables
    for s : Board do
      for j := CABLE_MAX to 2 by -1 do
        if j <= latency[s] then
          cable[s][j] := cable[s][j - 1];
        endif;
      end;
      if latency[s] >= 1 then
        cable[s][1] := sent[s];
      endif;
    end;

    -- Boards
    disturbed := false;
    edge_unit(0, c0, m0, start, both_start, fresh, arrive[0], disturbed);
    edge_unit(1, c1, m1, start, both_start, fresh, arrive[1], disturbed);
    if disturbed then
      for i : Board do
        if unit[i].phase = RUNNING | unit[i].phase = FROZEN then
          unit[i].clean := false;
        endif;
      end;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "schedule ends at its completion edge"
  forall i : Board do
    unit[i].phase = RUNNING -> unit[i].edge < done_edge(i)
  end;

invariant "buffer count matches its entries"
  forall i : Board do
    forall j : 0..ALIGN_DEPTH - 1 do
      unit[i].fifo[j].vld = (j < unit[i].used)
    end
  end;

liveness "board 0 can always finish a clean exchange"
  unit[0].done_ok;

liveness "board 1 can always finish a clean exchange"
  unit[1].done_ok;

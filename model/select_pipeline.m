-- SIZES
const
  LINKS      : 2;      -- links on the port, an x8 (0) and an x4 (1)
  ENTRIES    : 3;      -- receive descriptor entries per link
  X4_ENTRIES : 2;      -- entries the x4 link fills
  MAX_LINES  : 2;
  POOL       : 4;      -- outbound line credits of the port
  RESERVE    : 2;      -- completion reserve, 0 in A0 and 2 in B0
  DRAIN      : 16;     -- cycles left alone in which every complete TLP must leave

-- TYPES
type
  link_t   : 0..LINKS-1;
  entry_t  : scalarset(ENTRIES);
  rank_t   : 0..ENTRIES-1;
  lines_t  : 1..MAX_LINES;
  line_t   : 0..MAX_LINES-1;
  credit_t : 0..POOL;
  slot_t   : 0..3;
  class_t  : enum { POSTED, NONPOSTED, COMPLETION };

  -- Descriptor event of one cycle. A name ending in OPEN allocates a TLP that
  -- completes in a later cycle, the others complete in the cycle they arrive.
  event_t  : enum { IDLE, COMPLETE, P1, P2_OPEN, P1_RO, NP1, CPL1 };

  descriptor_t : record
    valid    : boolean;
    complete : boolean;
    queued   : boolean;  -- from allocation until dequeue
    class    : class_t;
    ro       : boolean;
    lines    : lines_t;
    rank     : rank_t;   -- ghost, place in arrival order among valid entries
  end;

  link_state_t : record
    entry     : array [entry_t] of descriptor_t;
    dep       : array [entry_t] of array [entry_t] of boolean;
    age       : array [entry_t] of array [entry_t] of boolean;   -- row older than column
    open      : boolean;  -- a TLP is being received
    open_slot : entry_t;
    cur_valid : boolean;
    cur_entry : entry_t;
    cur_line  : line_t;   -- next line to grant
  end;

  port_t : record
    link       : array [link_t] of link_state_t;
    credits    : credit_t;
    owed       : credit_t;   -- ghost, credits held by the mesh
    grant_slot   : slot_t;   -- first slot the line grant looks at
    dequeue_slot : slot_t;   -- first slot the dequeue rotation looks at
  end;

-- STATE
var
  port : port_t;

-- EVENTS
function event_class(e : event_t) : class_t;
begin
  switch e
  case NP1:  return NONPOSTED;
  case CPL1: return COMPLETION;
  else       return POSTED;
  endswitch;
end;

function event_lines(e : event_t) : lines_t;
begin
  if e = P2_OPEN then
    return 2;
  endif;
  return 1;
end;

function event_completes(e : event_t) : boolean;
begin
  return e != P2_OPEN;
end;

function valid_count(var s : link_state_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if s.entry[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- The x8 link receives one-line TLPs in one beat and two-line posted writes
-- over several cycles. The x4 link carries one-beat posted writes and
-- completions. IDLE is offered once, on the x8 link.
function event_allowed(var p : port_t; l : link_t; e : event_t) : boolean;
begin
  switch e
  case IDLE:
    return l = 0;
  case COMPLETE:
    return p.link[l].open;
  case P1, CPL1:
    return !p.link[l].open & valid_count(p.link[l]) < (l = 0 ? ENTRIES : X4_ENTRIES);
  else
    return l = 0 & !p.link[l].open & valid_count(p.link[l]) < ENTRIES;
  endswitch;
end;

-- SLOTS
-- Slots 0 and 1 belong to the x8 link and slot 2 to the x4 link. Slot 3 belongs
-- to an x4 link of the other port, so it is always passed on.
function slot_owner(s : slot_t) : 0..LINKS;
begin
  switch s
  case 0, 1: return 0;
  case 2:    return 1;
  else       return LINKS;
  endswitch;
end;

-- ORDERING RULE
-- Later TLP i may pass earlier TLP j.
function may_pass(i_class : class_t; i_ro : boolean; j_class : class_t) : boolean;
begin
  switch j_class
  case POSTED:     return i_class != NONPOSTED & i_ro;
  case NONPOSTED:  return i_class != NONPOSTED;
  case COMPLETION: return i_class != COMPLETION;
  endswitch;
end;

-- SELECT
function eligible(var p : port_t; l : link_t; e : entry_t) : boolean;
begin
  if !(p.link[l].entry[e].valid & p.link[l].entry[e].queued & p.link[l].entry[e].complete) then
    return false;
  endif;
  for f : entry_t do
    if p.link[l].entry[f].valid & p.link[l].entry[f].queued & p.link[l].dep[e][f] then
      return false;
    endif;
  endfor;
  if p.link[l].entry[e].class = COMPLETION then
    return p.credits >= p.link[l].entry[e].lines;
  endif;
  return p.credits >= p.link[l].entry[e].lines + RESERVE;
end;

-- Free entries hold no defined field, so any of them can be taken.
function free_entry(var s : link_state_t) : entry_t;
begin
  for e : entry_t do
    if !s.entry[e].valid then
      return e;
    endif;
  endfor;
  error "allocation with no free entry";
end;

-- ENTRY UPDATES
procedure release(var s : link_state_t; e : entry_t);
begin
  for f : entry_t do
    if s.entry[f].valid & s.entry[f].rank > s.entry[e].rank then
      s.entry[f].rank := s.entry[f].rank - 1;
    endif;
  endfor;
  s.entry[e].valid := false;
  undefine s.entry[e].complete;
  undefine s.entry[e].queued;
  undefine s.entry[e].class;
  undefine s.entry[e].ro;
  undefine s.entry[e].lines;
  undefine s.entry[e].rank;
  for f : entry_t do
    undefine s.dep[e][f];
    undefine s.age[e][f];
    undefine s.age[f][e];
  endfor;
end;

-- Entry n was free at the start of the cycle, so an entry freed in this cycle
-- is not reused before the next. The new row is taken against the entries
-- still queued after this cycle's dequeue. A bit set on the entry dequeued in
-- the same cycle would never be cleared, and would stall the new entry behind
-- whatever later reuses that entry.
procedure allocate(var s : link_state_t; n : entry_t; e : event_t);
begin
  for f : entry_t do
    if f != n & s.entry[f].valid then
      s.dep[n][f] := !may_pass(event_class(e), e = P1_RO, s.entry[f].class) & s.entry[f].queued;
      s.age[f][n] := true;
      s.age[n][f] := false;
    else
      s.dep[n][f] := false;
    endif;
  endfor;

  s.entry[n].rank := valid_count(s);
  s.entry[n].valid := true;
  s.entry[n].complete := event_completes(e);
  s.entry[n].queued := true;
  s.entry[n].class := event_class(e);
  s.entry[n].ro := e = P1_RO;
  s.entry[n].lines := event_lines(e);

  if !event_completes(e) then
    s.open := true;
    s.open_slot := n;
  endif;
end;

-- CYCLE
procedure clock(var p : port_t; event_link : link_t; event : event_t; pulse : boolean;
                stall0 : boolean; stall1 : boolean);
var
  before    : port_t;
  elig      : array [link_t] of array [entry_t] of boolean;
  found     : array [link_t] of boolean;
  cand      : array [link_t] of entry_t;
  request   : array [link_t] of boolean;
  granted   : 0..LINKS;
  taker     : 0..LINKS;
  slot      : slot_t;
  e         : entry_t;
  debit     : 0..MAX_LINES;
begin
  before := p;

  -- candidate per link, the oldest eligible entry by the age matrix
  for l : link_t do
    found[l] := false;
    for e : entry_t do
      elig[l][e] := eligible(before, l, e);
    endfor;
    for e : entry_t do
      if elig[l][e] & forall f : entry_t do f = e | !elig[l][f] | before.link[l].age[e][f] end then
        found[l] := true;
        cand[l] := e;
      endif;
    endfor;

    -- checked against arrival order
    if found[l] then
      for f : entry_t do
        if f != cand[l] & before.link[l].entry[f].valid then
          if before.link[l].entry[f].rank < before.link[l].entry[cand[l]].rank
             & before.link[l].entry[f].queued then
            assert may_pass(before.link[l].entry[cand[l]].class, before.link[l].entry[cand[l]].ro,
                            before.link[l].entry[f].class) "candidate passes an older TLP it may not pass";
          endif;
          if elig[l][f] then
            assert before.link[l].entry[f].rank > before.link[l].entry[cand[l]].rank
                   "candidate is not the oldest eligible entry";
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- line grant, weighted round robin over the four slots
  request[0] := before.link[0].cur_valid & !stall0;
  request[1] := before.link[1].cur_valid & !stall1;
  granted := LINKS;
  slot := before.grant_slot;
  for step : 0..3 do
    if granted = LINKS & slot_owner(slot) < LINKS then
      if request[slot_owner(slot)] then
        granted := slot_owner(slot);
        p.grant_slot := (slot + 1) % 4;
      endif;
    endif;
    slot := (slot + 1) % 4;
  endfor;

  if granted < LINKS then
    e := before.link[granted].cur_entry;
    if before.link[granted].cur_line = before.link[granted].entry[e].lines - 1 then
      release(p.link[granted], e);
      p.link[granted].cur_valid := false;
      undefine p.link[granted].cur_entry;
      undefine p.link[granted].cur_line;
    else
      p.link[granted].cur_line := before.link[granted].cur_line + 1;
    endif;
  endif;

  -- dequeue, at most one per port, rotating over the grant slots
  -- A link whose last line is granted in this cycle already shows an empty
  -- current register in p.
  taker := LINKS;
  slot := before.dequeue_slot;
  for step : 0..3 do
    if taker = LINKS & slot_owner(slot) < LINKS then
      if found[slot_owner(slot)] & !p.link[slot_owner(slot)].cur_valid then
        taker := slot_owner(slot);
        p.dequeue_slot := (slot + 1) % 4;
      endif;
    endif;
    slot := (slot + 1) % 4;
  endfor;

  -- Slot 3 never requests on this port, so a pointer on it searches exactly
  -- as one on slot 0. Both pointers store it as 0 to save states.
  if p.grant_slot = 3 then
    p.grant_slot := 0;
  endif;
  if p.dequeue_slot = 3 then
    p.dequeue_slot := 0;
  endif;

  debit := 0;
  if taker < LINKS then
    e := cand[taker];
    assert !p.link[taker].cur_valid "dequeue into a busy current register";
    p.link[taker].cur_valid := true;
    p.link[taker].cur_entry := e;
    p.link[taker].cur_line := 0;
    p.link[taker].entry[e].queued := false;
    debit := before.link[taker].entry[e].lines;
    for f : entry_t do
      if p.link[taker].entry[f].valid then
        p.link[taker].dep[f][e] := false;
      endif;
    endfor;
  endif;

  -- credits
  assert p.credits >= debit "credit count below zero";
  p.credits := p.credits - debit;
  p.owed := p.owed + debit;
  if pulse then
    assert p.credits < POOL "credit count above the pool";
    p.credits := p.credits + 1;
    p.owed := p.owed - 1;
  endif;

  -- ingress
  if event = COMPLETE then
    p.link[event_link].entry[before.link[event_link].open_slot].complete := true;
    p.link[event_link].open := false;
    undefine p.link[event_link].open_slot;
  elsif event != IDLE then
    allocate(p.link[event_link], free_entry(before.link[event_link]), event);
  endif;
end;

ruleset event_link : link_t; event : event_t; pulse : boolean; stall0 : boolean; stall1 : boolean do
  rule "clock"
    (!pulse | port.owed > 0)
    & (!stall0 | port.link[0].cur_valid) & (!stall1 | port.link[1].cur_valid)
    & event_allowed(port, event_link, event)
  ==>
  begin
    clock(port, event_link, event, pulse, stall0, stall1);
  end;
end;

-- RESET
startstate "after reset"
begin
  for l : link_t do
    for e : entry_t do
      port.link[l].entry[e].valid := false;
      undefine port.link[l].entry[e].complete;
      undefine port.link[l].entry[e].queued;
      undefine port.link[l].entry[e].class;
      undefine port.link[l].entry[e].ro;
      undefine port.link[l].entry[e].lines;
      undefine port.link[l].entry[e].rank;
      for f : entry_t do
        undefine port.link[l].dep[e][f];
        undefine port.link[l].age[e][f];
      endfor;
    endfor;
    port.link[l].open := false;
    undefine port.link[l].open_slot;
    port.link[l].cur_valid := false;
    undefine port.link[l].cur_entry;
    undefine port.link[l].cur_line;
  endfor;
  port.credits := POOL;
  port.owed := 0;
  port.grant_slot := 0;
  port.dequeue_slot := 0;
end;

-- DRAIN CHECK
function waiting(var p : port_t) : boolean;
begin
  return exists l : link_t do exists e : entry_t do
    p.link[l].entry[e].valid & p.link[l].entry[e].complete
  end end;
end;

-- Runs the port on from the given state with no new TLP, no stall and a
-- credit back in every cycle that one is owed.
function drains(p : port_t) : boolean;
var q : port_t;
begin
  q := p;
  for cycle : 1..DRAIN do
    if !waiting(q) then
      return true;
    endif;
    clock(q, 0, IDLE, q.owed > 0, false, false);
  endfor;
  return !waiting(q);
end;

-- PROPERTIES
invariant "age matrix orders the valid entries as they arrived"
  forall l : link_t do forall e : entry_t do forall f : entry_t do
    e = f | !port.link[l].entry[e].valid | !port.link[l].entry[f].valid
    | (port.link[l].age[e][f] = (port.link[l].entry[e].rank < port.link[l].entry[f].rank)
       & port.link[l].age[e][f] != port.link[l].age[f][e])
  end end end;

invariant "ranks are distinct"
  forall l : link_t do forall e : entry_t do forall f : entry_t do
    e = f | !port.link[l].entry[e].valid | !port.link[l].entry[f].valid
    | port.link[l].entry[e].rank != port.link[l].entry[f].rank
  end end end;

invariant "dependencies only on older queued entries"
  forall l : link_t do forall e : entry_t do forall f : entry_t do
    !port.link[l].entry[e].valid | !port.link[l].dep[e][f]
    | (port.link[l].entry[f].valid & port.link[l].entry[f].queued
       & port.link[l].entry[f].rank < port.link[l].entry[e].rank)
  end end end;

invariant "credits conserved"
  port.credits + port.owed = POOL;

invariant "current register holds the one dequeued entry"
  forall l : link_t do
    (port.link[l].cur_valid
     & port.link[l].entry[port.link[l].cur_entry].valid
     & !port.link[l].entry[port.link[l].cur_entry].queued
     & port.link[l].cur_line < port.link[l].entry[port.link[l].cur_entry].lines)
    | (!port.link[l].cur_valid
       & forall e : entry_t do !port.link[l].entry[e].valid | port.link[l].entry[e].queued end)
  end;

invariant "complete TLPs leave when the port is left alone"
  drains(port);

-- SIZES
const
  LINKS      : 2;      -- links on the port
  ENTRIES    : 2;      -- receive descriptor entries per link
  TLPS       : 3;      -- TLPs each link sends in one run
  MAX_LINES  : 2;
  POOL       : 4;      -- outbound line credits the mesh grants the port
  RESERVE    : 0;      -- completion reserve, 0 in A0 and 2 in B0
  MESH_HOLDS : true;   -- the mesh may keep non-posted credits while it waits
  INITS      : 1;      -- PORT_INIT writes in one run

-- TYPES
type
  link_t    : 0..LINKS-1;
  slot_t    : 0..ENTRIES-1;
  fill_t    : 0..ENTRIES;
  sent_t    : 0..TLPS;
  lines_t   : 1..MAX_LINES;
  line_t    : 0..MAX_LINES-1;
  credit_t  : 0..POOL;
  class_t   : enum { POSTED, NONPOSTED, COMPLETION };
  init_t    : enum { RUN, DRAIN, REQUEST, RELEASE };

  tlp_t : record
    class   : class_t;
    ro      : boolean;
    lines   : lines_t;
    awaited : boolean;   -- completion of the mesh's own read
  end;

  current_t : record
    busy : boolean;
    tlp  : tlp_t;
    line : line_t;       -- next line to send
  end;

  assembly_t : record
    busy : boolean;
    line : line_t;       -- next line expected
  end;

-- STATE
var
  -- links
  sent         : array [link_t] of sent_t;
  awaited_sent : boolean;

  -- block, per link the entries not yet dequeued, oldest first
  queue        : array [link_t] of array [slot_t] of tlp_t;
  queued       : array [link_t] of fill_t;
  current      : array [link_t] of current_t;
  credits      : credit_t;
  init_state   : init_t;
  init_runs    : 0..INITS;
  init_req     : boolean;

  -- mesh
  assembly     : array [link_t] of assembly_t;
  delivered    : array [link_t] of sent_t;
  buffered_np  : credit_t;   -- received non-posted lines not yet released
  buffered     : credit_t;   -- other received lines not yet released
  holding      : boolean;
  awaited_done : boolean;
  regrant      : credit_t;   -- credits the mesh still has to grant
  init_ack     : boolean;

-- ORDERING AND CREDIT RULES
function may_pass(later : tlp_t; earlier : tlp_t) : boolean;
begin
  switch earlier.class
  case POSTED:
    return later.class != NONPOSTED & later.ro;
  case NONPOSTED:
    return later.class != NONPOSTED;
  case COMPLETION:
    return later.class != COMPLETION;
  endswitch;
end;

function credit_ok(t : tlp_t) : boolean;
begin
  if t.class = COMPLETION then
    return credits >= t.lines;
  endif;
  return credits >= t.lines + RESERVE;
end;

function eligible(l : link_t; p : slot_t) : boolean;
begin
  if !credit_ok(queue[l][p]) then
    return false;
  endif;
  for q : slot_t do
    if q < p & !may_pass(queue[l][p], queue[l][q]) then
      return false;
    endif;
  endfor;
  return true;
end;

function occupancy(l : link_t) : fill_t;
begin
  if current[l].busy then
    return queued[l] + 1;
  endif;
  return queued[l];
end;

-- CREDIT ACCOUNTING
function lines_out() : 0..LINKS * MAX_LINES;
var total : 0..LINKS * MAX_LINES;
begin
  total := 0;
  for l : link_t do
    if current[l].busy then
      total := total + current[l].tlp.lines - current[l].line;
    endif;
  endfor;
  return total;
end;

-- MESH SIDE OF A LINE AND A CREDIT
procedure return_credit();
begin
  if credits = POOL then
    error "credit returned beyond the pool";
  endif;
  credits := credits + 1;
end;

procedure mesh_takes(l : link_t; t : tlp_t; line : line_t);
begin
  if init_req | init_ack then
    error "line during the init handshake";
  endif;

  -- reassembly
  if line = 0 then
    if assembly[l].busy then
      error "sop inside an open TLP";
    endif;
    assembly[l].busy := true;
  else
    if !assembly[l].busy | assembly[l].line != line then
      error "line out of order";
    endif;
  endif;

  if line = t.lines - 1 then
    if delivered[l] = sent[l] then
      error "more TLPs delivered than sent";
    endif;
    delivered[l] := delivered[l] + 1;
    assembly[l].busy := false;
    undefine assembly[l].line;
    if t.awaited then
      holding := false;
      awaited_done := true;
    endif;
  else
    assembly[l].line := line + 1;
  endif;

  if t.class = NONPOSTED then
    buffered_np := buffered_np + 1;
  else
    buffered := buffered + 1;
  endif;
end;

-- LINKS
ruleset l : link_t; class : class_t; ro : boolean; lines : lines_t do
  rule "link sends a TLP"
    sent[l] < TLPS & occupancy(l) < ENTRIES & !(class = NONPOSTED & ro)
    & (l != 0 | awaited_sent | sent[l] < TLPS - 1)
  ==>
  var t : tlp_t;
  begin
    t.class := class;
    t.ro := ro;
    t.lines := lines;
    t.awaited := false;
    queue[l][queued[l]] := t;
    queued[l] := queued[l] + 1;
    sent[l] := sent[l] + 1;
  end;
end;

-- The mesh waits on one read that link 0 answers at some point of its run.
ruleset ro : boolean; lines : lines_t do
  rule "link 0 returns the awaited completion"
    !awaited_sent & sent[0] < TLPS & occupancy(0) < ENTRIES
  ==>
  var t : tlp_t;
  begin
    t.class := COMPLETION;
    t.ro := ro;
    t.lines := lines;
    t.awaited := true;
    queue[0][queued[0]] := t;
    queued[0] := queued[0] + 1;
    sent[0] := sent[0] + 1;
    awaited_sent := true;
  end;
end;

-- BLOCK
ruleset l : link_t do
  rule "dequeue the oldest eligible entry"
    init_state = RUN & !current[l].busy & exists p : slot_t do p < queued[l] & eligible(l, p) end
  ==>
  var p : slot_t;
  begin
    p := 0;
    while !eligible(l, p) do
      p := p + 1;
    end;

    -- order check
    for q : slot_t do
      if q < p then
        assert may_pass(queue[l][p], queue[l][q]) "TLP passes an older TLP it may not pass";
      endif;
    endfor;
    assert credit_ok(queue[l][p]) "dequeue without credits";

    current[l].busy := true;
    current[l].tlp := queue[l][p];
    current[l].line := 0;
    credits := credits - queue[l][p].lines;

    for q : slot_t do
      if q >= p & q + 1 < queued[l] then
        queue[l][q] := queue[l][q + 1];
      endif;
    endfor;
    queued[l] := queued[l] - 1;
    undefine queue[l][queued[l]];
  end;

  rule "send a line"
    current[l].busy
  ==>
  begin
    mesh_takes(l, current[l].tlp, current[l].line);

    if current[l].line = current[l].tlp.lines - 1 then
      current[l].busy := false;
      undefine current[l].tlp;
      undefine current[l].line;
    else
      current[l].line := current[l].line + 1;
    endif;
  end;
end;

-- PORT INIT, BLOCK SIDE
rule "software writes PORT_INIT"
  init_state = RUN & init_runs < INITS
==>
begin
  init_state := DRAIN;
  init_runs := init_runs + 1;
end;

rule "drain done, raise init_req"
  init_state = DRAIN & forall l : link_t do !current[l].busy end
==>
begin
  init_state := REQUEST;
  init_req := true;
end;

rule "block sees init_ack"
  init_ack & init_state != RELEASE
==>
begin
  if init_state != REQUEST then
    error "init_ack without init_req";
  endif;
  credits := 0;
  init_req := false;
  init_state := RELEASE;
end;

rule "block sees init_ack low"
  init_state = RELEASE & !init_ack
==>
begin
  init_state := RUN;
end;

-- MESH
rule "mesh starts waiting for its completion"
  MESH_HOLDS & !holding & !awaited_done
==>
begin
  holding := true;
end;

-- The mesh sends no pulse while init_ack is high, because a pulse in the
-- cycle the block sees the acknowledge is cleared with the count.
rule "mesh releases a line"
  !init_ack & buffered > 0
==>
begin
  buffered := buffered - 1;
  return_credit();
end;

rule "mesh releases a non-posted line"
  !init_ack & !holding & buffered_np > 0
==>
begin
  buffered_np := buffered_np - 1;
  return_credit();
end;

rule "mesh grants credits"
  !init_ack & regrant > 0
==>
begin
  regrant := regrant - 1;
  return_credit();
end;

-- PORT INIT, MESH SIDE
-- The mesh grants only its free space, because lines still in its buffer
-- return their credits when released.
rule "mesh sees init_req"
  init_req & !init_ack
==>
begin
  regrant := POOL - buffered - buffered_np;
  init_ack := true;
end;

rule "mesh sees init_req low"
  !init_req & init_ack
==>
begin
  init_ack := false;
end;

-- END OF RUN
-- Traffic is bounded and no state repeats, so every path ends. The rule below
-- lets a finished run end quietly, and any other state without an enabled rule
-- is reported as a deadlock.
rule "every TLP delivered"
  forall l : link_t do delivered[l] = TLPS end
==>
begin
end;

-- RESET
startstate "after reset"
begin
  for l : link_t do
    sent[l] := 0;
    queued[l] := 0;
    undefine queue[l];
    current[l].busy := false;
    undefine current[l].tlp;
    undefine current[l].line;
    assembly[l].busy := false;
    undefine assembly[l].line;
    delivered[l] := 0;
  endfor;
  awaited_sent := false;
  credits := POOL;
  init_state := RUN;
  init_runs := 0;
  init_req := false;
  buffered_np := 0;
  buffered := 0;
  holding := false;
  awaited_done := false;
  regrant := 0;
  init_ack := false;
end;

-- PROPERTIES
invariant "credits conserved"
  (init_req & init_ack)
  | credits + regrant + buffered + buffered_np + lines_out() = POOL;

-- Catches a deadlock as soon as nothing can move, before the links and the
-- PORT_INIT write have used up their remaining choices.
invariant "no deadlock"
  (forall l : link_t do delivered[l] = TLPS end)
  | init_state != RUN | init_req | init_ack | regrant > 0 | buffered > 0
  | (buffered_np > 0 & !holding)
  | (exists l : link_t do
       current[l].busy
       | (exists p : slot_t do p < queued[l] & eligible(l, p) end)
       | (sent[l] < TLPS & occupancy(l) < ENTRIES)
     end);

invariant "no TLP lost or repeated"
  forall l : link_t do
    sent[l] = delivered[l] + queued[l] + (current[l].busy ? 1 : 0)
  end;


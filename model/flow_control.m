-- SIZES
const
  ENTRIES         : 3;      -- descriptor entries of the link in each direction
  MAX_LINES       : 2;
  POOL            : 4;      -- outbound line credits the mesh grants the port
  RESERVE         : 0;      -- completion reserve, 0 in A0 and 2 in B0
  CREDIT_AHEAD    : 4;      -- unused credits a busy class may hold
  DEVICE_REQUESTS : 4;      -- requests the device sends in one run
  MESH_REQUESTS   : 3;      -- requests the mesh sends in one run

  -- peers
  MESH_HOLDS      : false;  -- the mesh keeps non-posted credits while a read of its own is open
  DEVICE_HOLDS    : false;  -- the device grants no non-posted credit while a read of its own is open
  COMPLETION_RO   : false;  -- the device's completions carry RO

  -- scheme, all true in revision 2
  RX_CLASSES      : true;   -- receive credits per class, else ready while an entry is free
  TX_CLASSES      : true;   -- inbound descriptor credits per class, else classless
  TX_PASSING      : true;   -- posted writes and completions pass a blocked read, else in order

-- TYPES
type
  entry_t   : 0..ENTRIES-1;
  fill_t    : 0..ENTRIES;
  lines_t   : 1..MAX_LINES;
  credit_t  : 0..POOL;
  device_t  : 0..DEVICE_REQUESTS;
  mesh_t    : 0..MESH_REQUESTS;
  class_t   : enum { POSTED, NONPOSTED, COMPLETION };

  rx_tlp_t : record
    class : class_t;
    ro    : boolean;
    lines : lines_t;
  end;

-- STATE
var
  -- receive direction, device to mesh, entries not yet dequeued, oldest first
  rx_queue      : array [entry_t] of rx_tlp_t;
  rx_queued     : fill_t;
  rx_occupied   : array [class_t] of fill_t;   -- entries of each class
  rx_out        : array [class_t] of fill_t;   -- receive credits the device holds
  credits       : credit_t;                    -- the port's outbound line credits
  mesh_np_lines : credit_t;                    -- non-posted lines the mesh has not released
  mesh_lines    : credit_t;                    -- other lines the mesh has not released

  -- transmit direction, mesh to device, oldest first
  tx_queue      : array [entry_t] of class_t;
  tx_queued     : fill_t;
  tx_occupied   : array [class_t] of fill_t;
  tx_out        : array [class_t] of fill_t;   -- descriptor credits the mesh holds
  tx_out_any    : fill_t;                      -- classless descriptor credits
  link_credit   : array [class_t] of boolean;  -- link-layer credit held by the block

  -- peers
  device_sent   : device_t;
  device_reads  : device_t;   -- device reads without their completion
  device_owes   : mesh_t;     -- completions the device owes the mesh
  mesh_sent     : mesh_t;
  mesh_reads    : mesh_t;
  mesh_owes     : device_t;

-- DESCRIPTOR POOL
-- A class may take one more credit while it holds fewer unused credits than
-- its limit, and one entry stays for each of the other classes.
function pool_allows(c : class_t; occupancy : array [class_t] of fill_t;
                     out : array [class_t] of fill_t) : boolean;
var need : 0..3 * ENTRIES + 1;
begin
  if occupancy[c] != 0 then
    if out[c] >= CREDIT_AHEAD then
      return false;
    endif;
  elsif out[c] >= 1 then
    return false;
  endif;

  need := occupancy[c] + out[c] + 1;
  for other : class_t do
    if other != c then
      if occupancy[other] + out[other] > 1 then
        need := need + occupancy[other] + out[other];
      else
        need := need + 1;
      endif;
    endif;
  endfor;
  return need <= ENTRIES;
end;

function rx_may_grant(c : class_t) : boolean;
begin
  return pool_allows(c, rx_occupied, rx_out);
end;

function tx_may_grant(c : class_t) : boolean;
begin
  return pool_allows(c, tx_occupied, tx_out);
end;

-- RECEIVE ORDERING AND CREDIT TEST
function may_pass(later : rx_tlp_t; earlier : rx_tlp_t) : boolean;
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

function credit_ok(t : rx_tlp_t) : boolean;
begin
  if t.class = COMPLETION then
    return credits >= t.lines;
  endif;
  return credits >= t.lines + RESERVE;
end;

function rx_eligible(p : entry_t) : boolean;
begin
  if p >= rx_queued | !credit_ok(rx_queue[p]) then
    return false;
  endif;
  for q : entry_t do
    if q < p & !may_pass(rx_queue[p], rx_queue[q]) then
      return false;
    endif;
  endfor;
  return true;
end;

function rx_may_send(c : class_t) : boolean;
begin
  if RX_CLASSES then
    return rx_out[c] > 0;
  endif;
  return rx_queued < ENTRIES;
end;

-- TRANSMIT ORDERING
function tx_selectable(p : entry_t) : boolean;
begin
  if p >= tx_queued | !link_credit[tx_queue[p]] then
    return false;
  endif;
  if !TX_PASSING then
    return p = 0;
  endif;
  for q : entry_t do
    if q < p & (tx_queue[q] != NONPOSTED | tx_queue[p] = NONPOSTED) then
      return false;
    endif;
  endfor;
  return true;
end;

function tx_may_send(c : class_t) : boolean;
begin
  if TX_CLASSES then
    return tx_out[c] > 0;
  endif;
  return tx_out_any > 0;
end;

-- CREDIT GRANTS
-- The block grants every credit that it may as soon as an entry changes. At
-- three entries a class may be granted only while it holds no entry and no
-- credit, so the order of the grants does not matter, and a grant given early
-- is the same as a peer that waits before it uses it.
procedure grant_credits();
begin
  for c : class_t do
    if RX_CLASSES & rx_may_grant(c) then
      rx_out[c] := rx_out[c] + 1;
    endif;
    if TX_CLASSES & tx_may_grant(c) then
      tx_out[c] := tx_out[c] + 1;
    endif;
  endfor;
  if !TX_CLASSES then
    tx_out_any := ENTRIES - tx_queued;
  endif;
end;

-- ARRIVALS
procedure rx_arrives(t : rx_tlp_t);
begin
  if rx_queued = ENTRIES then
    error "receive TLP without a free entry";
  endif;
  if RX_CLASSES then
    rx_out[t.class] := rx_out[t.class] - 1;
  endif;
  rx_queue[rx_queued] := t;
  rx_queued := rx_queued + 1;
  rx_occupied[t.class] := rx_occupied[t.class] + 1;
  grant_credits();
end;

procedure tx_arrives(c : class_t);
begin
  if tx_queued = ENTRIES then
    error "transmit TLP without a free entry";
  endif;
  if TX_CLASSES then
    tx_out[c] := tx_out[c] - 1;
  else
    tx_out_any := tx_out_any - 1;
  endif;
  tx_queue[tx_queued] := c;
  tx_queued := tx_queued + 1;
  tx_occupied[c] := tx_occupied[c] + 1;
  grant_credits();
end;

-- DEVICE
ruleset class : class_t; ro : boolean; lines : lines_t do
  rule "device sends a request"
    class != COMPLETION & !(class = NONPOSTED & ro)
    & device_sent < DEVICE_REQUESTS & rx_may_send(class)
  ==>
  var t : rx_tlp_t;
  begin
    t.class := class;
    t.ro := ro;
    t.lines := lines;
    rx_arrives(t);
    device_sent := device_sent + 1;
    if class = NONPOSTED then
      device_reads := device_reads + 1;
    endif;
  end;
end;

ruleset ro : boolean; lines : lines_t do
  rule "device returns a completion"
    device_owes > 0 & rx_may_send(COMPLETION) & (ro | !COMPLETION_RO)
  ==>
  var t : rx_tlp_t;
  begin
    t.class := COMPLETION;
    t.ro := ro;
    t.lines := lines;
    rx_arrives(t);
    device_owes := device_owes - 1;
  end;
end;

-- The device takes every TLP at once and grants the next credit of its class.
ruleset c : class_t do
  rule "device grants a link-layer credit"
    !link_credit[c] & !(c = NONPOSTED & DEVICE_HOLDS & device_reads > 0)
  ==>
  begin
    link_credit[c] := true;
  end;
end;

-- BLOCK, RECEIVE
rule "block dequeues the oldest eligible entry"
  exists p : entry_t do rx_eligible(p) end
==>
var p : entry_t;
var t : rx_tlp_t;
begin
  p := 0;
  while !rx_eligible(p) do
    p := p + 1;
  end;
  t := rx_queue[p];

  -- order and credit check
  for q : entry_t do
    if q < p then
      assert may_pass(t, rx_queue[q]) "receive TLP passes an older TLP it may not pass";
    endif;
  endfor;
  assert credit_ok(t) "dequeue without credits";

  -- The lines go to the mesh, and the entry is free once the last one is granted.
  credits := credits - t.lines;
  for q : entry_t do
    if q >= p & q + 1 < rx_queued then
      rx_queue[q] := rx_queue[q + 1];
    endif;
  endfor;
  rx_queued := rx_queued - 1;
  undefine rx_queue[rx_queued];
  rx_occupied[t.class] := rx_occupied[t.class] - 1;
  grant_credits();

  -- mesh
  switch t.class
  case NONPOSTED:
    mesh_np_lines := mesh_np_lines + t.lines;
    mesh_owes := mesh_owes + 1;
  case COMPLETION:
    if mesh_reads = 0 then
      error "completion without a read";
    endif;
    mesh_lines := mesh_lines + t.lines;
    mesh_reads := mesh_reads - 1;
  else
    mesh_lines := mesh_lines + t.lines;
  endswitch;
end;

-- MESH
rule "mesh releases a line"
  mesh_lines > 0
==>
begin
  mesh_lines := mesh_lines - 1;
  credits := credits + 1;
end;

rule "mesh releases a non-posted line"
  mesh_np_lines > 0 & !(MESH_HOLDS & mesh_reads > 0)
==>
begin
  mesh_np_lines := mesh_np_lines - 1;
  credits := credits + 1;
end;

ruleset class : class_t do
  rule "mesh sends a request"
    class != COMPLETION & mesh_sent < MESH_REQUESTS & tx_may_send(class)
  ==>
  begin
    tx_arrives(class);
    mesh_sent := mesh_sent + 1;
    if class = NONPOSTED then
      mesh_reads := mesh_reads + 1;
    endif;
  end;
end;

rule "mesh returns a completion"
  mesh_owes > 0 & tx_may_send(COMPLETION)
==>
begin
  tx_arrives(COMPLETION);
  mesh_owes := mesh_owes - 1;
end;

-- BLOCK, TRANSMIT
rule "block sends the oldest selectable TLP"
  exists p : entry_t do tx_selectable(p) end
==>
var p : entry_t;
var c : class_t;
begin
  p := 0;
  while !tx_selectable(p) do
    p := p + 1;
  end;
  c := tx_queue[p];

  -- order check
  for q : entry_t do
    if q < p then
      assert tx_queue[q] = NONPOSTED & c != NONPOSTED "transmit TLP passes an older TLP it may not pass";
    endif;
  endfor;

  link_credit[c] := false;
  for q : entry_t do
    if q >= p & q + 1 < tx_queued then
      tx_queue[q] := tx_queue[q + 1];
    endif;
  endfor;
  tx_queued := tx_queued - 1;
  undefine tx_queue[tx_queued];
  tx_occupied[c] := tx_occupied[c] - 1;
  grant_credits();

  -- device
  if c = NONPOSTED then
    device_owes := device_owes + 1;
  elsif c = COMPLETION then
    if device_reads = 0 then
      error "completion without a read";
    endif;
    device_reads := device_reads - 1;
  endif;
end;

-- END OF RUN
-- Requests are bounded and a link-layer credit is granted only after the last
-- one was spent, so every path ends. This rule lets a finished run end
-- quietly, and any other state without an enabled rule is a deadlock.
rule "every request sent and answered"
  device_sent = DEVICE_REQUESTS & mesh_sent = MESH_REQUESTS
  & device_reads = 0 & mesh_reads = 0 & device_owes = 0 & mesh_owes = 0
  & rx_queued = 0 & tx_queued = 0
==>
begin
end;

-- RESET
startstate "after reset"
begin
  undefine rx_queue;
  rx_queued := 0;
  credits := POOL;
  mesh_np_lines := 0;
  mesh_lines := 0;
  undefine tx_queue;
  tx_queued := 0;
  tx_out_any := 0;
  for c : class_t do
    rx_occupied[c] := 0;
    rx_out[c] := 0;
    tx_occupied[c] := 0;
    tx_out[c] := 0;
    link_credit[c] := false;
  endfor;
  grant_credits();
  device_sent := 0;
  device_reads := 0;
  device_owes := 0;
  mesh_sent := 0;
  mesh_reads := 0;
  mesh_owes := 0;
end;

-- PROPERTIES
invariant "outbound credits conserved"
  credits + mesh_np_lines + mesh_lines = POOL;

-- Every granted credit has a free entry behind it.
invariant "receive credits covered"
  !RX_CLASSES
  | rx_queued + rx_out[POSTED] + rx_out[NONPOSTED] + rx_out[COMPLETION] <= ENTRIES;

invariant "transmit credits covered"
  tx_queued + tx_out_any + tx_out[POSTED] + tx_out[NONPOSTED] + tx_out[COMPLETION] <= ENTRIES;

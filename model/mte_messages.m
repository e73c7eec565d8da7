-- ============================================================================
-- mte_messages.m
-- Clients, engine and controller exchanging messages
-- ============================================================================

const
  CLIENTS     : 2;
  TAGS        : 2;
  PAGES       : 2;
  DEPTH       : 3;
  SHARED      : DEPTH - CLIENTS;
  SLOTS       : 2;
  DESCRIPTORS : 2;
  CMD_CREDITS : 2;
  WB_RESERVE  : 1;
  WD_CREDITS  : 1;
  RSP_CREDITS : 1;

type
  Client   : scalarset(CLIENTS);
  Tag      : scalarset(TAGS);
  Page     : scalarset(PAGES);
  Entry    : scalarset(DEPTH);
  Count    : 0..DEPTH;
  Value    : 0..1;
  Position : 0..DEPTH-1;
  CmdSlot  : 0..CMD_CREDITS-1;
  Op       : enum { READ, WRITEBACK };
  Status   : enum { OK, RETRY };
  TagState : enum { IDLE, SENT, RETRIED };
  Expect   : enum { HEADER, DATA_KEPT, DATA_DROPPED };

  Request : record
    state : TagState;
    op    : Op;
    page  : Page;
    value : Value;
  end;

  Ingress : record
    full   : boolean;
    header : boolean;
    client : Client;
    tag    : Tag;
    op     : Op;
    page   : Page;
    value  : Value;
  end;

  Completion : record
    full     : boolean;
    client   : Client;
    tag      : Tag;
    op       : Op;
    status   : Status;
    value    : Value;
    expected : Value;
  end;

  TableEntry : record
    valid    : boolean;
    op       : Op;
    client   : Client;
    tag      : Tag;
    page     : Page;
    waiting  : boolean;
    wait     : Entry;
    issued   : boolean;
    staged   : boolean;
    value    : Value;
    drained  : boolean;
    finished : boolean;
    sent     : boolean;
  end;

  EntryQueue : record
    count : 0..DEPTH;
    item  : array [Position] of Entry;
  end;

  Command : record
    valid  : boolean;
    write  : boolean;
    page   : Page;
    tag    : Entry;
    loaded : boolean;
    value  : Value;
  end;

  SlotQueue : record
    count : 0..CMD_CREDITS;
    item  : array [CmdSlot] of CmdSlot;
  end;

  Response : record
    full  : boolean;
    tag   : Entry;
    write : boolean;
    value : Value;
  end;

var
  -- clients
  request          : array [Client] of array [Tag] of Request;
  sending_data     : boolean;
  sender           : Client;
  sender_tag       : Tag;
  draining         : boolean;

  -- links
  ingress          : Ingress;
  egress           : Completion;
  response         : Response;

  -- engine
  table            : array [Entry] of TableEntry;
  held_valid       : boolean;
  held_entry       : Entry;
  wait_set         : array [Entry] of boolean;
  owned            : array [Client] of Count;
  slots_used       : 0..SLOTS;
  descriptors_used : 0..DESCRIPTORS;
  expect           : Expect;
  data_entry       : Entry;
  local            : Completion;
  read_queue       : array [Client] of EntryQueue;
  wb_queue         : EntryQueue;
  wd_queue         : EntryQueue;
  cmd_credits      : 0..CMD_CREDITS;
  wd_credits       : 0..WD_CREDITS;

  -- controller
  command          : array [CmdSlot] of Command;
  unloaded         : SlotQueue;
  rsp_credits      : 0..RSP_CREDITS;
  memory           : array [Page] of Value;

  -- reference
  page_value       : array [Page] of Value;
  earlier          : array [Entry] of array [Entry] of boolean;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure Push(var q : EntryQueue; e : Entry);
begin
  assert q.count < DEPTH "queue overflow";
  q.item[q.count] := e;
  q.count := q.count + 1;
end;

procedure RemoveAt(var q : EntryQueue; p : Position);
begin
  for i : Position do
    if i >= p & i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

-- ============================================================================
-- Engine lookup
-- ============================================================================

function SharedUsed() : Count;
var used : Count;
begin
  used := 0;
  for c : Client do
    if owned[c] > 1 then
      used := used + owned[c] - 1;
    endif;
  endfor;
  return used;
end;

function Matches(e : Entry; page : Page) : boolean;
begin
  return table[e].valid & !table[e].finished & table[e].page = page;
end;

function AnyMatch(page : Page) : boolean;
begin
  return exists e : Entry do Matches(e, page) endexists;
end;

function MatchesWriteback(e : Entry; page : Page) : boolean;
begin
  return Matches(e, page) & table[e].op = WRITEBACK;
end;

-- The held write-back, when it matches, is the latest one to its page.
function LatestWriteback(page : Page) : Entry;
var found : boolean;
var latest : Entry;
begin
  if held_valid then
    if Matches(held_entry, page) then
      return held_entry;
    endif;
  endif;
  found := false;
  for e : Entry do
    if MatchesWriteback(e, page) then
      assert !found "two unheld write-backs to one page";
      found := true;
      latest := e;
    endif;
  endfor;
  return latest;
end;

function WritebackHeld(e : Entry) : boolean;
begin
  if held_valid then
    if held_entry = e then
      return exists i : Entry do wait_set[i] endexists;
    endif;
  endif;
  return false;
end;

-- ============================================================================
-- Engine events
-- ============================================================================

procedure Retry(m : Ingress);
begin
  local.full := true;
  local.client := m.client;
  local.tag := m.tag;
  local.op := m.op;
  local.status := RETRY;
  undefine local.value;
  undefine local.expected;
end;

procedure Allocate(m : Ingress; e : Entry);
var conflict : boolean;
var after_writeback : boolean;
var latest : Entry;
begin
  assert !table[e].valid "entry allocated twice";
  conflict := AnyMatch(m.page);
  after_writeback := exists i : Entry do MatchesWriteback(i, m.page) endexists;
  if m.op = READ & after_writeback then
    latest := LatestWriteback(m.page);
  endif;
  for i : Entry do
    earlier[e][i] := Matches(i, m.page);
    wait_set[i] := wait_set[i] | (m.op = WRITEBACK & Matches(i, m.page));
  endfor;

  table[e].valid := true;
  table[e].op := m.op;
  table[e].client := m.client;
  table[e].tag := m.tag;
  table[e].page := m.page;
  table[e].issued := false;
  table[e].finished := false;
  table[e].sent := false;
  owned[m.client] := owned[m.client] + 1;
  descriptors_used := descriptors_used + 1;

  if m.op = READ then
    table[e].waiting := after_writeback;
    if after_writeback then
      table[e].wait := latest;
    endif;
    table[e].value := page_value[m.page];
    Push(read_queue[m.client], e);
  else
    if conflict then
      assert !held_valid "second held write-back";
      held_valid := true;
      held_entry := e;
    endif;
    table[e].staged := false;
    table[e].drained := false;
    slots_used := slots_used + 1;
    Push(wb_queue, e);
  endif;
end;

procedure Finish(e : Entry);
begin
  table[e].finished := true;
  wait_set[e] := false;
  for i : Entry do
    earlier[i][e] := false;
    earlier[e][i] := false;
    if table[i].valid & table[i].op = READ then
      if table[i].waiting then
        if table[i].wait = e then
          table[i].waiting := false;
          undefine table[i].wait;
        endif;
      endif;
    endif;
  endfor;
end;

procedure Release(e : Entry);
begin
  if table[e].finished & table[e].sent then
    owned[table[e].client] := owned[table[e].client] - 1;
    undefine table[e];
    table[e].valid := false;
  endif;
end;

procedure CheckOrder(e : Entry);
begin
  for i : Entry do
    if earlier[e][i] then
      assert table[e].op = READ & table[i].op = READ
        "request issued before an earlier conflicting request finished";
    endif;
  endfor;
end;

procedure SendCommand(e : Entry);
var placed : boolean;
begin
  CheckOrder(e);
  table[e].issued := true;
  descriptors_used := descriptors_used - 1;
  cmd_credits := cmd_credits - 1;

  for s : CmdSlot do
    if command[s].valid then
      assert command[s].tag != e "tag of an outstanding command reused";
    endif;
  endfor;
  placed := false;
  for s : CmdSlot do
    if !placed & !command[s].valid then
      placed := true;
      command[s].valid := true;
      command[s].write := table[e].op = WRITEBACK;
      command[s].page := table[e].page;
      command[s].tag := e;
      command[s].loaded := false;
      if command[s].write then
        unloaded.item[unloaded.count] := s;
        unloaded.count := unloaded.count + 1;
      endif;
    endif;
  endfor;
  assert placed "command sent without a command credit";
end;

-- ============================================================================
-- Credit returns
-- ============================================================================

procedure ReturnCommandCredit();
begin
  if cmd_credits = CMD_CREDITS then
    error "command credit above its initial count";
  endif;
  cmd_credits := cmd_credits + 1;
end;

procedure ReturnWriteDataCredit();
begin
  if wd_credits = WD_CREDITS then
    error "write-data credit above its initial count";
  endif;
  wd_credits := wd_credits + 1;
end;

procedure ReturnResponseCredit();
begin
  if rsp_credits = RSP_CREDITS then
    error "response credit above its initial count";
  endif;
  rsp_credits := rsp_credits + 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for c : Client do
    for t : Tag do
      undefine request[c][t];
      request[c][t].state := IDLE;
    endfor;
    owned[c] := 0;
    undefine read_queue[c];
    read_queue[c].count := 0;
  endfor;
  sending_data := false;
  undefine sender;
  undefine sender_tag;
  draining := false;

  undefine ingress;
  ingress.full := false;
  undefine egress;
  egress.full := false;
  undefine response;
  response.full := false;

  for e : Entry do
    undefine table[e];
    table[e].valid := false;
    wait_set[e] := false;
    for i : Entry do
      earlier[e][i] := false;
    endfor;
  endfor;
  held_valid := false;
  undefine held_entry;
  slots_used := 0;
  descriptors_used := 0;
  expect := HEADER;
  undefine data_entry;
  undefine local;
  local.full := false;
  undefine wb_queue;
  wb_queue.count := 0;
  undefine wd_queue;
  wd_queue.count := 0;
  cmd_credits := CMD_CREDITS;
  wd_credits := WD_CREDITS;

  for s : CmdSlot do
    undefine command[s];
    command[s].valid := false;
  endfor;
  undefine unloaded;
  unloaded.count := 0;
  rsp_credits := RSP_CREDITS;
  for p : Page do
    memory[p] := 0;
    page_value[p] := 0;
  endfor;
end;

-- ============================================================================
-- Clients
-- ============================================================================

-- A client sends nothing to a page while its own write-back to that page is
-- outstanding or waits to be sent again, nor ahead of a retried request.
function PageFree(c : Client; p : Page) : boolean;
begin
  return forall t : Tag do
    request[c][t].state = IDLE
    | request[c][t].page != p
    | (request[c][t].state = SENT & request[c][t].op = READ)
  endforall;
end;

procedure SendHeader(c : Client; t : Tag);
begin
  ingress.full := true;
  ingress.header := true;
  ingress.client := c;
  ingress.tag := t;
  ingress.op := request[c][t].op;
  ingress.page := request[c][t].page;
  undefine ingress.value;
  request[c][t].state := SENT;
  if request[c][t].op = WRITEBACK then
    sending_data := true;
    sender := c;
    sender_tag := t;
  endif;
end;

ruleset c : Client; t : Tag; p : Page do
  rule "client sends read"
    !draining & !ingress.full & !sending_data
    & request[c][t].state = IDLE & PageFree(c, p)
  ==>
  begin
    request[c][t].op := READ;
    request[c][t].page := p;
    SendHeader(c, t);
  end;

  ruleset v : Value do
    rule "client sends write-back"
      !draining & !ingress.full & !sending_data
      & request[c][t].state = IDLE & PageFree(c, p)
    ==>
    begin
      request[c][t].op := WRITEBACK;
      request[c][t].page := p;
      request[c][t].value := v;
      SendHeader(c, t);
    end;
  endruleset;
endruleset;

ruleset c : Client; t : Tag do
  rule "client sends retried request again"
    !draining & !ingress.full & !sending_data
    & request[c][t].state = RETRIED
  ==>
  begin
    SendHeader(c, t);
  end;

  rule "client sends write data"
    !ingress.full & sending_data & sender = c & sender_tag = t
  ==>
  begin
    ingress.full := true;
    ingress.header := false;
    ingress.client := c;
    ingress.tag := t;
    undefine ingress.op;
    undefine ingress.page;
    ingress.value := request[c][t].value;
    sending_data := false;
    undefine sender;
    undefine sender_tag;
  end;
endruleset;

rule "client takes completion"
  egress.full
==>
var c : Client;
var t : Tag;
begin
  c := egress.client;
  t := egress.tag;
  if request[c][t].state != SENT | request[c][t].op != egress.op then
    error "completion for a request that is not outstanding";
  endif;

  switch egress.status
  case RETRY:
    request[c][t].state := RETRIED;
  case OK:
    if egress.op = READ then
      assert egress.value = egress.expected "read returned the wrong data";
    endif;
    undefine request[c][t];
    request[c][t].state := IDLE;
  endswitch;

  undefine egress;
  egress.full := false;
end;

-- ============================================================================
-- Engine ingress and admission
-- ============================================================================

rule "engine takes header out of turn"
  ingress.full & ingress.header & expect != HEADER
==>
begin
  error "header while write data was expected";
end;

function ShareUsedUp(c : Client) : boolean;
begin
  return owned[c] > 0 & SharedUsed() >= SHARED;
end;

function SecondHeld(m : Ingress) : boolean;
begin
  return m.op = WRITEBACK & AnyMatch(m.page) & held_valid;
end;

rule "engine retries header"
  ingress.full & ingress.header & expect = HEADER & !local.full
  & (ShareUsedUp(ingress.client) | SecondHeld(ingress))
==>
begin
  Retry(ingress);
  if ingress.op = WRITEBACK then
    expect := DATA_DROPPED;
  endif;
  undefine ingress;
  ingress.full := false;
end;

ruleset e : Entry do
  rule "engine admits header"
    ingress.full & ingress.header & expect = HEADER & !local.full
    & !ShareUsedUp(ingress.client) & !SecondHeld(ingress)
    & descriptors_used < DESCRIPTORS
    & (ingress.op = WRITEBACK -> slots_used < SLOTS)
    & !table[e].valid
  ==>
  begin
    Allocate(ingress, e);
    if ingress.op = WRITEBACK then
      expect := DATA_KEPT;
      data_entry := e;
    endif;
    undefine ingress;
    ingress.full := false;
  end;
endruleset;

rule "engine takes write data"
  ingress.full & !ingress.header
==>
begin
  switch expect
  case HEADER:
    error "write data while a header was expected";
  case DATA_KEPT:
    assert table[data_entry].client = ingress.client & table[data_entry].tag = ingress.tag
      "write data from another packet";
    table[data_entry].staged := true;
    table[data_entry].value := ingress.value;
    page_value[table[data_entry].page] := ingress.value;
    undefine data_entry;
  case DATA_DROPPED:
  endswitch;
  expect := HEADER;
  undefine ingress;
  ingress.full := false;
end;

-- ============================================================================
-- Engine scheduler and drain
-- ============================================================================

function UnheldWritebackQueued() : boolean;
begin
  return exists p : Position do
    p < wb_queue.count & !WritebackHeld(wb_queue.item[p])
  endexists;
end;

ruleset p : Position do
  rule "engine issues write-back"
    p < wb_queue.count & cmd_credits > 0
    & !WritebackHeld(wb_queue.item[p])
    & forall q : Position do q >= p | WritebackHeld(wb_queue.item[q]) endforall
  ==>
  var e : Entry;
  begin
    e := wb_queue.item[p];
    RemoveAt(wb_queue, p);
    SendCommand(e);
    Push(wd_queue, e);
  end;
endruleset;

ruleset c : Client do
  rule "engine issues read"
    read_queue[c].count > 0 & cmd_credits > WB_RESERVE
    & !table[read_queue[c].item[0]].waiting
    & !UnheldWritebackQueued()
  ==>
  var e : Entry;
  begin
    e := read_queue[c].item[0];
    RemoveAt(read_queue[c], 0);
    SendCommand(e);
  end;
endruleset;

rule "engine drains write data"
  wd_queue.count > 0 & wd_credits > 0 & table[wd_queue.item[0]].staged
==>
var e : Entry;
var s : CmdSlot;
begin
  e := wd_queue.item[0];
  RemoveAt(wd_queue, 0);
  wd_credits := wd_credits - 1;
  table[e].drained := true;
  slots_used := slots_used - 1;
  if held_valid then
    if held_entry = e then
      held_valid := false;
      undefine held_entry;
    endif;
  endif;

  -- Write data carries no tag. The controller pairs it with the oldest
  -- write command that has no data yet.
  if unloaded.count = 0 then
    error "write data with no write command waiting";
  endif;
  s := unloaded.item[0];
  command[s].loaded := true;
  command[s].value := table[e].value;
  for i : CmdSlot do
    if i + 1 < unloaded.count then
      unloaded.item[i] := unloaded.item[i + 1];
    endif;
  endfor;
  unloaded.count := unloaded.count - 1;
  undefine unloaded.item[unloaded.count];
end;

-- ============================================================================
-- Engine responses and completions
-- ============================================================================

rule "engine takes write acknowledgement"
  response.full & response.write
==>
var e : Entry;
begin
  e := response.tag;
  if !(table[e].valid & table[e].op = WRITEBACK & table[e].issued
       & table[e].drained & !table[e].finished) then
    error "write acknowledgement that no entry expects";
  endif;
  Finish(e);
  undefine response;
  response.full := false;
  ReturnResponseCredit();
end;

rule "engine streams read completion"
  response.full & !response.write & !egress.full
==>
var e : Entry;
begin
  e := response.tag;
  if !(table[e].valid & table[e].op = READ & table[e].issued & !table[e].finished) then
    error "read response that no entry expects";
  endif;
  egress.full := true;
  egress.client := table[e].client;
  egress.tag := table[e].tag;
  egress.op := READ;
  egress.status := OK;
  egress.value := response.value;
  egress.expected := table[e].value;
  table[e].sent := true;
  Finish(e);
  Release(e);
  undefine response;
  response.full := false;
  ReturnResponseCredit();
end;

ruleset e : Entry do
  rule "engine sends write-back completion"
    table[e].valid & table[e].op = WRITEBACK & table[e].finished
    & !table[e].sent & !egress.full
  ==>
  begin
    egress.full := true;
    egress.client := table[e].client;
    egress.tag := table[e].tag;
    egress.op := WRITEBACK;
    egress.status := OK;
    undefine egress.value;
    undefine egress.expected;
    table[e].sent := true;
    Release(e);
  end;
endruleset;

rule "engine sends local completion"
  local.full & !egress.full
==>
begin
  egress := local;
  undefine local;
  local.full := false;
end;

-- ============================================================================
-- Controller
-- ============================================================================

-- Commands run in any order, as a controller may reorder across pages.
ruleset s : CmdSlot do
  rule "controller reads page"
    command[s].valid & !command[s].write & rsp_credits > 0
  ==>
  begin
    assert !response.full "response sent without a response credit";
    response.full := true;
    response.tag := command[s].tag;
    response.write := false;
    response.value := memory[command[s].page];
    rsp_credits := rsp_credits - 1;
    undefine command[s];
    command[s].valid := false;
    ReturnCommandCredit();
  end;

  rule "controller writes page"
    command[s].valid & command[s].write & command[s].loaded & rsp_credits > 0
  ==>
  begin
    memory[command[s].page] := command[s].value;
    assert !response.full "response sent without a response credit";
    response.full := true;
    response.tag := command[s].tag;
    response.write := true;
    undefine response.value;
    rsp_credits := rsp_credits - 1;
    undefine command[s];
    command[s].valid := false;
    ReturnCommandCredit();
    ReturnWriteDataCredit();
  end;
endruleset;

-- ============================================================================
-- Deadlock check
-- ============================================================================

function Quiet() : boolean;
begin
  return !ingress.full & !egress.full & !local.full & !response.full
       & forall e : Entry do !table[e].valid endforall
       & forall c : Client do forall t : Tag do request[c][t].state != SENT endforall endforall;
end;

-- Once the clients stop sending, every state must lead to a quiet one, and
-- a state with no move left is a deadlock.
rule "clients stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "clients resume"
  draining & Quiet()
==>
begin
  draining := false;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

function CountUndrained() : Count;
var n : Count;
begin
  n := 0;
  for e : Entry do
    if table[e].valid & table[e].op = WRITEBACK & !table[e].drained then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function CountUnissued() : Count;
var n : Count;
begin
  n := 0;
  for e : Entry do
    if table[e].valid & !table[e].issued then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "held write-back is a valid undrained write-back"
  held_valid ->
    (table[held_entry].valid
     & table[held_entry].op = WRITEBACK
     & !table[held_entry].drained);

invariant "waiting read names an earlier unfinished write-back"
  forall e : Entry do
    (table[e].valid & table[e].op = READ) ->
      (table[e].waiting ->
        (table[table[e].wait].valid
         & table[table[e].wait].op = WRITEBACK
         & !table[table[e].wait].finished
         & earlier[e][table[e].wait]))
  endforall;

invariant "one outstanding request per client tag"
  forall e : Entry do
    forall i : Entry do
      (e != i & table[e].valid & table[i].valid) ->
        !(table[e].client = table[i].client & table[e].tag = table[i].tag)
    endforall
  endforall;

invariant "one write to a page at the controller"
  forall s : CmdSlot do
    forall r : CmdSlot do
      (s != r & command[s].valid & command[r].valid) ->
        !(command[s].page = command[r].page & (command[s].write | command[r].write))
    endforall
  endforall;

invariant "staging slots match undrained write-backs"
  slots_used = CountUndrained();

invariant "descriptor words match unissued requests"
  descriptors_used = CountUnissued();

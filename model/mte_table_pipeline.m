-- ============================================================================
-- mte_table_pipeline.m
-- Conflict table pipeline, one rule per clock cycle
-- ============================================================================

const
  CLIENTS     : 2;
  PAGES       : 2;
  DEPTH       : 4;
  SHARED      : DEPTH - CLIENTS;
  SLOTS       : 2;
  DESCRIPTORS : 3;

type
  Client : scalarset(CLIENTS);
  Page   : scalarset(PAGES);
  Entry  : scalarset(DEPTH);
  Count  : 0..DEPTH;
  Op     : enum { READ, WRITEBACK };
  Event  : enum { ISSUE, DRAIN, SEND };
  Result : enum { IDLE, ADMIT, RETRY, STALL };

  Header : record
    present : boolean;
    op      : Op;
    client  : Client;
    page    : Page;
  end;

  TableEntry : record
    valid    : boolean;
    op       : Op;
    client   : Client;
    page     : Page;
    waiting  : boolean;
    wait     : Entry;
    issued   : boolean;
    drained  : boolean;
    finished : boolean;
    sent     : boolean;
  end;

var
  table            : array [Entry] of TableEntry;
  held_valid       : boolean;
  held_entry       : Entry;
  wait_set         : array [Entry] of boolean;
  owned            : array [Client] of Count;
  slots_used       : 0..SLOTS;
  descriptors_used : 0..DESCRIPTORS;
  stalled          : Header;
  earlier          : array [Entry] of array [Entry] of boolean;
  draining         : boolean;

-- ============================================================================
-- Lookup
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

-- A finishing entry is left out of the match, because the finish pulse
-- clears waits only in entries that were already written.
function Matches(e : Entry; page : Page; finishing : boolean; finish : Entry) : boolean;
begin
  return table[e].valid
       & !table[e].finished
       & table[e].page = page
       & !(finishing & finish = e);
end;

function AnyMatch(page : Page; finishing : boolean; finish : Entry) : boolean;
begin
  return exists e : Entry do Matches(e, page, finishing, finish) endexists;
end;

-- The held write-back, when it matches, is the latest one to its page,
-- because a second write-back behind it would have been retried. Any other
-- match is then unique.
function LatestWriteback(page : Page; finishing : boolean; finish : Entry) : Entry;
var found : boolean;
var latest : Entry;
begin
  if held_valid then
    if Matches(held_entry, page, finishing, finish) then
      return held_entry;
    endif;
  endif;
  found := false;
  for e : Entry do
    if Matches(e, page, finishing, finish) & table[e].op = WRITEBACK then
      assert !found "two unheld write-backs to one page";
      found := true;
      latest := e;
    endif;
  endfor;
  return latest;
end;

function HasEarlierWriteback(page : Page; finishing : boolean; finish : Entry) : boolean;
begin
  return exists e : Entry do
    Matches(e, page, finishing, finish) & table[e].op = WRITEBACK
  endexists;
end;

function Admission(h : Header; finishing : boolean; finish : Entry) : Result;
begin
  if !h.present then
    return IDLE;
  endif;

  if owned[h.client] > 0 & SharedUsed() >= SHARED then
    return RETRY;
  endif;

  if h.op = WRITEBACK then
    if AnyMatch(h.page, finishing, finish) & held_valid then
      return RETRY;
    endif;
    if slots_used = SLOTS | descriptors_used = DESCRIPTORS then
      return STALL;
    endif;
    return ADMIT;
  endif;

  if descriptors_used = DESCRIPTORS then
    return STALL;
  endif;
  return ADMIT;
end;

-- ============================================================================
-- Events from the scheduler, the controller and egress
-- ============================================================================

function CanFinish(e : Entry) : boolean;
begin
  return table[e].valid
       & table[e].issued
       & !table[e].finished
       & (table[e].op = READ -> table[e].sent)
       & (table[e].op = WRITEBACK -> table[e].drained);
end;

function WaitSetEmpty() : boolean;
begin
  return forall e : Entry do !wait_set[e] endforall;
end;

function CanIssue(e : Entry) : boolean;
begin
  if !table[e].valid then
    return false;
  endif;
  if table[e].issued then
    return false;
  endif;
  if table[e].op = READ then
    return !table[e].waiting;
  endif;
  if held_valid then
    if held_entry = e then
      return WaitSetEmpty();
    endif;
  endif;
  return true;
end;

function CanDrain(e : Entry) : boolean;
begin
  return table[e].valid
       & table[e].op = WRITEBACK
       & table[e].issued
       & !table[e].drained;
end;

-- A read's header leaves with its first response beat, before its last
-- beat finishes it. A write-back's header follows its acknowledgement.
function CanSend(e : Entry) : boolean;
begin
  return table[e].valid
       & !table[e].sent
       & (table[e].op = READ -> table[e].issued)
       & (table[e].op = WRITEBACK -> table[e].finished);
end;

function EventLegal(event : Event; e : Entry) : boolean;
begin
  switch event
  case ISSUE:  return CanIssue(e);
  case DRAIN:  return CanDrain(e);
  case SEND:   return CanSend(e);
  endswitch;
end;

-- ============================================================================
-- Order check at issue
-- ============================================================================

procedure CheckOrder(e : Entry);
begin
  for i : Entry do
    if earlier[e][i] then
      assert table[e].op = READ & table[i].op = READ
          "request issued before an earlier conflicting request finished";
    endif;
  endfor;
end;

-- ============================================================================
-- Entry release
-- ============================================================================

procedure Release(e : Entry);
begin
  owned[table[e].client] := owned[table[e].client] - 1;
  undefine table[e];
  table[e].valid := false;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

procedure Cycle(arriving : Header; new_entry : Entry;
                finishing : boolean; finish : Entry;
                acting : boolean; event : Event; target : Entry);
var h : Header;
var result : Result;
var new_held : boolean;
var new_wait : Entry;
var new_set : array [Entry] of boolean;
begin
  -- header at the match stage
  if stalled.present then
    h := stalled;
  else
    h := arriving;
  endif;

  -- lookup on the registered table
  result := Admission(h, finishing, finish);
  new_held := false;
  if result = ADMIT then
    for e : Entry do
      new_set[e] := Matches(e, h.page, finishing, finish);
    endfor;
    if h.op = WRITEBACK then
      new_held := AnyMatch(h.page, finishing, finish);
    else
      new_held := HasEarlierWriteback(h.page, finishing, finish);
      if new_held then
        new_wait := LatestWriteback(h.page, finishing, finish);
      endif;
    endif;
  endif;

  -- finish pulse
  if finishing then
    table[finish].finished := true;
    wait_set[finish] := false;
    for i : Entry do
      earlier[i][finish] := false;
      earlier[finish][i] := false;
    endfor;
    for e : Entry do
      if table[e].valid & table[e].op = READ then
        if table[e].waiting then
          if table[e].wait = finish then
            table[e].waiting := false;
            undefine table[e].wait;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- scheduler, drain or egress event
  if acting then
  switch event
  case ISSUE:
    CheckOrder(target);
    table[target].issued := true;
    descriptors_used := descriptors_used - 1;
  case DRAIN:
    table[target].drained := true;
    slots_used := slots_used - 1;
    if held_valid then
      if held_entry = target then
        held_valid := false;
        undefine held_entry;
      endif;
    endif;
  case SEND:
    table[target].sent := true;
  else
  endswitch;
  endif;

  -- free when finished and sent
  for e : Entry do
    if table[e].valid & table[e].finished & table[e].sent then
      Release(e);
    endif;
  endfor;

  -- allocate
  if result = ADMIT then
    assert !table[new_entry].valid "entry allocated twice";
    table[new_entry].valid := true;
    table[new_entry].op := h.op;
    table[new_entry].client := h.client;
    table[new_entry].page := h.page;
    table[new_entry].issued := false;
    table[new_entry].finished := false;
    table[new_entry].sent := false;
    owned[h.client] := owned[h.client] + 1;
    descriptors_used := descriptors_used + 1;
    for i : Entry do
      earlier[new_entry][i] := i != new_entry
                             & table[i].valid
                             & !table[i].finished
                             & !(finishing & finish = i)
                             & table[i].page = h.page;
    endfor;
    if h.op = READ then
      table[new_entry].waiting := new_held;
      if new_held then
        table[new_entry].wait := new_wait;
      endif;
    else
      table[new_entry].drained := false;
      slots_used := slots_used + 1;
      if new_held then
        held_valid := true;
        held_entry := new_entry;
        wait_set := new_set;
      endif;
    endif;
  endif;

  -- ingress register
  if result = STALL then
    stalled := h;
  else
    undefine stalled;
    stalled.present := false;
  endif;
end;

-- ============================================================================
-- Start state and rules
-- ============================================================================

startstate
begin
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
  for c : Client do
    owned[c] := 0;
  endfor;
  slots_used := 0;
  descriptors_used := 0;
  undefine stalled;
  stalled.present := false;
  draining := false;
end;

function Quiet() : boolean;
begin
  return !stalled.present & forall e : Entry do !table[e].valid endforall;
end;

-- Deadlock check. Once the clients stop sending, every state must lead to
-- an empty table, and a state with no move but an idle cycle is a deadlock.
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

function Arriving(op : Op; client : Client; page : Page) : Header;
var h : Header;
begin
  h.present := true;
  h.op := op;
  h.client := client;
  h.page := page;
  return h;
end;

function Nothing() : Header;
var h : Header;
begin
  undefine h;
  h.present := false;
  return h;
end;

-- The allocated entry is chosen freely, so no priority order among free
-- entries is assumed. A cycle may carry a new header, a finish pulse from
-- the controller and one event from the scheduler, the drain or egress.
ruleset op : Op; client : Client; page : Page; new_entry : Entry do
  rule "header"
    !stalled.present & !draining & !table[new_entry].valid
  ==>
  begin
    Cycle(Arriving(op, client, page), new_entry, false, new_entry, false, ISSUE, new_entry);
  end;

  ruleset event : Event; target : Entry do
    rule "header, event"
      !stalled.present & !draining & !table[new_entry].valid
      & EventLegal(event, target)
    ==>
    begin
      Cycle(Arriving(op, client, page), new_entry, false, new_entry, true, event, target);
    end;
  endruleset;

  ruleset finish : Entry do
    rule "header, finish"
      !stalled.present & !draining & !table[new_entry].valid
      & CanFinish(finish)
    ==>
    begin
      Cycle(Arriving(op, client, page), new_entry, true, finish, false, ISSUE, new_entry);
    end;

    ruleset event : Event; target : Entry do
      rule "header, finish, event"
        !stalled.present & !draining & !table[new_entry].valid
        & CanFinish(finish) & target != finish & EventLegal(event, target)
      ==>
      begin
        Cycle(Arriving(op, client, page), new_entry, true, finish, true, event, target);
      end;
    endruleset;
  endruleset;
endruleset;

-- Without a new header the stalled one, if any, is matched again.
ruleset new_entry : Entry do
  rule "stalled header"
    stalled.present & !table[new_entry].valid
  ==>
  begin
    Cycle(Nothing(), new_entry, false, new_entry, false, ISSUE, new_entry);
  end;

  ruleset event : Event; target : Entry do
    rule "event"
      (stalled.present -> !table[new_entry].valid)
      & EventLegal(event, target)
    ==>
    begin
      Cycle(Nothing(), new_entry, false, new_entry, true, event, target);
    end;
  endruleset;

  ruleset finish : Entry do
    rule "finish"
      (stalled.present -> !table[new_entry].valid)
      & CanFinish(finish)
    ==>
    begin
      Cycle(Nothing(), new_entry, true, finish, false, ISSUE, new_entry);
    end;

    ruleset event : Event; target : Entry do
      rule "finish, event"
        (stalled.present -> !table[new_entry].valid)
        & CanFinish(finish) & target != finish & EventLegal(event, target)
      ==>
      begin
        Cycle(Nothing(), new_entry, true, finish, true, event, target);
      end;
    endruleset;
  endruleset;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

function CountOwned(c : Client) : Count;
var n : Count;
begin
  n := 0;
  for e : Entry do
    if table[e].valid & table[e].client = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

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

invariant "client counts match the table"
  forall c : Client do
    owned[c] = CountOwned(c)
  endforall;

invariant "held write-back is a valid undrained write-back"
  held_valid ->
    (table[held_entry].valid
     & table[held_entry].op = WRITEBACK
     & !table[held_entry].drained);

invariant "wait set names unfinished entries of the held page"
  forall e : Entry do
    wait_set[e] ->
      (held_valid
       & table[e].valid
       & !table[e].finished
       & table[e].page = table[held_entry].page
       & earlier[held_entry][e])
  endforall;

invariant "waiting read names an earlier unfinished write-back"
  forall e : Entry do
    (table[e].valid & table[e].op = READ) ->
      (table[e].waiting ->
        (table[table[e].wait].valid
         & table[table[e].wait].op = WRITEBACK
         & !table[table[e].wait].finished
         & table[table[e].wait].page = table[e].page
         & earlier[e][table[e].wait]))
  endforall;

invariant "staging slots match undrained write-backs"
  slots_used = CountUndrained();

invariant "descriptor words match unissued requests"
  descriptors_used = CountUnissued();

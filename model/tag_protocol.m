-- Tag protocol between the host, the memory module and the engine, one message at a time

const
  TAG_COUNT : 2;
  LINE_COUNT : 2;
  REQUEST_COUNT : 3;

  -- A late response that comes after its TIMEOUT, once the host has used
  -- the tag again, is matched to the newer request. The specification
  -- gives UNEXPECTED_TAG for every response after a TIMEOUT, and false here
  -- holds the model to that.
  LATE_RESPONSE_TAKES_REUSED_TAG : true;

  -- Faults in one run: a duplicate tag from the host, a bad flit, a module
  -- that drops a request, answers late or sends a response nobody asked
  -- for. Normal traffic is not limited.
  FAULT_LIMIT : 1;

type
  Tag : 0 .. TAG_COUNT - 1;
  Line : 0 .. LINE_COUNT - 1;
  Id : scalarset(REQUEST_COUNT);
  Kind : enum { READ, WRITE };
  Value : enum { PATTERN, TEST };
  Delivery : enum { DELIVERED, LOST_AT_ENGINE, LOST_AT_BOTH };
  ModuleState : enum { WAITING, HELD, ANSWERED, NEVER };

  -- value is the MemWr data until it has arrived or is lost. The flags
  -- after hostWaits record the events for which the specification gives
  -- an outcome that differs from a correct module's result, and only they
  -- may explain such a result.
  Request : record
    tag : Tag;
    kind : Kind;
    line : Line;
    value : Value;
    seen : boolean;
    module : ModuleState;
    hostWaits : boolean;
    endedByOther : boolean;
    timedOut : boolean;
    responseLost : boolean;
    overlapped : boolean;
  end;

  -- A MemData that still owes its data. answers is undefined for a
  -- response that nobody asked for, and matched for one that was
  -- unexpected.
  Owed : record
    answers : Id;
    served : Value;
    matched : Id;
  end;

  -- Both lines share the one store index, so a write to either evicts the
  -- other.
  Store : record
    valid : boolean;
    line : Line;
    value : Value;
  end;

var
  request : array [Id] of Request;
  m2sOwed : array [0 .. 1] of Id;
  s2mOwed : array [0 .. 1] of Owed;

  -- Engine
  table : array [Tag] of Id;
  store : Store;

  -- Module memory, and the lines where it and the store parted because a
  -- bad flit took a MemWr from the engine only
  memory : array [Line] of Value;
  diverged : array [Line] of boolean;

  faults : 0 .. FAULT_LIMIT;

-- Helpers

function Live(id : Id) : boolean;
begin
  return !isundefined(request[id].tag);
end;

function Tracks(t : Tag; id : Id) : boolean;
begin
  return !isundefined(table[t]) & table[t] = id;
end;

function WriteActive(id : Id) : boolean;
begin
  return Live(id) & request[id].kind = WRITE
         & (request[id].hostWaits | request[id].module = WAITING | request[id].module = HELD);
end;

function ReadActive(id : Id) : boolean;
begin
  return Live(id) & request[id].kind = READ
         & (request[id].module = HELD
            | (exists s : 0 .. 1 do
                 !isundefined(s2mOwed[s].answers) & s2mOwed[s].answers = id
               endexists));
end;

function Referenced(id : Id) : boolean;
begin
  return (exists t : Tag do Tracks(t, id) endexists)
    | (exists s : 0 .. 1 do
         (!isundefined(m2sOwed[s]) & m2sOwed[s] = id)
         | (!isundefined(s2mOwed[s].answers) & s2mOwed[s].answers = id)
         | (!isundefined(s2mOwed[s].matched) & s2mOwed[s].matched = id)
       endexists);
end;

function HostBusy(t : Tag) : boolean;
begin
  return exists id : Id do
    Live(id) & request[id].hostWaits & request[id].tag = t
  endexists;
end;

function M2sOwedCount() : 0 .. 2;
begin
  if isundefined(m2sOwed[0]) then return 0; end;
  if isundefined(m2sOwed[1]) then return 1; end;
  return 2;
end;

function S2mOwedCount() : 0 .. 2;
begin
  if isundefined(s2mOwed[0].served) then return 0; end;
  if isundefined(s2mOwed[1].served) then return 1; end;
  return 2;
end;

function EngineMatches(t : Tag; k : Kind) : boolean;
begin
  if isundefined(table[t]) then
    return false;
  end;
  return request[table[t]].kind = k;
end;

-- A request leaves the model once nothing refers to it
procedure Retire();
begin
  for id : Id do
    if Live(id) & !request[id].hostWaits & !Referenced(id)
       & (request[id].module = ANSWERED | request[id].module = NEVER) then
      undefine request[id];
    end;
  end;
end;

-- The module takes a MemWr's data, or never gets it
procedure ModuleTakesWrite(id : Id; takes : boolean);
begin
  if takes then
    memory[request[id].line] := request[id].value;
    request[id].module := HELD;
  else
    request[id].module := NEVER;
  end;
  undefine request[id].value;
end;

-- A bad M2S flit ends every MemWr that owes data (LOST_MESSAGE each). With
-- link retry the module may still get the data.
procedure LoseM2sData(moduleTakes : boolean);
begin
  for s : 0 .. 1 do
    if !isundefined(m2sOwed[s]) then
      if moduleTakes then
        diverged[request[m2sOwed[s]].line] := true;
      end;
      ModuleTakesWrite(m2sOwed[s], moduleTakes);
    end;
  end;
  undefine m2sOwed;
end;

-- Ids go by reference because the unused one may be undefined
procedure PushS2m(var answers : Id; madeUp : boolean; served : Value; matched : boolean;
                  var m : Id);
var slot : 0 .. 1;
begin
  slot := S2mOwedCount();
  if !madeUp then
    s2mOwed[slot].answers := answers;
  end;
  s2mOwed[slot].served := served;
  if matched then
    s2mOwed[slot].matched := m;
  end;
end;

-- The host takes a response for its waiting request of that tag and kind
procedure HostTakes(t : Tag; k : Kind; madeUp : boolean; var answers : Id; explained : boolean);
var found : boolean;
begin
  found := false;
  for id : Id do
    if !found & Live(id) & request[id].hostWaits & request[id].tag = t
       & request[id].kind = k then
      found := true;
      request[id].hostWaits := false;
      if madeUp then
        request[id].endedByOther := true;
      elsif id != answers then
        request[id].endedByOther := true;
      end;
    end;
  end;
  if !found & !explained then
    error "host gets a response that it does not wait for";
  end;
end;

startstate "reset"
begin
  undefine request;
  undefine m2sOwed;
  undefine s2mOwed;
  undefine table;
  store.valid := false;
  undefine store.line;
  undefine store.value;
  for l : Line do
    memory[l] := PATTERN;
    diverged[l] := false;
  end;
  faults := 0;
end;

-- Host: MemRd or MemWr. A host that sends on a tag that it still waits
-- for makes a duplicate tag.

ruleset t : Tag; k : Kind; l : Line; v : Value; d : Delivery do
rule "host sends a request"
  (k = WRITE | v = PATTERN)
  & (k = READ | M2sOwedCount() < 2)
  & (exists id : Id do !Live(id) endexists)
  & faults + (HostBusy(t) ? 1 : 0) + (d != DELIVERED ? 1 : 0) <= FAULT_LIMIT
==>
var
  q : Id;
  found : boolean;
  old : Id;
  hostBusy : boolean;
begin
  hostBusy := HostBusy(t);
  faults := faults + (hostBusy ? 1 : 0) + (d != DELIVERED ? 1 : 0);
  found := false;
  for id : Id do
    if !found & !Live(id) then
      found := true;
      q := id;
    end;
  end;

  request[q].tag := t;
  request[q].kind := k;
  request[q].line := l;
  request[q].seen := d = DELIVERED;
  request[q].hostWaits := true;
  request[q].endedByOther := false;
  request[q].timedOut := false;
  request[q].responseLost := false;

  -- Read and write of one line in flight together
  if k = READ then
    request[q].overlapped := false;
  end;
  for id : Id do
    if id != q & Live(id) then
      if request[id].line = l then
        if k = READ & WriteActive(id) then
          request[q].overlapped := true;
        end;
        if k = WRITE & ReadActive(id) then
          request[id].overlapped := true;
        end;
      end;
    end;
  end;

  -- Engine: DUPLICATE_TAG replaces the older request
  if d = DELIVERED then
    if !isundefined(table[t]) then
      old := table[t];
      cover "DUPLICATE_TAG after a response the engine lost" !hostBusy & request[old].responseLost;
      if !hostBusy & !request[old].responseLost & !request[old].endedByOther then
        error "DUPLICATE_TAG that no host, link or module fault explains";
      end;
      request[old].endedByOther := true;
    end;
    table[t] := q;
  else
    LoseM2sData(d = LOST_AT_ENGINE);
  end;

  -- MemWr data follows the header. The engine skips the data of a header
  -- that it did not see, by the owed count of the next good flit.
  if k = WRITE then
    request[q].value := v;
    if d = DELIVERED then
      request[q].module := WAITING;
      m2sOwed[M2sOwedCount()] := q;
    else
      if d = LOST_AT_ENGINE then
        diverged[l] := true;
      end;
      ModuleTakesWrite(q, d = LOST_AT_ENGINE);
    end;
  elsif d = LOST_AT_BOTH then
    request[q].module := NEVER;
  else
    request[q].module := HELD;
  end;
  Retire();
end;
end;

-- M2S data: the oldest owed MemWr completes and goes into the store, or a
-- bad flit loses every owed MemWr

ruleset d : Delivery do
rule "MemWr data"
  !isundefined(m2sOwed[0]) & (d = DELIVERED | faults < FAULT_LIMIT)
==>
var w : Id;
begin
  if d = DELIVERED then
    w := m2sOwed[0];
    store.valid := true;
    store.line := request[w].line;
    store.value := request[w].value;
    diverged[request[w].line] := false;
    ModuleTakesWrite(w, true);
    undefine m2sOwed[0];
    if !isundefined(m2sOwed[1]) then
      m2sOwed[0] := m2sOwed[1];
      undefine m2sOwed[1];
    end;
  else
    faults := faults + 1;
    LoseM2sData(d = LOST_AT_ENGINE);
  end;
  Retire();
end;
end;

-- Module: answers a request that it holds. A correct module returns its
-- memory, so wrong data is found exactly where the engine expects the
-- correct line, which is what the data check below holds.

ruleset id : Id; d : Delivery do
rule "module answers"
  Live(id) & request[id].module = HELD
  & (request[id].kind = WRITE | S2mOwedCount() < 2)
  & (d = DELIVERED | faults < FAULT_LIMIT)
==>
var
  t : Tag;
  k : Kind;
  m : Id;
  answers : Id;
  matched : boolean;
begin
  t := request[id].tag;
  k := request[id].kind;
  answers := id;
  request[id].module := ANSWERED;
  matched := false;

  if d = DELIVERED then
    matched := EngineMatches(t, k);
    cover "late response after its TIMEOUT" request[id].timedOut;
    if !matched then
      if !(request[id].endedByOther | !request[id].seen | request[id].timedOut) then
        error "UNEXPECTED_TAG for a response to a request that the engine tracks";
      end;
    else
      m := table[t];
      cover "response to a replaced request taken by the newer one"
        m != id & request[id].endedByOther;
      if m != id then
        if !(request[id].endedByOther | !request[id].seen | request[m].responseLost
             | (LATE_RESPONSE_TAKES_REUSED_TAG & request[id].timedOut)) then
          error "response matched to another request";
        end;
        request[m].endedByOther := true;
      end;
      undefine table[t];
    end;
  else
    -- A bad S2M flit ends every MemData that owes data (LOST_MESSAGE each)
    faults := faults + 1;
    request[id].responseLost := true;
    undefine s2mOwed;
  end;

  -- The host may have given the request up already
  if d != LOST_AT_BOTH then
    HostTakes(t, k, false, answers,
              request[id].timedOut | request[id].endedByOther | !request[id].seen);
  end;

  if k = READ & d = DELIVERED then
    PushS2m(answers, false, memory[request[id].line], matched, m);
  end;
  Retire();
end;
end;

ruleset id : Id do
rule "module drops a request"
  Live(id) & request[id].module = HELD & faults < FAULT_LIMIT
==>
begin
  faults := faults + 1;
  request[id].module := NEVER;
  Retire();
end;
end;

-- Module: a response that nobody asked for (a second response, or a wrong tag)

ruleset t : Tag; k : Kind do
rule "module sends a response nobody asked for"
  (k = WRITE | S2mOwedCount() < 2) & faults < FAULT_LIMIT
==>
var
  m : Id;
  matched : boolean;
begin
  faults := faults + 1;
  matched := EngineMatches(t, k);
  if matched then
    m := table[t];
    request[m].endedByOther := true;
    undefine table[t];
  end;
  HostTakes(t, k, true, m, true);
  if k = READ then
    PushS2m(m, true, PATTERN, matched, m);
  end;
  Retire();
end;
end;

-- S2M data: the oldest owed MemData completes and is checked, or a bad
-- flit loses every owed MemData

ruleset lost : boolean do
rule "MemData data"
  !isundefined(s2mOwed[0].served) & (!lost | faults < FAULT_LIMIT)
==>
var
  r : Owed;
  expected : Value;
  line : Line;
  explained : boolean;
begin
  if lost then
    faults := faults + 1;
    undefine s2mOwed;
  else
    r := s2mOwed[0];
    s2mOwed[0] := s2mOwed[1];
    undefine s2mOwed[1];

    -- An unexpected MemData has no data check
    if !isundefined(r.matched) then
      line := request[r.matched].line;
      if store.valid & store.line = line then
        expected := store.value;
      else
        expected := PATTERN;
      end;

      if isundefined(r.answers) then
        explained := true;
      else
        explained := r.answers != r.matched
          | request[r.answers].overlapped
          | diverged[line]
          | (store.valid & store.line != line);
      end;
      cover "read checked against its stored write" store.valid & store.line = line & expected = TEST;
      cover "read of an evicted line fails" expected != r.served & store.valid & store.line != line;
      cover "read in flight with a write of its line fails"
        expected != r.served & !isundefined(r.answers) & request[r.answers].overlapped;
      cover "read after a MemWr lost at the engine fails" expected != r.served & diverged[line];
      if expected != r.served & !explained then
        error "read checked against a line other than its last write";
      end;
    end;
  end;
  Retire();
end;
end;

-- Engine: TIMEOUT. Ticks are not modelled, so it may come at any time. It
-- is a fault of the module when the module still holds the request (a late
-- answer), and otherwise follows from an earlier fault.

ruleset t : Tag do
rule "engine reports TIMEOUT"
  !isundefined(table[t])
  & (faults < FAULT_LIMIT
     | !(request[table[t]].module = WAITING | request[table[t]].module = HELD))
==>
begin
  if request[table[t]].module = WAITING | request[table[t]].module = HELD then
    faults := faults + 1;
  end;
  request[table[t]].timedOut := true;
  undefine table[t];
  Retire();
end;
end;

-- Host: gives up a request that the engine no longer tracks, after a
-- TIMEOUT or a CRC_ERROR

ruleset id : Id do
rule "host gives up"
  Live(id) & request[id].hostWaits & !Tracks(request[id].tag, id)
  & (request[id].timedOut | !request[id].seen | request[id].module = NEVER
     | request[id].responseLost)
==>
begin
  request[id].hostWaits := false;
  Retire();
end;
end;

-- Ownership: one outstanding request per tag in the engine's table, and
-- only a live one

invariant "the engine tracks only live requests under their own tag"
  forall t : Tag do
    isundefined(table[t]) | (Live(table[t]) & request[table[t]].tag = t)
  endforall;

-- Deadlock: from every state every request can end

liveness "everything can drain"
  (forall id : Id do !Live(id) endforall)
  & isundefined(m2sOwed[0]) & isundefined(s2mOwed[0].served);

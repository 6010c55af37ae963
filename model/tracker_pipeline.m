-- Tag tracker pipeline, one rule per core_clk edge, two tags

const
  TAG_COUNT : 2;
  ID_COUNT : 6;

  -- Pipeline logic. LAST_WORD_BYPASS is the one bypass that the plan
  -- states; the others are compares that the collision rules need. With a
  -- switch set to false the checker finds a counterexample.
  LAST_WORD_BYPASS : true;
  YOUNG_TAG_MISS : true;
  RESPONSE_YIELDS_TO_REPORT : true;
  DUPLICATE_YIELDS_TO_REPORT : true;
  SET_OVER_CLEAR : true;

  -- Cycles after a request's header in which a TIMEOUT for the older
  -- request of its tag takes the place of DUPLICATE_TAG, and cycles after
  -- a response's header in which a TIMEOUT of its request makes it
  -- unexpected. The pipeline needs 3 and 2, and the interface rows as
  -- written allow 0.
  DUPLICATE_WINDOW : 3;
  RESPONSE_WINDOW : 2;

type
  Tag : 0 .. TAG_COUNT - 1;
  TagInput : -1 .. TAG_COUNT - 1;
  Id : scalarset(ID_COUNT);
  Age : 0 .. 3;
  RequestStage : 0 .. 3;
  ResponseStage : 0 .. 2;

  Verdict : enum { MATCH, MISS, EITHER };
  DuplicateVerdict : enum { DUPLICATE, NO_DUPLICATE };

  -- replaces is the older request that a DUPLICATE_TAG will end
  Request : record
    tag : Tag;
    id : Id;
    duplicate : DuplicateVerdict;
    replaces : Id;
  end;

  -- A response of the other kind (MemData to a MemWr, Cmp to a MemRd) is
  -- an input of its own, so requests and entries need no kind.
  Response : record
    tag : Tag;
    otherKind : boolean;
    verdict : Verdict;
    expected : Id;
  end;

var
  -- Pipeline registers, undefined when empty. Response stage 2 also holds
  -- the word that the SRAM or the bypass gave at the edge into it.
  request : array [RequestStage] of Request;
  response : array [ResponseStage] of Response;
  entry : Id;

  -- Tracker: valid bits and ages in flops, words in the SRAM
  valid : array [Tag] of boolean;
  age : array [Tag] of Age;
  word : array [Tag] of Id;

  -- Reference: the outstanding request of each tag as of its header
  -- cycle. An id is undefined everywhere once its request has ended.
  outstanding : array [Tag] of Id;

-- Reference helpers

-- The first id goes by reference, because an undefined one may not be read
function Holds(var a : Id; b : Id) : boolean;
begin
  return !isundefined(a) & a = b;
end;

function InFlight(id : Id) : boolean;
begin
  return exists s : RequestStage do Holds(request[s].id, id) endexists;
end;

function Expired(t : Tag) : boolean;
begin
  return valid[t] & age[t] = 3 & !isundefined(outstanding[t]) & Holds(word[t], outstanding[t]);
end;

function Referenced(id : Id) : boolean;
begin
  return InFlight(id)
    | Holds(entry, id)
    | (exists t : Tag do Holds(word[t], id) | Holds(outstanding[t], id) endexists)
    | (exists s : RequestStage do Holds(request[s].replaces, id) endexists)
    | (exists s : ResponseStage do Holds(response[s].expected, id) endexists);
end;

-- A request ends once: by a matched response, a TIMEOUT or a DUPLICATE_TAG
procedure EndRequest(t : Tag; id : Id);
begin
  if Holds(word[t], id) then
    undefine word[t];
  end;
  if Holds(outstanding[t], id) then
    undefine outstanding[t];
  end;
  if Holds(entry, id) then
    undefine entry;
  end;
  for s : RequestStage do
    if Holds(request[s].replaces, id) then
      undefine request[s].replaces;
    end;
  end;
end;

-- A TIMEOUT ends a request that the specification may still time out. It
-- takes the place of a DUPLICATE_TAG or a response's judgement within the
-- windows above.
procedure ReportTimeout(t : Tag; id : Id);
var legal : boolean;
begin
  legal := Holds(outstanding[t], id);
  for s : RequestStage do
    if Holds(request[s].replaces, id) & request[s].duplicate = DUPLICATE then
      if s <= DUPLICATE_WINDOW then
        request[s].duplicate := NO_DUPLICATE;
        legal := true;
      end;
    end;
  end;
  for s : ResponseStage do
    if Holds(response[s].expected, id) then
      if response[s].verdict = EITHER | s <= RESPONSE_WINDOW then
        response[s].verdict := MISS;
        undefine response[s].expected;
        legal := true;
      else
        error "TIMEOUT for a request that a response has already matched";
      end;
    end;
  end;
  if !legal then
    error "TIMEOUT for a request that the specification no longer tracks";
  end;
  EndRequest(t, id);
end;

startstate "reset"
begin
  undefine request;
  undefine response;
  undefine entry;
  for t : Tag do
    valid[t] := false;
  end;
  undefine age;
  undefine word;
  undefine outstanding;
end;

-- Each firing is one core_clk cycle and the edge that ends it. Its
-- parameters are the cycle's headers (tag -1 for none) and tick. Stage 0
-- is filled and emptied within the firing, so stored states keep it empty.

ruleset requestTag : TagInput; responseTag : TagInput; otherKind : boolean;
        tick : boolean do
rule "cycle"
  responseTag >= 0 | !otherKind
==>
var
  picked : boolean;
  pickTag : Tag;
  matched : boolean;
  matchTag : Tag;
  writing : boolean;
  writeTag : Tag;
  seen : boolean;
  oldWord : array [Tag] of Id;
  fresh : Id;
  found : boolean;
  verdict : Verdict;
begin
  -- Headers of this cycle, the response ahead of the request
  cover "response in the cycle of a request of its tag" requestTag >= 0 & requestTag = responseTag;
  if responseTag >= 0 then
    cover "response one cycle after its request"
      !isundefined(outstanding[responseTag]) & Holds(request[1].id, outstanding[responseTag]);
    cover "response two cycles after its request"
      !isundefined(outstanding[responseTag]) & Holds(request[2].id, outstanding[responseTag]);
    if isundefined(outstanding[responseTag]) | otherKind
       | Holds(request[1].id, outstanding[responseTag]) then
      verdict := MISS;
    elsif Expired(responseTag) then
      verdict := EITHER;
    else
      verdict := MATCH;
    end;
    response[0].tag := responseTag;
    response[0].otherKind := otherKind;
    response[0].verdict := verdict;
    if verdict != MISS then
      response[0].expected := outstanding[responseTag];
    end;
    if verdict = MATCH then
      undefine outstanding[responseTag];
    end;
  end;

  if requestTag >= 0 then
    found := false;
    for i : Id do
      if !found & !Referenced(i) then
        found := true;
        fresh := i;
      end;
    end;
    if !found then
      error "model bound: no free request id";
    end;
    request[0].tag := requestTag;
    request[0].id := fresh;
    if isundefined(outstanding[requestTag]) then
      request[0].duplicate := NO_DUPLICATE;
    else
      request[0].duplicate := DUPLICATE;
      request[0].replaces := outstanding[requestTag];
    end;
    outstanding[requestTag] := fresh;
  end;

  writing := !isundefined(request[3].tag);
  if writing then
    writeTag := request[3].tag;
  end;

  -- Timeout report: lowest expired tag
  picked := false;
  for t : Tag do
    if !picked & valid[t] & age[t] = 3 then
      picked := true;
      pickTag := t;
    end;
  end;
  cover "two expired tags wait" forall t : Tag do valid[t] & age[t] = 3 endforall;

  -- Response stage 2: valid bit, kind and the word read at the edge into it
  matched := false;
  if !isundefined(response[2].tag) then
    matchTag := response[2].tag;
    matched := valid[matchTag] & !response[2].otherKind
               & !(YOUNG_TAG_MISS & writing & writeTag = matchTag)
               & !(RESPONSE_YIELDS_TO_REPORT & picked & pickTag = matchTag);
    cover "response yields to the report of its tag" picked & pickTag = matchTag & valid[matchTag];
    cover "response one cycle after a request of its tag meets its write"
      writing & writeTag = matchTag & valid[matchTag];
  end;

  if picked then
    if isundefined(word[pickTag]) then
      error "TIMEOUT for a request that has already ended";
    end;
    ReportTimeout(pickTag, word[pickTag]);
  end;

  if !isundefined(response[2].tag) then
    if matched then
      if response[2].verdict = MISS then
        error "response matched where the specification gives UNEXPECTED_TAG";
      end;
      if isundefined(entry) then
        error "response judged against the entry of a request that has ended";
      end;
      if isundefined(response[2].expected) | !Holds(entry, response[2].expected) then
        error "response judged against the entry of another request";
      end;
      -- A response judged while its tag waited expired frees it ahead of
      -- a newer request's duplicate check
      for s : RequestStage do
        if Holds(request[s].replaces, entry) then
          request[s].duplicate := NO_DUPLICATE;
        end;
      end;
      EndRequest(matchTag, entry);
    elsif response[2].verdict = MATCH then
      error "response unexpected where the specification matches it";
    end;
  end;

  -- Request stage 3: duplicate check as the request is written
  if writing then
    seen := valid[writeTag] & !(DUPLICATE_YIELDS_TO_REPORT & picked & pickTag = writeTag);
    cover "request in the cycle in which its tag is reported" picked & pickTag = writeTag;
    if request[3].duplicate = DUPLICATE & !seen then
      error "DUPLICATE_TAG missing";
    end;
    if request[3].duplicate = NO_DUPLICATE & seen then
      error "DUPLICATE_TAG where the specification has none";
    end;
    if seen then
      if isundefined(word[writeTag]) then
        error "DUPLICATE_TAG for a request that has already ended";
      end;
      if isundefined(request[3].replaces) | !Holds(word[writeTag], request[3].replaces) then
        error "DUPLICATE_TAG ends another request than the one replaced";
      end;
      EndRequest(writeTag, word[writeTag]);
    elsif !isundefined(word[writeTag]) then
      error "request overwritten while still outstanding";
    end;
  end;

  -- Clock edge. A read at the edge that writes its address returns the old
  -- word, and the bypass then gives the written one.
  oldWord := word;
  for t : Tag do
    if valid[t] & tick & age[t] < 3 then
      age[t] := age[t] + 1;
    end;
  end;
  if matched then
    valid[matchTag] := false;
    undefine age[matchTag];
  end;
  if picked then
    valid[pickTag] := false;
    undefine age[pickTag];
  end;
  if writing then
    word[writeTag] := request[3].id;
    if SET_OVER_CLEAR
       | !((matched & matchTag = writeTag) | (picked & pickTag = writeTag)) then
      valid[writeTag] := true;
      age[writeTag] := 0;
    end;
  end;

  undefine entry;
  response[2] := response[1];
  if !isundefined(response[2].tag) then
    if LAST_WORD_BYPASS & writing & writeTag = response[2].tag then
      entry := request[3].id;
    elsif !isundefined(oldWord[response[2].tag]) then
      entry := oldWord[response[2].tag];
    end;
  end;
  response[1] := response[0];
  undefine response[0];
  request[3] := request[2];
  request[2] := request[1];
  request[1] := request[0];
  undefine request[0];
end;
end;

-- Ownership

invariant "a valid bit stands for exactly one live request"
  forall t : Tag do
    valid[t] = !isundefined(word[t])
  endforall;

invariant "the outstanding request is in the pipeline or the tracker"
  forall t : Tag do
    isundefined(outstanding[t]) | InFlight(outstanding[t]) | Holds(word[t], outstanding[t])
  endforall;

invariant "ages only on valid tags"
  forall t : Tag do
    valid[t] = !isundefined(age[t])
  endforall;

-- Deadlock: from every state the tracker can drain

liveness "every tag can end"
  (forall t : Tag do !valid[t] endforall)
  & (forall s : RequestStage do isundefined(request[s].tag) endforall)
  & (forall s : ResponseStage do isundefined(response[s].tag) endforall);

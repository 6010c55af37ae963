-- DRAM model bank select in the request cycle, one rule per core_clk edge, two banks

-- Cut down to run in under five minutes: countdowns stop at 4 (at 5 the
-- run took 273 s, and at 7 it had not finished after 8 million states),
-- and every setting but T_RP is fixed. T_CL and BASE_LAT reach no select
-- register, so their writes are left out. The ACT-spacing compare of a
-- conflict and the spacing that it picks take one copy of T_RP (rpLate),
-- on both sides. The RTL takes the other tRP terms of a conflict from
-- derived settings two and three cycles older; the model gives them the
-- update cycle's rp on both sides, so a window right after a T_RP write is
-- checked only for the ACT-spacing terms.

const
  -- Countdown limit in place of 16,383. BASE_CL is BASE_LAT + T_CL and
  -- SLACK_RFC is SLACK + T_RFC.
  COUNT_MAX : 4;
  BASE_CL : 1;
  SLACK_RFC : 1;
  T_RCD : 1;
  T_RAS : 2;
  T_CCD : 2;
  T_RRD : 1;
  T_WR : 2;

  -- T_RP is the one setting that a select register reads. Its reset value
  -- is the lower one, so a write of it also stands for a cfg reset.
  T_RP_RESET : 1;
  T_RP_HIGH : 2;

  -- Select logic. With a switch set to false the checker finds a
  -- counterexample.
  SAME_BANK_BYPASS : true;
  DECREMENT_BETWEEN : true;
  BYPASS_AS_STORED : true;
  BYPASS_NEEDS_VALID : true;
  RESET_CLEARS_STAGE : true;
  RP_COPY_OF_SPACING : true;
  OPEN_ROW_FORWARD : true;

type
  Bank : 0 .. 1;
  Row : 0 .. 1;
  Count : 0 .. COUNT_MAX;
  RpValue : T_RP_RESET .. T_RP_HIGH;
  RpWrite : 0 .. T_RP_HIGH;
  RpSum : 0 .. COUNT_MAX + T_RP_HIGH;
  Wide : -64 .. 64;

  -- row is undefined while the bank is closed
  BankState : record
    open : boolean;
    row : Row;
    act : Count;
    col : Count;
    pre : Count;
  end;

  -- Request stage registers: stage_bank, stage_row, stage_write, row_hit,
  -- row_miss and the selected countdowns
  Stage : record
    bank : Bank;
    row : Row;
    write : boolean;
    hit : boolean;
    miss : boolean;
    act : Count;
    col : Count;
    pre : Count;
    rpPre : RpSum;
  end;

  Outcome : record
    lo : Wide;
    hi : Wide;
    act : Count;
    col : Count;
    pre : Count;
    bus : Count;
    actSpace : Count;
  end;

var
  banks : array [Bank] of BankState;
  bus : Count;
  actSpace : Count;

  -- T_RP as the settings register holds it (t_rp), its copy one cycle
  -- later (rp) and two cycles later (rpLate, the copy that rp_rrd_m1 and
  -- the select's rp are built from). Every other tRP term of the update
  -- cycle takes rp.
  tRp : RpValue;
  rp : RpValue;
  rpLate : RpValue;

  -- staged is stage_valid. The stage is undefined while it is empty,
  -- unless the bypass may read it.
  staged : boolean;
  stage : Stage;

-- Countdown arithmetic

function Decrement(value : Count) : Count;
begin
  if value = 0 then
    return 0;
  end;
  return value - 1;
end;

-- Stored value of a countdown written this cycle, given the written value
-- minus one
function NextCount(writtenMinusOne : Wide) : Count;
begin
  if writtenMinusOne < 0 then
    return 0;
  end;
  if writtenMinusOne > COUNT_MAX - 1 then
    return COUNT_MAX - 1;
  end;
  return writtenMinusOne;
end;

-- The specification's rule for the same: capped, then one lower next cycle
function Stored(written : Wide) : Count;
var capped : Wide;
begin
  capped := written;
  if capped > COUNT_MAX then
    capped := COUNT_MAX;
  end;
  if capped <= 0 then
    return 0;
  end;
  return capped - 1;
end;

function Larger(a : Wide; b : Wide) : Wide;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function Smaller(a : Wide; b : Wide) : Wide;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function ActToPre(write : boolean) : Wide;
begin
  if write then
    return Larger(T_RAS, T_RCD + T_WR);
  end;
  return T_RAS;
end;

-- Update cycle as cte_dram_model computes it, from the stage registers

function Implemented(s : Stage) : Outcome;
var
  result : Outcome;
  busOver : Wide;
  busOwn : Count;
  actOver : Wide;
  busWait : Wide;
  actWait : Wide;
begin
  if s.hit then
    result.lo := BASE_CL + s.col;
    result.col := NextCount(s.col + T_CCD - 1);
    result.act := Decrement(s.act);
    if s.write & s.col + T_WR > s.pre then
      result.pre := NextCount(s.col + T_WR - 1);
    else
      result.pre := Decrement(s.pre);
    end;
    busOver := bus - BASE_CL - s.col;
    busOwn := NextCount(s.col + BASE_CL + T_CCD - 1);
    actOver := 0;
    result.actSpace := Decrement(actSpace);
  elsif s.miss then
    result.lo := BASE_CL + T_RCD + s.act;
    result.col := NextCount(s.act + T_RCD + T_CCD - 1);
    result.act := NextCount(s.act + T_RAS + rp - 1);
    result.pre := NextCount(s.act + ActToPre(s.write) - 1);
    busOver := bus - (BASE_CL + T_RCD) - s.act;
    busOwn := NextCount(s.act + BASE_CL + T_RCD + T_CCD - 1);
    actOver := actSpace - s.act;
    if actOver > 0 then
      result.actSpace := NextCount(actSpace + T_RRD - 1);
    else
      result.actSpace := NextCount(s.act + T_RRD - 1);
    end;
  else
    result.lo := BASE_CL + rp + T_RCD + s.pre;
    result.col := NextCount(s.pre + rp + T_RCD + T_CCD - 1);
    result.act := NextCount(s.pre + T_RAS + rp + rp - 1);
    result.pre := NextCount(s.pre + rp + ActToPre(s.write) - 1);
    busOver := bus - (BASE_CL + rp + T_RCD) - s.pre;
    busOwn := NextCount(s.pre + BASE_CL + rp + T_RCD + T_CCD - 1);
    actOver := actSpace - s.rpPre;
    if actOver > 0 then
      result.actSpace := NextCount(actSpace + T_RRD - 1);
    else
      result.actSpace := NextCount(s.pre + rpLate + T_RRD - 1);
    end;
  end;

  busWait := 0;
  if s.write then
    result.bus := Decrement(bus);
  elsif busOver > 0 then
    result.bus := NextCount(bus + T_CCD - 1);
    busWait := busOver;
  else
    result.bus := busOwn;
  end;
  actWait := 0;
  if actOver > 0 then
    actWait := actOver;
  end;
  result.hi := result.lo + Smaller(SLACK_RFC + busWait + actWait, COUNT_MAX);
  return result;
end;

-- Update cycle as the specification gives it, from the bank state that
-- stands in that cycle

function Specified() : Outcome;
var
  result : Outcome;
  c : Wide;
  a : Wide;
  needsAct : boolean;
  spacingA : Wide;
  preWritten : Wide;
  busWait : Wide;
  actWait : Wide;
begin
  alias b : banks[stage.bank] do
    -- The ACT-spacing terms may read T_RP from another cycle than the rest
    if b.open & b.row = stage.row then
      c := b.col;
      a := 0;
      spacingA := 0;
      needsAct := false;
    elsif !b.open then
      c := b.act + T_RCD;
      a := b.act;
      spacingA := a;
      needsAct := true;
    else
      c := b.pre + rp + T_RCD;
      a := b.pre + rp;
      spacingA := b.pre + rpLate;
      needsAct := true;
    end;

    result.lo := BASE_CL + c;
    busWait := 0;
    if !stage.write & bus > result.lo then
      busWait := bus - result.lo;
    end;
    actWait := 0;
    if needsAct & actSpace > spacingA then
      actWait := actSpace - spacingA;
    end;
    result.hi := result.lo + Smaller(SLACK_RFC + busWait + actWait, COUNT_MAX);

    result.col := Stored(c + T_CCD);
    if needsAct then
      result.act := Stored(a + T_RAS + rp);
      preWritten := a + T_RAS;
      result.actSpace := Stored(Larger(actSpace, spacingA) + T_RRD);
    else
      result.act := Decrement(b.act);
      preWritten := b.pre;
      result.actSpace := Decrement(actSpace);
    end;
    if stage.write then
      preWritten := Larger(preWritten, c + T_WR);
      result.bus := Decrement(bus);
    else
      result.bus := Stored(Larger(bus, result.lo) + T_CCD);
    end;
    result.pre := Stored(preWritten);
  end;
  return result;
end;

function StartsAgree() : boolean;
var implemented : Outcome; specified : Outcome;
begin
  implemented := Implemented(stage);
  specified := Specified();
  return implemented.lo = specified.lo;
end;

function EndsAgree() : boolean;
var implemented : Outcome; specified : Outcome;
begin
  implemented := Implemented(stage);
  specified := Specified();
  return implemented.hi = specified.hi;
end;

function UpdatesAgree() : boolean;
var implemented : Outcome; specified : Outcome;
begin
  implemented := Implemented(stage);
  specified := Specified();
  return implemented.act = specified.act & implemented.col = specified.col
       & implemented.pre = specified.pre & implemented.bus = specified.bus
       & implemented.actSpace = specified.actSpace;
end;

startstate "reset"
begin
  for b : Bank do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].act := 0;
    banks[b].col := 0;
    banks[b].pre := 0;
  end;
  bus := 0;
  actSpace := 0;
  tRp := T_RP_RESET;
  rp := T_RP_RESET;
  rpLate := T_RP_RESET;
  staged := false;
  undefine stage;

  -- The stage registers have no reset. As the bypass without its valid
  -- reads them, they then start as an idle cycle of address 0 would leave
  -- them.
  if !BYPASS_NEEDS_VALID then
    stage.bank := 0;
    stage.row := 0;
    stage.write := false;
    stage.hit := false;
    stage.miss := true;
    stage.act := 0;
    stage.col := 0;
    stage.pre := 0;
    stage.rpPre := T_RP_RESET;
  end;
end;

-- Each firing is one core_clk cycle and the edge that ends it: the update
-- cycle of the staged request and the request cycle of the next. bank, row
-- and write are the request's, or the idle address bus when valid is
-- false. reset is a core reset in the cycle, and rpWrite a new T_RP
-- (0 for none) that the settings register takes at the edge.

ruleset valid : boolean; bank : Bank; row : Row; write : boolean;
        reset : boolean; rpWrite : RpWrite do
rule "cycle"
  (valid | !BYPASS_NEEDS_VALID | (bank = 0 & row = 0 & !write))
  & (rpWrite = 0 | rpWrite != tRp)
==>
var
  ahead : Outcome;
  aheadKnown : boolean;
  same : boolean;
  forward : boolean;
  selected : Stage;
begin
  -- Update of the request ahead; its next values also feed the bypass
  aheadKnown := staged | !BYPASS_NEEDS_VALID;
  if aheadKnown then
    ahead := Implemented(stage);
  end;

  -- Select of this cycle's request
  same := SAME_BANK_BYPASS & aheadKnown & stage.bank = bank;
  forward := OPEN_ROW_FORWARD & staged & stage.bank = bank;

  selected.bank := bank;
  selected.row := row;
  selected.write := write;
  if forward then
    selected.hit := stage.row = row;
    selected.miss := false;
  else
    selected.hit := banks[bank].open & banks[bank].row = row;
    selected.miss := !banks[bank].open;
  end;

  if same then
    if BYPASS_AS_STORED then
      selected.act := ahead.act;
      selected.col := ahead.col;
      selected.pre := ahead.pre;
    else
      selected.act := Decrement(ahead.act);
      selected.col := Decrement(ahead.col);
      selected.pre := Decrement(ahead.pre);
    end;
  elsif DECREMENT_BETWEEN then
    selected.act := Decrement(banks[bank].act);
    selected.col := Decrement(banks[bank].col);
    selected.pre := Decrement(banks[bank].pre);
  else
    selected.act := banks[bank].act;
    selected.col := banks[bank].col;
    selected.pre := banks[bank].pre;
  end;
  if RP_COPY_OF_SPACING then
    selected.rpPre := rp + selected.pre;
  else
    selected.rpPre := tRp + selected.pre;
  end;

  cover "same-bank bypass" valid & staged & stage.bank = bank;
  cover "same-bank bypass on a conflict" valid & staged & stage.bank = bank & !selected.hit & !selected.miss;
  cover "bypass in the cycle in which T_RP changes" valid & staged & stage.bank = bank & rp != tRp;
  cover "request after an idle cycle to a bank still counting down" valid & !staged & banks[bank].act > 0;
  cover "core reset with a request staged" reset & staged;
  cover "request in a reset cycle" reset & valid;
  cover "ACT-spacing wait on a conflict" staged & !stage.hit & !stage.miss & actSpace > stage.rpPre;
  cover "T_RP change between request and update cycle"
    staged & !stage.hit & !stage.miss & rp != tRp;
  cover "ACT-spacing copy of T_RP older than the update cycle's"
    staged & !stage.hit & !stage.miss & rpLate != rp;
  cover "write recovery sets the precharge countdown"
    staged & stage.hit & stage.write & stage.col + T_WR > stage.pre;
  cover "countdown at its cap" exists b : Bank do banks[b].act = COUNT_MAX - 1 endexists;

  -- Clock edge
  if reset then
    for b : Bank do
      banks[b].open := false;
      undefine banks[b].row;
      banks[b].act := 0;
      banks[b].col := 0;
      banks[b].pre := 0;
    end;
    bus := 0;
    actSpace := 0;
  else
    for b : Bank do
      if staged & stage.bank = b then
        banks[b].open := true;
        banks[b].row := stage.row;
        banks[b].act := ahead.act;
        banks[b].col := ahead.col;
        banks[b].pre := ahead.pre;
      else
        banks[b].act := Decrement(banks[b].act);
        banks[b].col := Decrement(banks[b].col);
        banks[b].pre := Decrement(banks[b].pre);
      end;
    end;
    if staged then
      bus := ahead.bus;
      actSpace := ahead.actSpace;
    else
      bus := Decrement(bus);
      actSpace := Decrement(actSpace);
    end;
  end;

  rpLate := rp;
  rp := tRp;
  if rpWrite != 0 then
    tRp := rpWrite;
  end;

  staged := valid & !(RESET_CLEARS_STAGE & reset);
  stage := selected;
  if !staged & BYPASS_NEEDS_VALID then
    undefine stage;
  end;
end;
end;

invariant "window start from the select registers matches the bank state"
  !staged | StartsAgree();

invariant "window end from the select registers matches the bank state"
  !staged | EndsAgree();

invariant "bank and rank update from the select registers match the bank state"
  !staged | UpdatesAgree();

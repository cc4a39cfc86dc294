const
  READ_QUEUE_0: 3;
  READ_QUEUE_1: 1;
  WRITE_QUEUE: 2;
  SCOREBOARD: 3;
  TAGS_0: 3;
  TAGS_1: 1;
  LIST_SIZE: 9;

  -- revision: 0 = base, 1 = final, with write-to-read forwarding
  FORWARD: 0;

  -- engine rules, 1 = obeyed
  ENGINE_ACC_LIMIT: 1;
  ENGINE_WB_AFTER_DATA: 1;
  ENGINE_WB_MATCHED: 1;

  -- ordering rules, 1 = as specified
  RULE_HOLD: 1;
  RULE_WINDOW_SKIPS_HELD: 1;
  RULE_WRITE_WAITS_FOR_READ: 1;
  RULE_HELD_NOT_FORWARDED: 1;
  RULE_FORWARD_YOUNGEST: 1;

type
  addr_t: scalarset (2);
  port_t: 0 .. 1;
  tag_t: 0 .. TAGS_0 - 1;
  index_t: 1 .. LIST_SIZE;
  count_t: 0 .. LIST_SIZE;
  credit_t: 0 .. SCOREBOARD;

  -- a version counts the queued writes of the address up to and including that write; the
  -- contents are version 0, and STALE marks a read that a younger write has overtaken
  version_t: 0 .. WRITE_QUEUE + 1;

  kind_t: enum { READ, WRITE };
  phase_t: enum { QUEUED, RESERVED };
  role_t: enum { FREE, PLAIN, ACC };

  -- one request in handshake order; a granted accumulation read stays as its reservation
  entry_t: record
    kind: kind_t;
    port: port_t;
    tag: tag_t;
    addr: addr_t;
    acc: boolean;
    phase: phase_t;
    matched: boolean;
    expect: version_t;
    version: version_t;
    -- final revision: a reservation whose read took a queued write's data
    forwarded: boolean;
  end;

  response_t: record
    valid: boolean;
    acc: boolean;
    addr: addr_t;
  end;

  outstanding_t: record
    role: role_t;
    addr: addr_t;
  end;

var
  list: array [index_t] of entry_t;
  used: count_t;
  response: array [port_t] of array [tag_t] of response_t;
  engine: array [port_t] of array [tag_t] of outstanding_t;
  owed: array [addr_t] of credit_t;

const
  STALE: WRITE_QUEUE + 1;

function read_queue_depth(p: port_t): count_t;
begin
  if p = 0 then return READ_QUEUE_0; else return READ_QUEUE_1; end;
end;

function is_held(i: index_t): boolean;
begin
  if RULE_HOLD = 0 then return false; end;
  for j: index_t do
    if j < i & list[j].kind = READ & list[j].acc & list[j].addr = list[i].addr then
      return true;
    end;
  end;
  return false;
end;

function queued_reads(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for j: index_t do
    if j <= used & list[j].kind = READ & list[j].phase = QUEUED & list[j].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_writes(a: addr_t; all: boolean): count_t;
var n: count_t;
begin
  n := 0;
  for j: index_t do
    if j <= used & list[j].kind = WRITE & (all | list[j].addr = a) then n := n + 1; end;
  end;
  return n;
end;

function entries_used(): count_t;
var n: count_t;
begin
  n := 0;
  for j: index_t do
    if j <= used & list[j].kind = READ & list[j].acc then n := n + 1; end;
  end;
  return n;
end;

function open_accumulations(): count_t;
var n: count_t;
begin
  n := 0;
  for j: index_t do
    if j <= used & list[j].kind = READ & list[j].acc & !list[j].matched then n := n + 1; end;
  end;
  return n;
end;

function read_ready(p: port_t): boolean;
begin
  return queued_reads(p) < read_queue_depth(p) & SCOREBOARD - entries_used() >= 2;
end;

-- the two oldest queued reads of the port that are not held
function in_window(i: index_t): boolean;
var ahead: count_t;
begin
  if !(i <= used & list[i].kind = READ & list[i].phase = QUEUED) then return false; end;
  if is_held(i) then return false; end;
  ahead := 0;
  for j: index_t do
    if j < i & list[j].kind = READ & list[j].phase = QUEUED & list[j].port = list[i].port then
      if RULE_WINDOW_SKIPS_HELD = 0 | !is_held(j) then ahead := ahead + 1; end;
    end;
  end;
  return ahead < 2;
end;

-- the queued write older than read i whose data a forwarded read takes, 0 if none
function forward_source(i: index_t): count_t;
var w: count_t;
begin
  w := 0;
  for j: index_t do
    if j < i & list[j].kind = WRITE & list[j].addr = list[i].addr then
      if RULE_FORWARD_YOUNGEST = 1 | w = 0 then w := j; end;
    end;
  end;
  return w;
end;

function read_eligible(i: index_t): boolean;
begin
  if FORWARD = 1 & RULE_HELD_NOT_FORWARDED = 0 then
    if i <= used & list[i].kind = READ & list[i].phase = QUEUED & is_held(i) then
      if forward_source(i) != 0 then return true; end;
    end;
  end;
  if !in_window(i) then return false; end;
  return FORWARD = 1 | forward_source(i) = 0;
end;

function write_head(): count_t;
begin
  for j: index_t do
    if j <= used & list[j].kind = WRITE then return j; end;
  end;
  return 0;
end;

function write_eligible(h: index_t): boolean;
begin
  if RULE_WRITE_WAITS_FOR_READ = 0 then return true; end;
  for j: index_t do
    if j < h & list[j].kind = READ & list[j].phase = QUEUED & list[j].addr = list[h].addr & !is_held(j) then
      return false;
    end;
  end;
  return true;
end;

function head_eligible(): boolean;
var h: count_t;
begin
  h := write_head();
  if h = 0 then return false; end;
  return write_eligible(h);
end;

function anything_eligible(): boolean;
begin
  for j: index_t do
    if read_eligible(j) then return true; end;
  end;
  return head_eligible();
end;

function anything_queued_not_held(): boolean;
begin
  for j: index_t do
    if j <= used & list[j].phase = QUEUED & (list[j].kind = WRITE | !is_held(j)) then return true; end;
  end;
  return false;
end;

-- the youngest accumulation read of the address ahead of position before, 0 if none
function holder(a: addr_t; before: count_t): count_t;
var h: count_t;
begin
  h := 0;
  for j: index_t do
    if j < before & list[j].kind = READ & list[j].acc & list[j].addr = a then h := j; end;
  end;
  return h;
end;

function oldest_unmatched(a: addr_t): count_t;
begin
  for j: index_t do
    if j <= used & list[j].kind = READ & list[j].acc & list[j].addr = a & !list[j].matched then return j; end;
  end;
  return 0;
end;

function tags(p: port_t): count_t;
begin
  if p = 0 then return TAGS_0; else return TAGS_1; end;
end;

function free_tag(p: port_t): tag_t;
begin
  for t: tag_t do
    if t < tags(p) & engine[p][t].role = FREE then return t; end;
  end;
  error "no free tag";
end;

function tag_available(p: port_t): boolean;
begin
  return exists t: tag_t do t < tags(p) & engine[p][t].role = FREE end;
end;

procedure remove(i: index_t);
begin
  for j: index_t do
    if j >= i & j < used then list[j] := list[j + 1]; end;
  end;
  undefine list[used];
  used := used - 1;
end;

-- a write-back binds the held reads whose youngest holder is its reservation
procedure accept_write(a: addr_t; acc: boolean);
var m: count_t;
    k: count_t;
    stop: boolean;
begin
  assert used < LIST_SIZE "list overflow";
  used := used + 1;
  undefine list[used];
  list[used].kind := WRITE;
  list[used].phase := QUEUED;
  list[used].addr := a;
  list[used].acc := false;
  list[used].version := queued_writes(a, false);
  if acc then
    m := oldest_unmatched(a);
    if m = 0 then
      if ENGINE_WB_MATCHED = 1 then
        error "write-back with no unretired accumulation read";
      end;
    else
      list[used].acc := true;
      list[m].matched := true;
      stop := false;
      k := m + 1;
      while !stop & k < used do
        if list[k].kind = READ & list[k].addr = a then
          if isundefined(list[k].expect) then
            list[k].expect := list[used].version;
            cover "held read takes a later write-back's data" true;
          end;
          if list[k].acc then stop := true; end;
        end;
        k := k + 1;
      end;
    end;
  end;
end;

procedure accept_read(p: port_t; a: addr_t; role: role_t);
var t: tag_t;
    h: count_t;
begin
  assert used < LIST_SIZE "list overflow";
  t := free_tag(p);
  engine[p][t].role := role;
  engine[p][t].addr := a;
  h := holder(a, used + 1);
  used := used + 1;
  undefine list[used];
  list[used].kind := READ;
  list[used].port := p;
  list[used].tag := t;
  list[used].addr := a;
  list[used].acc := role = ACC;
  list[used].phase := QUEUED;
  if role = ACC then list[used].matched := false; end;
  if h = 0 then
    list[used].expect := queued_writes(a, false);
  elsif list[h].matched then
    list[used].expect := queued_writes(a, false);
  end;
end;

-- a write moves every version of its address one step closer to the contents
procedure perform_write_versions(a: addr_t);
begin
  for j: index_t do
    if j <= used & list[j].addr = a then
      if list[j].kind = WRITE then
        list[j].version := list[j].version - 1;
      elsif list[j].phase = QUEUED & !isundefined(list[j].expect) then
        if list[j].expect = 0 | list[j].expect = STALE then
          list[j].expect := STALE;
        else
          list[j].expect := list[j].expect - 1;
        end;
      end;
    end;
  end;
end;

-- an accumulation read of the address of read i after it, and a read that it holds
function dr2_after(i: index_t): boolean;
begin
  for k: index_t do
    if k > i & k <= used & list[k].kind = READ & list[k].acc & list[k].addr = list[i].addr then
      if exists m: index_t do m > k & m <= used & list[m].kind = READ & list[m].phase = QUEUED
                              & list[m].addr = list[i].addr end then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a forwarded accumulation read holds a younger read of its address while its source is queued
function dr2_accumulation(): boolean;
begin
  for i: index_t do
    if i <= used & list[i].kind = READ & list[i].phase = RESERVED then
      if list[i].forwarded then
        if exists w: index_t do w < i & list[w].kind = WRITE & list[w].addr = list[i].addr end
           & exists k: index_t do k > i & k <= used & list[k].kind = READ & list[k].phase = QUEUED
                                  & list[k].addr = list[i].addr end then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function dr1_first_form(): boolean;
var seen: 0 .. 3;
    y: addr_t;
    h: count_t;
begin
  for p: port_t do
    seen := 0;
    for j: index_t do
      if j <= used & list[j].kind = READ & list[j].phase = QUEUED & list[j].port = p then
        if seen < 2 & is_held(j) then
          seen := seen + 1;
        elsif seen = 2 & !is_held(j) then
          seen := 3;
          y := list[j].addr;
        end;
      end;
    end;
    if seen = 3 then
      h := write_head();
      if h != 0 then
        if !list[h].acc & list[h].addr = y then
          if exists j: index_t do j > h & j <= used & list[j].kind = WRITE & list[j].acc end then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function dr1_second_form(): boolean;
var h: count_t;
begin
  h := write_head();
  if h = 0 | SCOREBOARD - entries_used() >= 2 then return false; end;
  if list[h].acc then return false; end;
  return exists j: index_t do j > h & j <= used & list[j].kind = WRITE & list[j].acc end;
end;

startstate "empty"
begin
  for j: index_t do undefine list[j]; end;
  used := 0;
  for a: addr_t do owed[a] := 0; end;
  for p: port_t do
    for t: tag_t do
      response[p][t].valid := false;
      undefine response[p][t].acc;
      undefine response[p][t].addr;
      engine[p][t].role := FREE;
      undefine engine[p][t].addr;
    end;
  end;
end;

-- engine to store: requests
ruleset p: port_t; a: addr_t do
  rule "plain read"
    read_ready(p) & tag_available(p)
  ==>
  begin
    accept_read(p, a, PLAIN);
  end;

  rule "accumulation read"
    read_ready(p) & tag_available(p)
    & (ENGINE_ACC_LIMIT = 0 | open_accumulations() < SCOREBOARD - 2)
  ==>
  begin
    accept_read(p, a, ACC);
  end;
end;

ruleset a: addr_t do
  rule "plain write"
    queued_writes(a, true) < WRITE_QUEUE
  ==>
  begin
    accept_write(a, false);
  end;

  rule "write-back"
    queued_writes(a, true) < WRITE_QUEUE
    & (ENGINE_WB_AFTER_DATA = 0 | owed[a] > 0)
    & (ENGINE_WB_MATCHED = 0 | oldest_unmatched(a) != 0)
  ==>
  begin
    if ENGINE_WB_AFTER_DATA = 1 then owed[a] := owed[a] - 1; end;
    accept_write(a, true);
  end;
end;

-- store: perform one eligible request at its grant
ruleset i: index_t do
  rule "perform read"
    read_eligible(i)
  ==>
  var p: port_t;
      t: tag_t;
      w: count_t;
  begin
    p := list[i].port;
    t := list[i].tag;
    w := forward_source(i);
    assert !isundefined(list[i].expect) "read performed before the write-back that it waits for";
    if w = 0 then
      assert list[i].expect = 0 "read returned the wrong version";
    else
      assert list[i].expect = list[w].version "read returned the wrong version";
    end;
    cover "read forwarded from a write behind the write head" FORWARD = 0 | (w != 0 & w != write_head());
    cover "DR-2 sequence with a forwarded plain read"
      FORWARD = 0 | (w != 0 & !list[i].acc & dr2_after(i));
    assert !response[p][t].valid "tag reused before its response";
    response[p][t].valid := true;
    response[p][t].acc := list[i].acc;
    response[p][t].addr := list[i].addr;
    if list[i].acc then
      list[i].phase := RESERVED;
      list[i].forwarded := w != 0;
      undefine list[i].tag;
      undefine list[i].expect;
    else
      remove(i);
    end;
  end;
end;

rule "perform write"
  head_eligible()
==>
var h: index_t;
    a: addr_t;
    o: count_t;
begin
  h := write_head();
  a := list[h].addr;
  assert list[h].version = 1 "writes performed out of handshake order";
  for j: index_t do
    if j > h & j <= used & list[j].kind = READ & list[j].acc & list[j].addr = a & list[j].phase = RESERVED then
      if !list[j].forwarded then
        error "read performed before an older write of its address";
      end;
    end;
  end;
  if list[h].acc then
    o := 0;
    for j: index_t do
      if o = 0 & j < h & list[j].kind = READ & list[j].acc & list[j].addr = a then o := j; end;
    end;
    assert o != 0 "write-back with no reservation to retire";
    assert list[o].matched "reservation retired by a write-back that is not its own";
    assert list[o].phase = RESERVED "write-back performed before its accumulation read";
    remove(h);
    remove(o);
  else
    remove(h);
  end;
  perform_write_versions(a);
end;

-- store to engine: responses, in any order
ruleset p: port_t; t: tag_t do
  rule "response"
    response[p][t].valid
  ==>
  begin
    switch engine[p][t].role
    case FREE:
      error "response for a tag that is not outstanding";
    case PLAIN:
      assert !response[p][t].acc "accumulation response for a plain read";
    case ACC:
      assert response[p][t].acc "plain response for an accumulation read";
      if ENGINE_WB_AFTER_DATA = 1 then
        owed[engine[p][t].addr] := owed[engine[p][t].addr] + 1;
      end;
    else
      error "unexpected response";
    end;
    assert response[p][t].addr = engine[p][t].addr "response for another address";
    engine[p][t].role := FREE;
    undefine engine[p][t].addr;
    response[p][t].valid := false;
    undefine response[p][t].acc;
    undefine response[p][t].addr;
  end;
end;

invariant "scoreboard within its size"
  entries_used() <= SCOREBOARD;

invariant "read queues within their depth"
  forall p: port_t do queued_reads(p) <= read_queue_depth(p) end;

invariant "one granted reservation per address, the oldest"
  forall i: index_t do
    (i <= used & list[i].kind = READ & list[i].phase = RESERVED)
    -> !exists j: index_t do j < i & list[j].kind = READ & list[j].acc & list[j].addr = list[i].addr end
  end;

invariant "write-backs match reservations oldest first"
  forall i: index_t do
    (i <= used & list[i].kind = READ & list[i].acc & list[i].matched)
    -> forall j: index_t do (j < i & list[j].kind = READ & list[j].acc & list[j].addr = list[i].addr) -> list[j].matched end
  end;

invariant "a request that is not held can always be performed"
  anything_queued_not_held() -> anything_eligible();

cover "first DR-1 sequence" dr1_first_form();
cover "second DR-1 sequence" dr1_second_form();
cover "DR-2 sequence with a forwarded accumulation read" FORWARD = 0 | dr2_accumulation();
cover "two reservations of one address"
  exists i: index_t do exists j: index_t do
    i < j & j <= used & list[i].kind = READ & list[i].acc & list[j].kind = READ & list[j].acc & list[i].addr = list[j].addr
  end end;

liveness "every request completes"
  used = 0
  & forall a: addr_t do owed[a] = 0 end
  & forall p: port_t do forall t: tag_t do engine[p][t].role = FREE end end;

const
  READ_QUEUE_0: 3;
  READ_QUEUE_1: 2;
  WRITE_QUEUE: 2;
  SCOREBOARD: 3;
  PATH: 2;
  ONE_BANK: 0;
  LIST_SIZE: 10;
  DRAIN_CYCLES: 40;

  -- revision: 0 = base, 1 = final, with write-to-read forwarding
  FORWARD: 0;

  -- engine rules, 1 = obeyed
  ENGINE_ACC_LIMIT: 1;
  ENGINE_HELD_LIMIT: 1;

  -- ordering rules, 1 = as specified
  RULE_HOLD: 1;
  RULE_WINDOW_SKIPS_HELD: 1;
  RULE_WRITE_WAITS_FOR_READ: 1;
  RULE_ENTRY_AT_ACCEPT: 1;
  RULE_HELD_NOT_FORWARDED: 1;
  RULE_FORWARD_YOUNGEST: 1;
  RULE_ENTRY_KEPT: 1;

type
  addr_t: scalarset (2);
  port_t: 0 .. 1;
  stage_t: 1 .. PATH;
  index_t: 1 .. LIST_SIZE;
  count_t: 0 .. LIST_SIZE;
  credit_t: 0 .. SCOREBOARD;
  entry_slot_t: scalarset (WRITE_QUEUE);

  -- a version counts the writes of the address not yet performed at the bank, up to and
  -- including that write; the bank holds version 0, and STALE marks a read that a younger
  -- write has overtaken
  version_t: 0 .. WRITE_QUEUE + PATH + 1;

  -- an operand read is a plain read of a bank that no other request of the model uses
  kind_t: enum { READ, OPERAND, WRITE };
  phase_t: enum { QUEUED, RESERVED };
  request_t: enum { IDLE, PLAIN, ACC, FETCH };

  entry_t: record
    kind: kind_t;
    port: port_t;
    addr: addr_t;
    acc: boolean;
    phase: phase_t;
    matched: boolean;
    value: version_t;
    -- final revision: a write's queue entry, and a granted accumulation read that was forwarded
    entry: entry_slot_t;
    forwarded: boolean;
  end;

  -- one access on its way to the bank; acc marks an accumulation read or a write-back, and a
  -- forwarded read loads its data from the write-queue entry named by source
  slot_t: record
    valid: boolean;
    operand: boolean;
    addr: addr_t;
    acc: boolean;
    value: version_t;
    forwarded: boolean;
    source: entry_slot_t;
  end;

  stage_contents_t: record
    read: array [port_t] of slot_t;
    write: slot_t;
  end;

var
  list: array [index_t] of entry_t;
  used: count_t;
  pipe: array [stage_t] of stage_contents_t;
  owed: array [addr_t] of credit_t;
  operand_need: credit_t;
  operand_credit: credit_t;

  -- counts kept beside the list to keep the guards cheap
  queued: array [port_t] of count_t;
  writes_queued: count_t;
  entries: count_t;
  open: count_t;

const
  STALE: WRITE_QUEUE + PATH + 1;

function read_queue_depth(p: port_t): count_t;
begin
  if p = 0 then return READ_QUEUE_0; else return READ_QUEUE_1; end;
end;

function is_read(j: index_t): boolean;
begin
  return j <= used & list[j].kind = READ;
end;

-- a forwarded read on its way still needs the entry's data
function referenced(e: entry_slot_t): boolean;
begin
  for s: stage_t do
    for p: port_t do
      if pipe[s].read[p].valid then
        if pipe[s].read[p].forwarded then
          if pipe[s].read[p].source = e then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function entry_written(e: entry_slot_t): boolean;
begin
  for j: index_t do
    if j <= used then
      if list[j].kind = WRITE then
        if list[j].entry = e then return true; end;
      end;
    end;
  end;
  return false;
end;

function entry_in_use(e: entry_slot_t): boolean;
begin
  if entry_written(e) then return true; end;
  return RULE_ENTRY_KEPT = 1 & referenced(e);
end;

function write_ready(): boolean;
begin
  if FORWARD = 0 then return writes_queued < WRITE_QUEUE; end;
  return exists e: entry_slot_t do !entry_in_use(e) end;
end;

function is_held(i: index_t): boolean;
begin
  if RULE_HOLD = 0 then return false; end;
  for j: index_t do
    if j < i & list[j].kind = READ then
      if list[j].acc & list[j].addr = list[i].addr then return true; end;
    end;
  end;
  return false;
end;

function read_ready(p: port_t): boolean;
begin
  if queued[p] >= read_queue_depth(p) then return false; end;
  return RULE_ENTRY_AT_ACCEPT = 0 | SCOREBOARD - entries >= 2;
end;

-- an accumulation read of the address without an accepted write-back
function open_address(a: addr_t): boolean;
begin
  for j: index_t do
    if is_read(j) then
      if list[j].acc & list[j].addr = a & !list[j].matched then return true; end;
    end;
  end;
  return false;
end;

-- queued reads of the port that wait on a write-back the engine has not sent
function held_open(p: port_t): count_t;
var n: count_t;
    seen: array [addr_t] of boolean;
begin
  n := 0;
  for b: addr_t do seen[b] := false; end;
  for j: index_t do
    if is_read(j) then
      if list[j].phase = QUEUED & list[j].port = p & seen[list[j].addr] then n := n + 1; end;
      if list[j].acc & !list[j].matched then seen[list[j].addr] := true; end;
    end;
  end;
  return n;
end;

function held_limit(p: port_t; a: addr_t; earlier_acc: boolean): boolean;
begin
  if ENGINE_HELD_LIMIT = 0 | queued[p] + 1 < read_queue_depth(p) then return true; end;
  if !earlier_acc & !open_address(a) then return true; end;
  return held_open(p) + 1 < read_queue_depth(p);
end;

-- writes of the address accepted and not yet performed at the bank
function pending_writes(a: addr_t): count_t;
var n: count_t;
begin
  n := 0;
  for j: index_t do
    if j <= used & list[j].kind = WRITE then
      if list[j].addr = a then n := n + 1; end;
    end;
  end;
  for s: stage_t do
    if pipe[s].write.valid then
      if pipe[s].write.addr = a then n := n + 1; end;
    end;
  end;
  return n;
end;

function holder(a: addr_t): count_t;
var h: count_t;
begin
  h := 0;
  for j: index_t do
    if is_read(j) then
      if list[j].acc & list[j].addr = a then h := j; end;
    end;
  end;
  return h;
end;

function oldest_unmatched(a: addr_t): count_t;
begin
  for j: index_t do
    if is_read(j) then
      if list[j].acc & list[j].addr = a & !list[j].matched then return j; end;
    end;
  end;
  return 0;
end;

function oldest_acc(a: addr_t): count_t;
begin
  for j: index_t do
    if is_read(j) then
      if list[j].acc & list[j].addr = a then return j; end;
    end;
  end;
  return 0;
end;

function drained(): boolean;
begin
  return used = 0 & operand_need = 0 & operand_credit = 0
    & (forall a: addr_t do owed[a] = 0 end)
    & forall s: stage_t do !pipe[s].write.valid & forall p: port_t do !pipe[s].read[p].valid end end;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure accept_read(p: port_t; a: addr_t; request: request_t);
var h: count_t;
begin
  assert used < LIST_SIZE "list overflow";
  if request != FETCH then h := holder(a); end;
  queued[p] := queued[p] + 1;
  used := used + 1;
  undefine list[used];
  list[used].port := p;
  list[used].phase := QUEUED;
  if request = FETCH then
    list[used].kind := OPERAND;
    operand_need := operand_need - 1;
  else
    list[used].kind := READ;
    list[used].addr := a;
    list[used].acc := request = ACC;
    if request = ACC then
      list[used].matched := false;
      open := open + 1;
      operand_need := operand_need + 1;
      if RULE_ENTRY_AT_ACCEPT = 1 then entries := entries + 1; end;
    end;
    if h = 0 then
      list[used].value := pending_writes(a);
    elsif list[h].matched then
      list[used].value := pending_writes(a);
    end;
  end;
end;

-- a write-back binds the held reads whose youngest holder is its reservation
procedure accept_write(a: addr_t; acc: boolean);
var m: count_t;
    k: count_t;
    stop: boolean;
    found: boolean;
    chosen: entry_slot_t;
begin
  assert used < LIST_SIZE "list overflow";
  if FORWARD = 1 then
    found := false;
    for e: entry_slot_t do
      if !found & !entry_in_use(e) then
        found := true;
        chosen := e;
      end;
    end;
    assert found "write accepted with no free entry";
    assert !referenced(chosen) "write-queue entry refilled before its forwarded read loaded the data";
  end;
  used := used + 1;
  undefine list[used];
  if FORWARD = 1 then list[used].entry := chosen; end;
  list[used].kind := WRITE;
  list[used].phase := QUEUED;
  list[used].addr := a;
  list[used].acc := false;
  list[used].value := pending_writes(a);
  writes_queued := writes_queued + 1;
  if acc then
    owed[a] := owed[a] - 1;
    operand_credit := operand_credit - 1;
    m := oldest_unmatched(a);
    assert m != 0 "write-back with no unretired accumulation read";
    list[used].acc := true;
    list[m].matched := true;
    open := open - 1;
    stop := false;
    k := m + 1;
    while !stop & k < used do
      if list[k].kind = READ then
        if list[k].addr = a then
          if isundefined(list[k].value) then
            list[k].value := list[used].value;
            cover "held read takes a later write-back's data" true;
          end;
          if list[k].acc then stop := true; end;
        end;
      end;
      k := k + 1;
    end;
  end;
end;

procedure age_version(var value: version_t);
begin
  if !isundefined(value) then
    if value = 0 | value = STALE then
      value := STALE;
    else
      value := value - 1;
    end;
  end;
end;

-- a write reaching the bank moves every version of its address one step closer
procedure performed(a: addr_t);
begin
  for j: index_t do
    if j <= used & list[j].kind != OPERAND then
      if list[j].addr = a & list[j].phase = QUEUED then
        if list[j].kind = WRITE then
          list[j].value := list[j].value - 1;
        else
          age_version(list[j].value);
        end;
      end;
    end;
  end;
  for s: stage_t do
    if pipe[s].write.valid then
      if pipe[s].write.addr = a then pipe[s].write.value := pipe[s].write.value - 1; end;
    end;
    for p: port_t do
      if pipe[s].read[p].valid then
        if !pipe[s].read[p].operand then
          if pipe[s].read[p].addr = a then age_version(pipe[s].read[p].value); end;
        end;
      end;
    end;
  end;
end;

procedure cycle(request_0: request_t; addr_0: addr_t;
                request_1: request_t; addr_1: addr_t;
                write: request_t; addr_w: addr_t);
var granted: array [index_t] of boolean;
    drop: array [index_t] of boolean;
    port_taken: array [port_t] of boolean;
    bank_taken: array [addr_t] of boolean;
    acc_ahead: array [addr_t] of boolean;
    write_ahead: array [addr_t] of boolean;
    read_ahead: array [addr_t] of boolean;
    youngest_write: array [addr_t] of count_t;
    oldest_write: array [addr_t] of count_t;
    source_of: array [index_t] of count_t;
    behind_head: boolean;
    forwardable: boolean;
    first_write: count_t;
    ahead: array [port_t] of count_t;
    held_ahead: array [port_t] of count_t;
    operand_bank: boolean;
    any_bank: boolean;
    write_seen: boolean;
    free_bank: boolean;
    held: boolean;
    first_open: count_t;
    new_entries: count_t;
    a: addr_t;
    p: port_t;
    o: count_t;
    i: count_t;
    incoming: stage_contents_t;
begin
  -- arbiter: window, eligibility and oldest-first bank-disjoint grant, in one pass by age
  for j: index_t do
    granted[j] := false;
    source_of[j] := 0;
  end;
  behind_head := false;
  first_write := 0;
  for q: port_t do
    port_taken[q] := false;
    ahead[q] := 0;
    held_ahead[q] := 0;
  end;
  for b: addr_t do
    bank_taken[b] := false;
    acc_ahead[b] := false;
    write_ahead[b] := false;
    read_ahead[b] := false;
    youngest_write[b] := 0;
    oldest_write[b] := 0;
  end;
  operand_bank := false;
  any_bank := false;
  write_seen := false;
  first_open := 0;
  new_entries := entries;
  for j: index_t do
    if j <= used then
      if list[j].kind = OPERAND then
        p := list[j].port;
        if first_open = 0 then first_open := j; end;
        if ahead[p] < 2 & !port_taken[p] & !operand_bank then
          granted[j] := true;
          port_taken[p] := true;
          operand_bank := true;
        end;
        ahead[p] := ahead[p] + 1;
      elsif list[j].kind = READ then
        a := list[j].addr;
        held := RULE_HOLD = 1 & acc_ahead[a];
        -- final revision: a read with an older queued write of its address takes that write's data
        forwardable := FORWARD = 1 & write_ahead[a] & (!held | RULE_HELD_NOT_FORWARDED = 0);
        if list[j].phase = QUEUED then
          p := list[j].port;
          if held & !forwardable then
            held_ahead[p] := held_ahead[p] + 1;
            if RULE_WINDOW_SKIPS_HELD = 0 then ahead[p] := ahead[p] + 1; end;
          else
            if first_open = 0 then first_open := j; end;
            free_bank := !bank_taken[a] & !(ONE_BANK = 1 & any_bank);
            if ahead[p] < 2 & (!write_ahead[a] | forwardable) & !port_taken[p] & free_bank
               & (RULE_ENTRY_AT_ACCEPT = 1 | !list[j].acc | new_entries < SCOREBOARD) then
              granted[j] := true;
              port_taken[p] := true;
              bank_taken[a] := true;
              any_bank := true;
              if RULE_ENTRY_AT_ACCEPT = 0 & list[j].acc then new_entries := new_entries + 1; end;
              -- a read queue of two never holds the first DR-1 sequence
              cover "read granted past two held reads of its port" READ_QUEUE_0 < 3 | held_ahead[p] >= 2;
              if forwardable then
                if RULE_FORWARD_YOUNGEST = 1 then
                  source_of[j] := youngest_write[a];
                else
                  source_of[j] := oldest_write[a];
                end;
                if source_of[j] != first_write then behind_head := true; end;
              end;
            end;
            ahead[p] := ahead[p] + 1;
            read_ahead[a] := true;
          end;
        end;
        if list[j].acc then acc_ahead[a] := true; end;
      else
        a := list[j].addr;
        if first_write = 0 then first_write := j; end;
        youngest_write[a] := j;
        if oldest_write[a] = 0 then oldest_write[a] := j; end;
        if !write_seen then
          if first_open = 0 then first_open := j; end;
          write_seen := true;
          free_bank := !bank_taken[a] & !(ONE_BANK = 1 & any_bank);
          if (RULE_WRITE_WAITS_FOR_READ = 0 | !read_ahead[a]) & free_bank then
            granted[j] := true;
            bank_taken[a] := true;
            any_bank := true;
          end;
        end;
        write_ahead[a] := true;
      end;
    end;
  end;
  -- an accumulation read waiting for a scoreboard entry is not held, so the old entry rule
  -- is left to the drain check
  assert RULE_ENTRY_AT_ACCEPT = 0 | first_open = 0 | granted[first_open]
    "oldest request that is not held was not granted";
  cover "read forwarded from a write behind the write head" FORWARD = 0 | behind_head;

  -- bank: the accesses granted PATH cycles ago
  for q: port_t do
    if pipe[PATH].read[q].valid then
      if pipe[PATH].read[q].operand then
        operand_credit := operand_credit + 1;
      else
        if !pipe[PATH].read[q].forwarded then
          assert !isundefined(pipe[PATH].read[q].value) "read performed before the write-back that it waits for";
          assert pipe[PATH].read[q].value = 0 "read returned the wrong version";
        end;
        if pipe[PATH].read[q].acc then
          owed[pipe[PATH].read[q].addr] := owed[pipe[PATH].read[q].addr] + 1;
        end;
      end;
    end;
  end;
  if pipe[PATH].write.valid then
    assert pipe[PATH].write.value = 1 "writes performed out of handshake order";
    a := pipe[PATH].write.addr;
    clear_slot(pipe[PATH].write);
    performed(a);
  end;
  for s: stage_t do
    if s > 1 then pipe[PATH + 2 - s] := pipe[PATH + 1 - s]; end;
  end;

  -- granted requests enter the path
  for q: port_t do clear_slot(incoming.read[q]); end;
  clear_slot(incoming.write);
  for j: index_t do
    if granted[j] then
      if list[j].kind = WRITE then
        incoming.write.valid := true;
        incoming.write.operand := false;
        incoming.write.addr := list[j].addr;
        incoming.write.acc := list[j].acc;
        incoming.write.value := list[j].value;
        writes_queued := writes_queued - 1;
        for k: index_t do
          if k > j & is_read(k) then
            if list[k].acc & list[k].addr = list[j].addr & list[k].phase = RESERVED then
              if !list[k].forwarded then
                error "read performed before an older write of its address";
              end;
            end;
          end;
        end;
      else
        p := list[j].port;
        incoming.read[p].valid := true;
        incoming.read[p].operand := list[j].kind = OPERAND;
        incoming.read[p].forwarded := source_of[j] != 0;
        if list[j].kind = READ then
          incoming.read[p].addr := list[j].addr;
          incoming.read[p].acc := list[j].acc;
          if source_of[j] != 0 then
            -- the data is the source write's, checked here because the entry keeps it
            assert !isundefined(list[j].value) "read performed before the write-back that it waits for";
            assert list[j].value = list[source_of[j]].value "read returned the wrong version";
            incoming.read[p].source := list[source_of[j]].entry;
          elsif isundefined(list[j].value) then
            undefine incoming.read[p].value;
          else
            incoming.read[p].value := list[j].value;
          end;
          if RULE_ENTRY_AT_ACCEPT = 0 & list[j].acc then entries := entries + 1; end;
        end;
        queued[p] := queued[p] - 1;
      end;
    end;
  end;
  pipe[1] := incoming;

  -- an accumulation read stays as its reservation; a write-back's grant retires it
  for j: index_t do drop[j] := false; end;
  for j: index_t do
    if granted[j] then
      if list[j].kind = READ & list[j].acc then
        list[j].phase := RESERVED;
        list[j].forwarded := source_of[j] != 0;
        undefine list[j].value;
      elsif list[j].kind = WRITE & list[j].acc then
        o := oldest_acc(list[j].addr);
        assert o != 0 "write-back with no reservation to retire";
        assert list[o].matched "reservation retired by a write-back that is not its own";
        assert list[o].phase = RESERVED "write-back granted before its accumulation read";
        drop[o] := true;
        drop[j] := true;
        entries := entries - 1;
      else
        drop[j] := true;
      end;
    end;
  end;
  i := 0;
  for j: index_t do
    if j <= used & !drop[j] then
      i := i + 1;
      if i != j then list[i] := list[j]; end;
    end;
  end;
  for j: index_t do
    if j > i & j <= used then undefine list[j]; end;
  end;
  used := i;

  -- requests accepted at the end of the cycle, read port 0 first
  if request_0 != IDLE then accept_read(0, addr_0, request_0); end;
  if request_1 != IDLE then accept_read(1, addr_1, request_1); end;
  if write != IDLE then accept_write(addr_w, write = ACC); end;
end;

-- the engine sends only the operand reads and write-backs that it owes
procedure drain_cycle();
var request: array [port_t] of request_t;
    need: credit_t;
    write: request_t;
    target: addr_t;
begin
  need := operand_need;
  for p: port_t do
    request[p] := IDLE;
    if need > 0 & read_ready(p) then
      request[p] := FETCH;
      need := need - 1;
    end;
  end;
  write := IDLE;
  if write_ready() & operand_credit > 0 then
    for a: addr_t do
      if write = IDLE & owed[a] > 0 then
        write := ACC;
        target := a;
      end;
    end;
  end;
  if write = IDLE then
    for a: addr_t do target := a; end;
  end;
  cycle(request[0], target, request[1], target, write, target);
end;

function dr1_first_form(): boolean;
var seen: 0 .. 3;
    y: addr_t;
begin
  for p: port_t do
    seen := 0;
    for j: index_t do
      if is_read(j) then
        if list[j].phase = QUEUED & list[j].port = p then
          if seen < 2 & is_held(j) then
            seen := seen + 1;
          elsif seen = 2 & !is_held(j) then
            seen := 3;
            y := list[j].addr;
          end;
        end;
      end;
    end;
    if seen = 3 then
      for j: index_t do
        if j <= used & list[j].kind = WRITE then
          if !list[j].acc & list[j].addr = y then
            if exists k: index_t do k > j & k <= used & list[k].kind = WRITE & list[k].acc end then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function dr1_second_form(): boolean;
begin
  if RULE_ENTRY_AT_ACCEPT = 1 & SCOREBOARD - entries >= 2 then return false; end;
  if RULE_ENTRY_AT_ACCEPT = 0 & entries < SCOREBOARD then return false; end;
  if operand_need = 0 then return false; end;
  for j: index_t do
    if j <= used & list[j].kind = WRITE then
      if !list[j].acc then
        if exists k: index_t do k > j & k <= used & list[k].kind = WRITE & list[k].acc end then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a forwarded accumulation read holds a younger read of its address while its source is queued
function dr2_accumulation(): boolean;
begin
  for i: index_t do
    if is_read(i) then
      if list[i].phase = RESERVED & list[i].forwarded then
        if exists w: index_t do w < i & list[w].kind = WRITE & list[w].addr = list[i].addr end
           & exists k: index_t do k > i & is_read(k) & list[k].phase = QUEUED & list[k].addr = list[i].addr end then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a forwarded plain read on its way, with an accumulation read and a read that it holds queued
function dr2_plain(): boolean;
var a: addr_t;
begin
  for s: stage_t do
    for p: port_t do
      if pipe[s].read[p].valid then
        if pipe[s].read[p].forwarded & !pipe[s].read[p].acc then
          a := pipe[s].read[p].addr;
          for i: index_t do
            if is_read(i) then
              if list[i].acc & list[i].addr = a then
                if exists k: index_t do k > i & is_read(k) & list[k].phase = QUEUED & list[k].addr = a end then
                  return true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function counts_agree(): boolean;
var reads: array [port_t] of count_t;
    writes: count_t;
    accs: count_t;
    unmatched: count_t;
begin
  for p: port_t do reads[p] := 0; end;
  writes := 0;
  accs := 0;
  unmatched := 0;
  for j: index_t do
    if j <= used then
      if list[j].kind = WRITE then
        writes := writes + 1;
      else
        if list[j].phase = QUEUED then reads[list[j].port] := reads[list[j].port] + 1; end;
        if list[j].kind = READ then
          if list[j].acc & (RULE_ENTRY_AT_ACCEPT = 1 | list[j].phase = RESERVED) then accs := accs + 1; end;
          if list[j].acc & !list[j].matched then unmatched := unmatched + 1; end;
        end;
      end;
    end;
  end;
  return writes = writes_queued & accs = entries & unmatched = open
         & forall p: port_t do reads[p] = queued[p] end;
end;

startstate "empty"
begin
  for j: index_t do undefine list[j]; end;
  used := 0;
  for s: stage_t do
    for p: port_t do clear_slot(pipe[s].read[p]); end;
    clear_slot(pipe[s].write);
  end;
  for a: addr_t do owed[a] := 0; end;
  operand_need := 0;
  operand_credit := 0;
  for p: port_t do queued[p] := 0; end;
  writes_queued := 0;
  entries := 0;
  open := 0;
end;

-- one clock cycle with the engine's requests of that cycle; an idle port or an operand
-- read takes the address of another port so that each choice fires once
ruleset request_0: request_t; addr_0: addr_t;
        request_1: request_t; addr_1: addr_t;
        write: request_t; addr_w: addr_t do
  rule "cycle"
    write != FETCH
    & ((request_0 = IDLE | request_0 = FETCH) -> addr_0 = addr_w)
    & ((request_1 = IDLE | request_1 = FETCH) -> addr_1 = addr_w)
    & (write = IDLE -> addr_w = addr_0)
    & (request_0 != IDLE -> read_ready(0))
    & (request_1 != IDLE -> read_ready(1))
    & (request_0 = FETCH ? 1 : 0) + (request_1 = FETCH ? 1 : 0) <= operand_need
    & (ENGINE_ACC_LIMIT = 0
       | open + (request_0 = ACC ? 1 : 0) + (request_1 = ACC ? 1 : 0) <= SCOREBOARD - 2)
    & operand_need + (request_0 = ACC ? 1 : 0) + (request_1 = ACC ? 1 : 0) <= SCOREBOARD
    & (write = ACC -> owed[addr_w] > 0 & operand_credit > 0)
    & ((request_0 = PLAIN | request_0 = ACC) -> held_limit(0, addr_0, false))
    & ((request_1 = PLAIN | request_1 = ACC) -> held_limit(1, addr_1, request_0 = ACC & addr_0 = addr_1))
    & (write != IDLE -> write_ready())
  ==>
  var saved_list: array [index_t] of entry_t;
      saved_used: count_t;
      saved_pipe: array [stage_t] of stage_contents_t;
      saved_owed: array [addr_t] of credit_t;
      saved_need: credit_t;
      saved_credit: credit_t;
      saved_queued: array [port_t] of count_t;
      saved_writes: count_t;
      saved_entries: count_t;
      saved_open: count_t;
      n: 0 .. DRAIN_CYCLES;
  begin
    -- bounded progress, checked once per state in its idle cycle: the requests in flight
    -- complete with no new work from the engine
    if request_0 = IDLE & request_1 = IDLE & write = IDLE then
      saved_list := list;
      saved_used := used;
      saved_pipe := pipe;
      saved_owed := owed;
      saved_need := operand_need;
      saved_credit := operand_credit;
      saved_queued := queued;
      saved_writes := writes_queued;
      saved_entries := entries;
      saved_open := open;
      n := 0;
      while !drained() & n < DRAIN_CYCLES do
        drain_cycle();
        n := n + 1;
      end;
      assert drained() "requests in flight do not complete";
      list := saved_list;
      used := saved_used;
      pipe := saved_pipe;
      owed := saved_owed;
      operand_need := saved_need;
      operand_credit := saved_credit;
      queued := saved_queued;
      writes_queued := saved_writes;
      entries := saved_entries;
      open := saved_open;
    end;

    cycle(request_0, addr_0, request_1, addr_1, write, addr_w);
  end;
end;

invariant "scoreboard within its size"
  entries <= SCOREBOARD;

invariant "read queues within their depth"
  forall p: port_t do queued[p] <= read_queue_depth(p) end;

invariant "counts agree with the queues"
  counts_agree();

invariant "one granted reservation per address, the oldest"
  forall i: index_t do
    (is_read(i) & list[i].phase = RESERVED)
    -> !exists j: index_t do j < i & list[j].kind = READ & list[j].acc & list[j].addr = list[i].addr end
  end;

invariant "write-backs match reservations oldest first"
  forall i: index_t do
    (is_read(i) & list[i].acc & list[i].matched)
    -> forall j: index_t do (j < i & list[j].kind = READ & list[j].acc & list[j].addr = list[i].addr) -> list[j].matched end
  end;

cover "first DR-1 sequence" READ_QUEUE_0 < 3 | dr1_first_form();
cover "second DR-1 sequence" dr1_second_form();
cover "DR-2 sequence with a forwarded accumulation read" FORWARD = 0 | dr2_accumulation();
cover "DR-2 sequence with a forwarded plain read" FORWARD = 0 | dr2_plain();
cover "entry kept for a forwarded read after its write left the queue"
  FORWARD = 0 | exists e: entry_slot_t do referenced(e) & !entry_written(e) end;
cover "two reservations of one address"
  exists i: index_t do exists j: index_t do
    i < j & is_read(j) & list[i].kind = READ & list[i].acc & list[j].acc & list[i].addr = list[j].addr
  end end;

-- the west edge and the ring crossing share only the core reset, so each is
-- checked from its own start state with the other part undefined. left out on
-- the west edge: rows of more than one element, more than two harts and the
-- grant rules themselves, which the grant model checks. grants here are free
-- choices of each hart's oldest element within the port limits. left out on
-- the ring: reads, which behave like writes without an effect, words for other
-- nodes and the latency monitor.
--
-- the crossing is timed by counting core clock edges. 80 MHz against 25 MHz
-- gives three or four core edges between two ring edges, and a reset is held
-- for two edges of its own clock by its synchronizer. after a core reset the
-- core side ignores the crossing for CORE_SETTLE cycles, because its request
-- synchronizer restarts from its reset value and the ring side may still see
-- the acknowledge from before the reset. less than 6 fails.

const
  QUEUE_ROWS: 2;
  BUDGET: 1;
  CORE_SETTLE: 8;
  REQUESTS: 2;

type
  hart_t: 0..1;
  bank_t: 0..1;
  rows_t: 0..QUEUE_ROWS;
  row_slot_t: 0..QUEUE_ROWS-1;
  budget_t: 0..BUDGET;
  part_t: enum { west_part, ring_part };

  row_t: record
    pending: boolean;
    store: boolean;
    bank: bank_t;
  end;

  queue_t: record
    count: rows_t;
    row: array [row_slot_t] of row_t;
  end;

  request_t: 0..REQUESTS-1;
  kind_t: enum { shadow_write, commit_write };
  status_t: enum { done, core_reset_status, busy };
  master_t: enum { free, waiting };
  ring_state_t: enum { ring_idle, ring_loading, ring_request, ring_wait_low };

  bundle_t: record
    torn: boolean;
    request: request_t;
    kind: kind_t;
  end;

  response_t: record
    torn: boolean;
    status: status_t;
  end;

var
  part: part_t;
  eco: boolean;
  core_reset: boolean;

  -- west edge
  agen_credit: array [hart_t] of rows_t;
  ingress_valid: boolean;
  ingress_hart: hart_t;
  ingress_row: row_t;
  queue: array [hart_t] of queue_t;
  credit_count: array [hart_t] of rows_t;
  credit_pin: array [hart_t] of boolean;
  slot: 0..1;
  counter: budget_t;
  used: budget_t;

  -- clocks and resets of the crossing
  core_edges: 0..4;
  core_reset_edges: 0..2;
  ring_reset: boolean;
  ring_reset_edges: 0..2;

  -- ring master and ring node
  master: array [request_t] of master_t;
  issued: array [request_t] of boolean;
  applied: array [request_t] of boolean;
  ring_state: ring_state_t;
  bundle: bundle_t;
  request_level: boolean;
  ack_sync: array [0..1] of boolean;
  core_reset_sync: array [0..1] of boolean;
  answer_pending: boolean;
  answer: status_t;

  -- core side of the crossing
  ack_level: boolean;
  request_sync: array [0..1] of boolean;
  after_reset: boolean;
  settle: 0..CORE_SETTLE;
  response: response_t;
  commit_pending: boolean;

-- west edge

procedure empty_row(var r: row_t);
begin
  r.pending := false;
  undefine r.store;
  undefine r.bank;
end;

procedure clear_west();
begin
  ingress_valid := false;
  undefine ingress_hart;
  empty_row(ingress_row);
  for h: hart_t do
    queue[h].count := 0;
    for s: row_slot_t do
      empty_row(queue[h].row[s]);
    end;
  end;
end;

function in_flight(h: hart_t): 0..2*QUEUE_ROWS+2;
begin
  return agen_credit[h] + (ingress_valid & ingress_hart = h ? 1 : 0) + queue[h].count
         + credit_count[h] + (credit_pin[h] ? 1 : 0);
end;

-- the queue keeps rows in arrival order at slots 0 and up
procedure west_cycle(send: boolean; h: hart_t; active: boolean; store: boolean; b: bank_t;
                     grant0: boolean; grant1: boolean);
var
  grant: array [hart_t] of boolean;
  standing: array [hart_t] of boolean;
  withheld: boolean;
  retired: array [hart_t] of rows_t;
begin
  -- address generator samples the credit pins and ready
  for g: hart_t do
    if core_reset then
      agen_credit[g] := 0;
    elsif credit_pin[g] then
      assert agen_credit[g] < QUEUE_ROWS "credit pulse without a freed row slot";
      agen_credit[g] := agen_credit[g] + 1;
    end;
  end;
  if core_reset then
    if core_reset_edges < 2 then
      core_reset_edges := core_reset_edges + 1;
    end;
    return;
  end;

  -- grants of each hart's oldest pending element
  grant[0] := grant0;
  grant[1] := grant1;
  for g: hart_t do
    if grant[g] then
      assert queue[g].count > 0 & queue[g].row[0].pending "grant for no pending element";
    end;
  end;
  if grant0 & grant1 then
    assert queue[0].row[0].bank != queue[1].row[0].bank
           | queue[0].row[0].store != queue[1].row[0].store "bank port granted twice";
    assert queue[0].row[0].store | queue[1].row[0].store "east lane granted twice";
  end;
  assert !grant0 | (slot = 0 & counter > 0) "safety hart granted outside its own slot";

  -- late change: a load that meets a store to its word is withheld
  standing := grant;
  withheld := false;
  if eco & grant0 & grant1 then
    if queue[0].row[0].bank = queue[1].row[0].bank then
      for g: hart_t do
        if !queue[g].row[0].store then
          standing[g] := false;
          withheld := true;
        end;
      end;
    end;
  end;

  -- budget
  if standing[0] then
    assert used < BUDGET "budget charged beyond the frame's budget";
    used := used + 1;
    counter := counter - 1;
  end;
  if slot = 1 then
    counter := BUDGET;
    used := 0;
  end;
  slot := 1 - slot;

  -- in-order retirement
  for g: hart_t do
    if standing[g] then
      queue[g].row[0].pending := false;
    end;
    retired[g] := 0;
    while queue[g].count > 0 & !queue[g].row[0].pending do
      for s := 0 to QUEUE_ROWS-2 do
        queue[g].row[s] := queue[g].row[s+1];
      end;
      empty_row(queue[g].row[QUEUE_ROWS-1]);
      queue[g].count := queue[g].count - 1;
      retired[g] := retired[g] + 1;
    end;
    if withheld & grant[g] & !standing[g] then
      assert queue[g].count > 0 & queue[g].row[0].pending "withheld load left its lane head";
    end;
  end;

  -- credits, counting rows that retire in this cycle
  for g: hart_t do
    credit_count[g] := credit_count[g] + retired[g];
    credit_pin[g] := credit_count[g] > 0;
    if credit_pin[g] then
      credit_count[g] := credit_count[g] - 1;
    end;
  end;

  -- ingress row into its hart's queue
  if ingress_valid then
    assert queue[ingress_hart].count < QUEUE_ROWS "row without credit";
    queue[ingress_hart].row[queue[ingress_hart].count] := ingress_row;
    queue[ingress_hart].count := queue[ingress_hart].count + 1;
  end;

  -- west pins
  ingress_valid := send;
  if send then
    assert agen_credit[h] > 0 "row sent without credit";
    agen_credit[h] := agen_credit[h] - 1;
    ingress_hart := h;
    ingress_row.pending := active;
    if active then
      ingress_row.store := store;
      ingress_row.bank := b;
    else
      undefine ingress_row.store;
      undefine ingress_row.bank;
    end;
  else
    undefine ingress_hart;
    empty_row(ingress_row);
  end;
end;

function grant_allowed(g: hart_t; wanted: boolean): boolean;
begin
  return !wanted | (queue[g].count > 0 & queue[g].row[0].pending);
end;

function ports_allowed(grant0: boolean; grant1: boolean): boolean;
begin
  if !grant_allowed(0, grant0) | !grant_allowed(1, grant1) then return false; end;
  if grant0 & !(slot = 0 & counter > 0) then return false; end;
  if grant0 & grant1 then
    if !queue[0].row[0].store & !queue[1].row[0].store then
      return false;
    end;
    if queue[0].row[0].store & queue[1].row[0].store then
      return queue[0].row[0].bank != queue[1].row[0].bank;
    end;
  end;
  return true;
end;

ruleset grant0: boolean; grant1: boolean do
  rule "core clock, no row"
    part = west_part & (core_reset | ports_allowed(grant0, grant1))
  ==>
  begin
    west_cycle(false, 0, false, false, 0, !core_reset & grant0, !core_reset & grant1);
  end;

  ruleset h: hart_t; store: boolean; b: bank_t do
    rule "core clock, row"
      part = west_part & !core_reset & agen_credit[h] > 0 & ports_allowed(grant0, grant1)
    ==>
    begin
      west_cycle(true, h, true, store, b, grant0, grant1);
    end;
  end;

  ruleset h: hart_t do
    rule "core clock, row without active element"
      part = west_part & !core_reset & agen_credit[h] > 0 & ports_allowed(grant0, grant1)
    ==>
    begin
      west_cycle(true, h, false, false, 0, grant0, grant1);
    end;
  end;
end;

rule "west core reset"
  part = west_part & !core_reset
==>
begin
  core_reset := true;
  core_reset_edges := 0;
  clear_west();
  for h: hart_t do
    credit_count[h] := QUEUE_ROWS;
    credit_pin[h] := false;
  end;
  slot := 0;
  counter := BUDGET;
  used := 0;
end;

-- the first cycle after the reset is slot 0 and has every credit pin high
rule "west core reset ends"
  part = west_part & core_reset & core_reset_edges = 2
==>
begin
  core_reset := false;
  undefine core_reset_edges;
  for h: hart_t do
    assert agen_credit[h] = 0 "address generator kept credits through a core reset";
    credit_pin[h] := true;
    credit_count[h] := QUEUE_ROWS - 1;
  end;
end;

invariant "credits plus rows in flight equal the row slots"
  part = west_part & !core_reset ->
    forall h: hart_t do in_flight(h) = QUEUE_ROWS endforall;

-- ring side

procedure respond(r: request_t; status: status_t);
begin
  assert master[r] = waiting "response to a request that is not waiting";
  if status = done then
    assert applied[r] "done for a transfer that was never applied";
  end;
  if status = busy then
    assert !applied[r] "busy for a transfer that was applied";
    issued[r] := false;
  end;
  master[r] := free;
end;

-- one ring clock edge, with or without a request for this node
procedure ring_edge(arrives: boolean; r: request_t; kind: kind_t);
var
  ack_seen: boolean;
  core_seen_reset: boolean;
begin
  core_edges := 0;
  if ring_reset then
    if ring_reset_edges < 2 then
      ring_reset_edges := ring_reset_edges + 1;
    end;
    return;
  end;

  ack_seen := ack_sync[1];
  core_seen_reset := core_reset_sync[1];
  ack_sync[1] := ack_sync[0];
  ack_sync[0] := ack_level;
  core_reset_sync[1] := core_reset_sync[0];
  core_reset_sync[0] := core_reset;

  switch ring_state
  case ring_idle:
    assert !ack_seen "acknowledge without a request";
  case ring_loading:
    assert !ack_seen "acknowledge before the request";
    bundle.torn := false;
    request_level := true;
    ring_state := ring_request;
  case ring_request:
    if ack_seen then
      assert !response.torn "half response captured";
      answer := response.status;
      answer_pending := true;
      request_level := false;
      ring_state := ring_wait_low;
    end;
  case ring_wait_low:
    if !ack_seen & !answer_pending then
      ring_state := ring_idle;
    end;
  end;

  if arrives then
    assert master[r] = free "request id reused";
    master[r] := waiting;
    issued[r] := true;
    applied[r] := false;
    if core_seen_reset then
      respond(r, core_reset_status);
    elsif ring_state != ring_idle | answer_pending then
      respond(r, busy);
    else
      bundle.torn := true;
      bundle.request := r;
      bundle.kind := kind;
      ring_state := ring_loading;
    end;
  end;
end;

rule "ring clock"
  part = ring_part & core_edges >= 3
==>
begin
  ring_edge(false, 0, shadow_write);
end;

ruleset r: request_t; kind: kind_t do
  rule "ring clock, request for the node"
    part = ring_part & core_edges >= 3 & !ring_reset & master[r] = free
  ==>
  begin
    ring_edge(true, r, kind);
  end;
end;

-- the transfer's response goes out in a free output cycle, between two edges
rule "ring response sent"
  part = ring_part & !ring_reset & answer_pending
==>
begin
  respond(bundle.request, answer);
  answer_pending := false;
end;

rule "ring reset"
  part = ring_part & !ring_reset
==>
begin
  ring_reset := true;
  ring_reset_edges := 0;
  ring_state := ring_idle;
  request_level := false;
  ack_sync[0] := false;
  ack_sync[1] := false;
  core_reset_sync[0] := false;
  core_reset_sync[1] := false;
  answer_pending := false;
  undefine answer;

  -- words in flight are lost and the master starts again
  for r: request_t do
    master[r] := free;
  end;
end;

rule "ring reset ends"
  part = ring_part & ring_reset & ring_reset_edges = 2
==>
begin
  ring_reset := false;
  undefine ring_reset_edges;
end;

-- core side

rule "core clock, crossing"
  part = ring_part & core_edges < 4
==>
var
  seen: boolean;
begin
  core_edges := core_edges + 1;
  response.torn := false;
  if core_reset then
    if core_reset_edges < 2 then
      core_reset_edges := core_reset_edges + 1;
    end;
    return;
  end;

  seen := request_sync[1];
  request_sync[1] := request_sync[0];
  request_sync[0] := request_level;

  if settle > 0 then
    settle := settle - 1;
  elsif seen & !ack_level then
    if after_reset then
      -- the request may have been applied before the reset and lost with it
      response.torn := true;
      response.status := core_reset_status;
      ack_level := true;
    elsif bundle.kind = shadow_write & commit_pending then
      -- held back until the commit has taken effect
    else
      assert !bundle.torn "half write";
      assert issued[bundle.request] & !applied[bundle.request] "spurious write";
      assert !(bundle.kind = shadow_write & commit_pending) "shadow write joins a pending commit";
      applied[bundle.request] := true;
      if bundle.kind = commit_write then
        commit_pending := true;
      end;
      response.torn := true;
      response.status := done;
      ack_level := true;
    end;
  elsif !seen & ack_level then
    ack_level := false;
  end;
  if settle = 0 & !seen then
    after_reset := false;
  end;
end;

rule "frame restart"
  part = ring_part & !core_reset & commit_pending
==>
begin
  commit_pending := false;
end;

rule "core reset"
  part = ring_part & !core_reset
==>
begin
  core_reset := true;
  core_reset_edges := 0;
  ack_level := false;
  request_sync[0] := false;
  request_sync[1] := false;
  commit_pending := false;
  after_reset := true;
  settle := 0;
end;

rule "core reset ends"
  part = ring_part & core_reset & core_reset_edges = 2
==>
begin
  core_reset := false;
  undefine core_reset_edges;
  settle := CORE_SETTLE;
end;

ruleset revision: boolean do
  startstate "west edge after reset"
  begin
    part := west_part;
    eco := revision;
    core_reset := false;
    clear_west();
    for h: hart_t do
      agen_credit[h] := 0;
      credit_count[h] := QUEUE_ROWS - 1;
      credit_pin[h] := true;
    end;
    slot := 0;
    counter := BUDGET;
    used := 0;

    undefine core_edges;
    undefine core_reset_edges;
    ring_reset := false;
    undefine ring_reset_edges;
    undefine master;
    undefine issued;
    undefine applied;
    undefine ring_state;
    undefine bundle;
    undefine request_level;
    undefine ack_sync;
    undefine core_reset_sync;
    undefine answer_pending;
    undefine answer;
    undefine ack_level;
    undefine request_sync;
    undefine after_reset;
    undefine settle;
    undefine response;
    undefine commit_pending;
  end;
end;

startstate "ring crossing after reset"
begin
  part := ring_part;
  undefine eco;
  core_reset := false;
  undefine agen_credit;
  undefine ingress_valid;
  undefine ingress_hart;
  undefine ingress_row;
  undefine queue;
  undefine credit_count;
  undefine credit_pin;
  undefine slot;
  undefine counter;
  undefine used;

  core_edges := 0;
  undefine core_reset_edges;
  ring_reset := false;
  undefine ring_reset_edges;
  for r: request_t do
    master[r] := free;
    issued[r] := false;
    applied[r] := false;
  end;
  ring_state := ring_idle;

  -- bundle registers have no reset
  bundle.torn := false;
  bundle.request := 0;
  bundle.kind := shadow_write;
  request_level := false;
  ack_sync[0] := false;
  ack_sync[1] := false;
  core_reset_sync[0] := false;
  core_reset_sync[1] := false;
  answer_pending := false;
  undefine answer;

  ack_level := false;
  request_sync[0] := false;
  request_sync[1] := false;
  after_reset := false;
  settle := 0;
  response.torn := false;
  response.status := done;
  commit_pending := false;
end;

liveness "every request is answered"
  part = west_part | forall r: request_t do master[r] = free endforall;

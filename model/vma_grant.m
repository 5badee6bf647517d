-- cut to the smallest size at which requests collide: three harts (hart 0
-- safety, harts 1 and 2 best-effort in place of harts 2 and 3), two lanes, two
-- banks of one word, two row slots per hart, at most MAX_ROWS rows and
-- MAX_ELEMENTS active elements in the queues and the ingress register, 1-bit
-- data and a frame of three slots. left out: three harts colliding at once,
-- full rows, north_tick (the frame only wraps), a row compare that misses (it
-- only lets both grants stand, as in the base revision), the grant notice and
-- the return path after the macro read, which is a fixed delay without stalls,
-- so lane order is checked at the grant.
--
-- a row is chosen on the west pins between two clock edges, so that the grant
-- logic runs once per state and not once per possible row.

const
  HARTS: 3;
  LANES: 2;
  BANKS: 2;
  ROW_SLOTS: 2;
  MAX_ROWS: 2;
  MAX_ELEMENTS: 3;
  FRAME: 3;
  BUDGET: 1;

type
  hart_t: 0..HARTS-1;
  lane_t: 0..LANES-1;
  bank_t: scalarset(BANKS);
  slot_t: 0..ROW_SLOTS-1;
  count_t: 0..ROW_SLOTS;
  frame_t: 0..FRAME-1;
  budget_t: 0..BUDGET;
  bit_t: scalarset(2);
  order_t: 0..HARTS;

  status_t: enum { idle, pending, issued };

  element_t: record
    status: status_t;
    bank: bank_t;
    -- store data, or for a load the value it must return
    data: bit_t;
  end;

  row_t: record
    store: boolean;
    lane: array [lane_t] of element_t;
  end;

  queue_t: record
    head: slot_t;
    count: count_t;
    row: array [slot_t] of row_t;
  end;

  ingress_t: record
    valid: boolean;
    hart: hart_t;
    store: boolean;
    lane: array [lane_t] of element_t;
  end;

  port_t: record
    valid: boolean;
    hart: hart_t;
    slot: slot_t;
    lane: lane_t;
    expected: bit_t;
  end;

  flags_t: array [hart_t] of array [slot_t] of array [lane_t] of boolean;

var
  eco: boolean;
  west: boolean;

  ingress: ingress_t;
  queue: array [hart_t] of queue_t;

  slot: frame_t;
  counter: budget_t;
  rr_first: hart_t;

  store_port: array [bank_t] of port_t;
  load_port: array [bank_t] of port_t;
  memory: array [bank_t] of bit_t;

  -- checker state
  used: budget_t;

-- slot table, every entry valid
function owner(s: frame_t): hart_t;
begin
  if s = 2 then return 1; else return 0; end;
end;

function safety(h: hart_t): boolean;
begin
  return h = 0;
end;

function age(h: hart_t; s: slot_t): count_t;
begin
  return (s + ROW_SLOTS - queue[h].head) % ROW_SLOTS;
end;

function in_queue(h: hart_t; s: slot_t): boolean;
begin
  return age(h, s) < queue[h].count;
end;

-- pending elements only sit in queued rows, see the invariant below
function is_pending(h: hart_t; s: slot_t; l: lane_t): boolean;
begin
  return queue[h].row[s].lane[l].status = pending;
end;

function older(h: hart_t; s1: slot_t; l1: lane_t; s2: slot_t; l2: lane_t): boolean;
begin
  return age(h, s1) < age(h, s2) | (s1 = s2 & l1 < l2);
end;

function conflicts(h: hart_t; t: slot_t; m: lane_t; s: slot_t; l: lane_t): boolean;
begin
  return queue[h].row[t].lane[m].bank = queue[h].row[s].lane[l].bank
         & (queue[h].row[t].store | queue[h].row[s].store);
end;

-- order check, written over the whole queue rather than the lane heads
function passes_older(h: hart_t; s: slot_t; l: lane_t): boolean;
begin
  for t: slot_t do
    for m: lane_t do
      if is_pending(h, t, m) & older(h, t, m, s, l) then
        if conflicts(h, t, m, s, l) | m = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function complete(h: hart_t; s: slot_t): boolean;
begin
  for l: lane_t do
    if is_pending(h, s, l) then return false; end;
  end;
  return true;
end;

-- value a new load of hart h must read from bank b: the data of its youngest
-- older store to b that is not yet written, otherwise the memory
function load_value(h: hart_t; b: bank_t): bit_t;
var
  value: bit_t;
  found: boolean;
  youngest_age: count_t;
  youngest_lane: lane_t;
begin
  value := memory[b];
  if store_port[b].valid & store_port[b].hart = h then
    value := queue[h].row[store_port[b].slot].lane[store_port[b].lane].data;
  end;
  found := false;
  for s: slot_t do
    for l: lane_t do
      if is_pending(h, s, l) & queue[h].row[s].store
         & queue[h].row[s].lane[l].bank = b then
        if !found | age(h, s) > youngest_age | (age(h, s) = youngest_age & l > youngest_lane) then
          value := queue[h].row[s].lane[l].data;
          youngest_age := age(h, s);
          youngest_lane := l;
          found := true;
        end;
      end;
    end;
  end;
  return value;
end;

-- true when hart h still has an older store to bank b that is not written
-- before the load in slot s, lane l
function own_store_ahead(h: hart_t; s: slot_t; l: lane_t): boolean;
begin
  for t: slot_t do
    for m: lane_t do
      if in_queue(h, t) & queue[h].row[t].store & queue[h].row[t].lane[m].status = pending
         & queue[h].row[t].lane[m].bank = queue[h].row[s].lane[l].bank & older(h, t, m, s, l) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_element(var e: element_t);
begin
  e.status := idle;
  undefine e.bank;
  undefine e.data;
end;

procedure clear_port(var p: port_t);
begin
  p.valid := false;
  undefine p.hart;
  undefine p.slot;
  undefine p.lane;
  undefine p.expected;
end;

procedure cycle();
var
  pending_now: flags_t;
  eligible: flags_t;
  order: array [0..HARTS-1] of hart_t;
  length: order_t;
  first_owner: boolean;
  claimed: array [lane_t] of boolean;
  claim: array [lane_t] of hart_t;
  store_grant: array [bank_t] of port_t;
  load_grant: array [bank_t] of port_t;
  granted: array [hart_t] of boolean;
  lane_used: array [lane_t] of boolean;
  found: boolean;
  candidates: 0..LANES*ROW_SLOTS;
  best_slot: slot_t;
  best_lane: lane_t;
  h: hart_t;
  other: hart_t;
  collision: boolean;
  tail: slot_t;
  next_slot: frame_t;
  charge: boolean;
  e: element_t;
begin
  -- macro cycle of last cycle's grants
  for b: bank_t do
    if load_port[b].valid then
      collision := store_port[b].valid & store_port[b].hart != load_port[b].hart;
      assert !(eco & collision) "load and store of one word granted together in the eco revision";
      if !collision & !isundefined(load_port[b].expected) then
        assert memory[b] = load_port[b].expected "load returned a stale value";
      end;
    end;
    if store_port[b].valid then
      alias p: store_port[b] do
        e := queue[p.hart].row[p.slot].lane[p.lane];
        assert e.status = issued & e.bank = b "store data gone before the macro write";
        memory[b] := e.data;

        -- a write by another hart leaves a waiting load without an expected value
        for g: hart_t do
          if g != p.hart then
            for s: slot_t do
              for l: lane_t do
                if is_pending(g, s, l) & !queue[g].row[s].store & queue[g].row[s].lane[l].bank = b then
                  if !own_store_ahead(g, s, l) then
                    undefine queue[g].row[s].lane[l].data;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- lane heads and eligibility
  for g: hart_t do
    for s: slot_t do
      for l: lane_t do
        pending_now[g][s][l] := is_pending(g, s, l);
      end;
    end;
  end;
  for g: hart_t do
    for s: slot_t do
      for l: lane_t do
        eligible[g][s][l] := pending_now[g][s][l];
        for t: slot_t do
          for m: lane_t do
            if eligible[g][s][l] & pending_now[g][t][m] & older(g, t, m, s, l) then
              if m = l | conflicts(g, t, m, s, l) then
                eligible[g][s][l] := false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- hart order
  length := 0;
  first_owner := false;
  if !safety(owner(slot)) | counter > 0 then
    order[0] := owner(slot);
    length := 1;
    first_owner := true;
  end;
  other := 3 - rr_first;
  if !(first_owner & owner(slot) = rr_first) then
    order[length] := rr_first;
    length := length + 1;
  end;
  if !(first_owner & owner(slot) = other) then
    order[length] := other;
    length := length + 1;
  end;

  -- lane claims
  for l: lane_t do
    claimed[l] := false;
    undefine claim[l];
    for i := 0 to HARTS-1 do
      if i < length & !claimed[l] then
        h := order[i];
        for s: slot_t do
          if eligible[h][s][l] & !queue[h].row[s].store then
            claimed[l] := true;
            claim[l] := h;
          end;
        end;
      end;
    end;
  end;

  -- bank ports
  for b: bank_t do
    clear_port(store_grant[b]);
    clear_port(load_grant[b]);

    for i := 0 to HARTS-1 do
      if i < length & !store_grant[b].valid then
        h := order[i];
        candidates := 0;
        for s: slot_t do
          for l: lane_t do
            if eligible[h][s][l] & queue[h].row[s].store & queue[h].row[s].lane[l].bank = b then
              candidates := candidates + 1;
              store_grant[b].valid := true;
              store_grant[b].hart := h;
              store_grant[b].slot := s;
              store_grant[b].lane := l;
            end;
          end;
        end;
        assert candidates <= 1 "two eligible stores of one hart for one bank";
      end;
    end;

    for i := 0 to HARTS-1 do
      if i < length & !load_grant[b].valid then
        h := order[i];
        found := false;
        for s: slot_t do
          for l: lane_t do
            if claimed[l] & claim[l] = h & eligible[h][s][l] & !queue[h].row[s].store
               & queue[h].row[s].lane[l].bank = b then
              if !found | older(h, s, l, best_slot, best_lane) then
                best_slot := s;
                best_lane := l;
              end;
              found := true;
            end;
          end;
        end;
        if found then
          load_grant[b].valid := true;
          load_grant[b].hart := h;
          load_grant[b].slot := best_slot;
          load_grant[b].lane := best_lane;
          if !isundefined(queue[h].row[best_slot].lane[best_lane].data) then
            load_grant[b].expected := queue[h].row[best_slot].lane[best_lane].data;
          end;
        end;
      end;
    end;

    if store_grant[b].valid & load_grant[b].valid then
      assert store_grant[b].hart != load_grant[b].hart "one hart granted load and store on one bank";
      -- late change: one word per bank, so the row addresses always match
      if eco then
        clear_port(load_grant[b]);
      end;
    end;
  end;

  -- grant checks
  for g: hart_t do
    granted[g] := false;
  end;
  for l: lane_t do
    lane_used[l] := false;
  end;
  for b: bank_t do
    if store_grant[b].valid then
      alias p: store_grant[b] do
        granted[p.hart] := true;
        assert pending_now[p.hart][p.slot][p.lane] "granted store is not pending";
        assert !passes_older(p.hart, p.slot, p.lane) "store passes an older access";
        for c: bank_t do
          if c != b & store_grant[c].valid then
            assert !(store_grant[c].hart = p.hart & store_grant[c].slot = p.slot
                     & store_grant[c].lane = p.lane) "element granted twice";
          end;
        end;
      end;
    end;
    if load_grant[b].valid then
      alias p: load_grant[b] do
        granted[p.hart] := true;
        assert pending_now[p.hart][p.slot][p.lane] "granted load is not pending";
        assert !passes_older(p.hart, p.slot, p.lane) "load passes an older store or an older load on its lane";
        assert !lane_used[p.lane] "two loads on one east lane";
        lane_used[p.lane] := true;
      end;
    end;
  end;
  assert !granted[0] | (first_owner & order[0] = 0) "safety hart granted outside its own slot";
  found := false;
  for i := 0 to HARTS-1 do
    if i < length then
      for s: slot_t do
        for l: lane_t do
          found := found | pending_now[order[i]][s][l];
        end;
      end;
    end;
  end;
  if found then
    assert exists g: hart_t do granted[g] endexists "no grant although a hart in the order has a pending element";
  end;
  charge := first_owner & safety(owner(slot)) & granted[owner(slot)];
  if charge then
    assert used < BUDGET "safety hart granted beyond its budget";
  end;

  -- round-robin order
  if granted[rr_first] then
    rr_first := other;
  end;

  -- elements issued last cycle leave the row slots
  for g: hart_t do
    for s: slot_t do
      for l: lane_t do
        if queue[g].row[s].lane[l].status = issued then
          clear_element(queue[g].row[s].lane[l]);
        end;
      end;
    end;
  end;

  -- grants
  for b: bank_t do
    if store_grant[b].valid then
      queue[store_grant[b].hart].row[store_grant[b].slot].lane[store_grant[b].lane].status := issued;
    end;
    if load_grant[b].valid then
      clear_element(queue[load_grant[b].hart].row[load_grant[b].slot].lane[load_grant[b].lane]);
      undefine load_grant[b].slot;
    end;
    store_port[b] := store_grant[b];
    load_port[b] := load_grant[b];
  end;

  -- in-order retirement
  for g: hart_t do
    for k := 1 to ROW_SLOTS do
      if queue[g].count > 0 then
        if complete(g, queue[g].head) then
          queue[g].head := (queue[g].head + 1) % ROW_SLOTS;
          queue[g].count := queue[g].count - 1;
        end;
      end;
    end;
    for s: slot_t do
      if !in_queue(g, s) then
        found := false;
        for l: lane_t do
          if queue[g].row[s].lane[l].status = issued then
            found := true;
          end;
        end;
        if !found then
          undefine queue[g].row[s].store;
        end;
      end;
    end;
  end;

  -- ingress row into the tail slot
  if ingress.valid then
    alias q: queue[ingress.hart] do
      assert q.count < ROW_SLOTS "row without a free slot";
      tail := (q.head + q.count) % ROW_SLOTS;
      for l: lane_t do
        assert q.row[tail].lane[l].status = idle "tail slot still in use";
      end;
      q.row[tail].store := ingress.store;
      for l: lane_t do
        e := ingress.lane[l];
        if e.status = pending & !ingress.store then
          e.data := load_value(ingress.hart, e.bank);
        end;
        q.row[tail].lane[l] := e;
      end;
      q.count := q.count + 1;
    end;
  end;
  for g: hart_t do
    if queue[g].count = 0 then
      queue[g].head := 0;
    end;
  end;
  ingress.valid := false;
  undefine ingress.hart;
  undefine ingress.store;
  for l: lane_t do
    clear_element(ingress.lane[l]);
  end;

  -- frame and budget
  next_slot := (slot + 1) % FRAME;
  if next_slot = 0 then
    counter := BUDGET;
    used := 0;
  elsif charge then
    counter := counter - 1;
    used := used + 1;
  end;
  slot := next_slot;
end;

function rows_in_flight(): 0..HARTS*ROW_SLOTS+1;
var
  n: 0..HARTS*ROW_SLOTS+1;
begin
  n := (ingress.valid ? 1 : 0);
  for h: hart_t do
    n := n + queue[h].count;
  end;
  return n;
end;

function elements_in_flight(): 0..HARTS*ROW_SLOTS*LANES;
var
  n: 0..HARTS*ROW_SLOTS*LANES;
begin
  n := 0;
  for h: hart_t do
    for s: slot_t do
      for l: lane_t do
        if is_pending(h, s, l) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function room(h: hart_t; elements: 0..LANES): boolean;
begin
  return queue[h].count < ROW_SLOTS & rows_in_flight() < MAX_ROWS
         & elements_in_flight() + elements <= MAX_ELEMENTS;
end;

-- west pins, between two clock edges
procedure load_element(l: lane_t; b: bank_t);
begin
  ingress.lane[l].status := pending;
  ingress.lane[l].bank := b;
end;

procedure store_element(l: lane_t; b: bank_t; d: bit_t);
begin
  load_element(l, b);
  ingress.lane[l].data := d;
end;

procedure arrive(h: hart_t; store: boolean);
begin
  ingress.valid := true;
  ingress.hart := h;
  ingress.store := store;
  west := false;
end;

rule "clock edge"
  !west
==>
begin
  cycle();
  west := true;
end;

rule "no row"
  west
==>
begin
  west := false;
end;

ruleset h: hart_t do
  rule "empty row"
    west & room(h, 0)
  ==>
  begin
    arrive(h, false);
  end;
end;

ruleset h: hart_t; lane: lane_t; bank: bank_t do
  rule "load row, one element"
    west & room(h, 1)
  ==>
  begin
    arrive(h, false);
    load_element(lane, bank);
  end;
end;

ruleset h: hart_t; bank0: bank_t; bank1: bank_t do
  rule "load row, two elements"
    west & room(h, 2)
  ==>
  begin
    arrive(h, false);
    load_element(0, bank0);
    load_element(1, bank1);
  end;
end;

ruleset h: hart_t; lane: lane_t; bank: bank_t; data: bit_t do
  rule "store row, one element"
    west & room(h, 1)
  ==>
  begin
    arrive(h, true);
    store_element(lane, bank, data);
  end;
end;

ruleset h: hart_t; bank0: bank_t; data0: bit_t; bank1: bank_t; data1: bit_t do
  rule "store row, two elements"
    west & room(h, 2)
  ==>
  begin
    arrive(h, true);
    store_element(0, bank0, data0);
    store_element(1, bank1, data1);
  end;
end;

ruleset revision: boolean; initial0: bit_t; initial1: bit_t do
  startstate "core reset"
  var
    first: boolean;
  begin
    eco := revision;
    west := true;
    ingress.valid := false;
    undefine ingress.hart;
    undefine ingress.store;
    for l: lane_t do
      clear_element(ingress.lane[l]);
    end;
    for h: hart_t do
      queue[h].head := 0;
      queue[h].count := 0;
      for s: slot_t do
        undefine queue[h].row[s].store;
        for l: lane_t do
          clear_element(queue[h].row[s].lane[l]);
        end;
      end;
    end;
    slot := 0;
    counter := BUDGET;
    used := 0;
    rr_first := 1;
    for b: bank_t do
      clear_port(store_port[b]);
      clear_port(load_port[b]);
      undefine memory[b];
    end;
    first := true;
    for b: bank_t do
      if first then
        memory[b] := initial0;
      else
        memory[b] := initial1;
      end;
      first := false;
    end;
  end;
end;

invariant "budget counter matches grants"
  counter + used = BUDGET;

invariant "pending elements sit in queued rows"
  forall h: hart_t do forall s: slot_t do forall l: lane_t do
    queue[h].row[s].lane[l].status = pending -> in_queue(h, s)
  endforall endforall endforall;

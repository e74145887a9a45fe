-- Alloa-RTT hit-table pipeline model: commits, forwarding and retire reads
--
-- One rule firing is one clock cycle. A commit reads its slot in the cycle
-- it wins the read port (cycle 0), registers the read data in cycle 1, and
-- compares and writes in cycle 2, starting from the newest of the two
-- previous cycles' writes to the same slot over the read data. Retire reads
-- share the read port with commits, alternating when both wait, and issue
-- only while the south buffer has room for their data. A key stands for the
-- pair (distance, triangle ID).
--
-- The model leaves out the second macro, since the banks change no timing,
-- and every result field but the key. A tile's result appears in its hub
-- input register whenever that is free, and a group's rays clear its valid
-- bits in one cycle.

const
  TILES: 2;
  SLOTS: 3;
  KEYS: 2;
  SOUTH: 2;

  -- Deliberate faults for the failure runs, 0 for none: 1 forward only the
  -- previous cycle's write, 2 the older write wins, 3 retire ignores the
  -- write stage, 4 ray writes leave the valid bits, 5 a retire read issues
  -- without room for its data, 6 a commit waits behind one to the same slot
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  group_t: 0..1;
  lane_t: 0..1;
  south_count_t: 0..SOUTH;
  south_index_t: 0..SOUTH-1;

  value_t: record
    valid: boolean;
    key: key_t;
  end;

  commit_t: record
    valid: boolean;
    slot: slot_t;
    key: key_t;
    data: value_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    data: value_t;
  end;

  input_t: record
    valid: boolean;
    slot: slot_t;
    key: key_t;
  end;

  group_state_t: enum { OPEN, CLOSED, RETIRING, DELIVERING, DELIVERED };

  retire_read_t: record
    valid: boolean;
    slot: slot_t;
    data: value_t;
  end;

var
  table: array[slot_t] of value_t;
  stage: array[1..2] of commit_t;
  last_write: write_t;
  older_write: write_t;
  hub_in: array[tile_t] of input_t;
  next_tile: tile_t;
  retire_turn: boolean;
  group: array[group_t] of group_state_t;
  retire_lane: lane_t;
  retire_read: retire_read_t;
  south: south_count_t;
  south_group: array[south_index_t] of group_t;
  retire_group: group_t;
  written: array[slot_t] of value_t;

-- Slots 0 and 1 hold group 0, slot 2 group 1

function group_of(s: slot_t): group_t;
begin
  return (s = 2) ? 1 : 0;
end;

function lanes(g: group_t): 1..2;
begin
  return (g = 0) ? 2 : 1;
end;

function slot_of(g: group_t; l: lane_t): slot_t;
begin
  return (g = 0) ? l : 2;
end;

function lesser(a: value_t; k: key_t): value_t;
var v: value_t;
begin
  v.valid := true;
  if a.valid then
    v.key := (a.key < k) ? a.key : k;
  else
    v.key := k;
  end;
  return v;
end;

-- Least key of every result to slot s so far, written or still on its way
function final(s: slot_t): value_t;
var v: value_t;
begin
  v := written[s];
  for i: 1..2 do
    if stage[i].valid then
      if stage[i].slot = s then
        v := lesser(v, stage[i].key);
      end;
    end;
  end;
  for k: tile_t do
    if hub_in[k].valid then
      if hub_in[k].slot = s then
        v := lesser(v, hub_in[k].key);
      end;
    end;
  end;
  return v;
end;

procedure clear_value(var v: value_t);
begin
  v.valid := false;
  undefine v.key;
end;

procedure clear_commit(var c: commit_t);
begin
  c.valid := false;
  undefine c.slot;
  undefine c.key;
  undefine c.data;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.data;
end;

procedure clear_input(var i: input_t);
begin
  i.valid := false;
  undefine i.slot;
  undefine i.key;
end;

function in_pipeline(g: group_t): boolean;
begin
  for i: 1..2 do
    if stage[i].valid then
      if group_of(stage[i].slot) = g & (i = 1 | FAULT != 3) then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending_input(g: group_t): boolean;
begin
  return exists k: tile_t do hub_in[k].valid & group_of(hub_in[k].slot) = g end;
end;

function wants_commit(): boolean;
begin
  return exists k: tile_t do hub_in[k].valid end;
end;

-- A retire read issues only if the south buffer will have room for its
-- data next cycle, counting the read already on its way
function wants_retire(): boolean;
begin
  if !exists h: group_t do group[h] = RETIRING end then
    return false;
  end;
  return FAULT = 5 | south + (retire_read.valid ? 1 : 0) < SOUTH;
end;

-- The compare starts from the newest write to the slot over the last two
-- cycles, or else from the read data
function forwarded(c: commit_t): value_t;
var v: value_t;
begin
  v := c.data;
  if FAULT = 2 then
    if last_write.valid & last_write.slot = c.slot then
      v := last_write.data;
    end;
    if older_write.valid & older_write.slot = c.slot then
      v := older_write.data;
    end;
    return v;
  end;
  if older_write.valid & older_write.slot = c.slot & FAULT != 1 then
    v := older_write.data;
  end;
  if last_write.valid & last_write.slot = c.slot then
    v := last_write.data;
  end;
  return v;
end;

startstate "reset"
begin
  for s: slot_t do
    clear_value(table[s]);
    clear_value(written[s]);
  end;
  for i: 1..2 do
    clear_commit(stage[i]);
  end;
  clear_write(last_write);
  clear_write(older_write);
  for k: tile_t do
    clear_input(hub_in[k]);
  end;
  next_tile := 0;
  retire_turn := false;
  for g: group_t do
    group[g] := OPEN;
  end;
  undefine retire_lane;
  retire_read.valid := false;
  undefine retire_read.slot;
  undefine retire_read.data;
  undefine retire_group;
  south := 0;
  undefine south_group;
end;

-- One clock cycle. offer0 and offer1 are new results from the tiles (0 for
-- none, else slot and key). Event 1 or 2 says a group's ends are all in, and
-- 3 or 4 that a delivered group's rays are written. ready is hit_ready.
ruleset offer0: 0..SLOTS * KEYS; offer1: 0..SLOTS * KEYS; event: 0..4; ready: boolean do
rule "cycle"
  (ready | south > 0)
  & (offer0 = 0 | !hub_in[0].valid & group[group_of((offer0 - 1) / KEYS)] = OPEN)
  & (offer1 = 0 | !hub_in[1].valid & group[group_of((offer1 - 1) / KEYS)] = OPEN)
  & (event = 0 | event > 2 | group[event - 1] = OPEN & !pending_input(event - 1)
       & (offer0 = 0 | group_of((offer0 - 1) / KEYS) != event - 1)
       & (offer1 = 0 | group_of((offer1 - 1) / KEYS) != event - 1))
  & (event <= 2 | group[event - 3] = DELIVERED)
==>
var
  close: 0..2;
  rays: 0..2;
  port_retire: boolean;
  port_commit: boolean;
  issue: commit_t;
  sram: value_t;
  result: value_t;
  write: write_t;
  g: group_t;
  picked: boolean;
  offers: array[tile_t] of 0..SLOTS * KEYS;
begin
  close := (event <= 2) ? event : 0;
  rays := (event > 2) ? event - 2 : 0;

  -- South port
  if ready & south > 0 then
    for i: south_index_t do
      if i + 1 < south then
        south_group[i] := south_group[i + 1];
      end;
    end;
    south := south - 1;
    undefine south_group[south];
  end;

  -- Read-port arbitration: commits and retire reads alternate when both wait
  port_retire := false;
  port_commit := false;
  if wants_retire() & (!wants_commit() | retire_turn) then
    port_retire := true;
  elsif wants_commit() then
    port_commit := true;
  end;
  if wants_retire() & wants_commit() then
    retire_turn := !port_retire;
  end;

  -- Retire read data from last cycle goes south
  if retire_read.valid then
    assert south < SOUTH "retire data found the south buffer full";
    south_group[south] := retire_group;
    south := south + 1;
    retire_read.valid := false;
    undefine retire_read.slot;
    undefine retire_read.data;
    undefine retire_group;
  end;

  -- Commit issue, round robin over the hub input registers
  clear_commit(issue);
  if port_commit then
    picked := false;
    for i: tile_t do
      if !picked & hub_in[(next_tile + i) % TILES].valid
         & !(FAULT = 6 & stage[1].valid & hub_in[(next_tile + i) % TILES].slot = stage[1].slot) then
        alias r: hub_in[(next_tile + i) % TILES] do
          issue.valid := true;
          issue.slot := r.slot;
          issue.key := r.key;
          clear_input(r);
        end;
        next_tile := (next_tile + i + 1) % TILES;
        picked := true;
      end;
    end;
  end;
  assert port_retire | !wants_commit() | issue.valid "commit waited with the read port free";

  -- Retire read, on the same edge as this cycle's write
  if port_retire then
    g := (group[0] = RETIRING) ? 0 : 1;
    retire_read.valid := true;
    retire_group := g;
    retire_read.slot := slot_of(g, retire_lane);
    retire_read.data := table[retire_read.slot];
    assert retire_read.data = final(retire_read.slot)
      "retire read is not the least of the slot's commits";
    if retire_lane + 1 = lanes(g) then
      group[g] := DELIVERING;
      undefine retire_lane;
    else
      retire_lane := retire_lane + 1;
    end;
  end;

  -- Commit read, on the same edge as this cycle's write
  if issue.valid then
    issue.data := table[issue.slot];
  end;

  -- Compare and write
  clear_write(write);
  if stage[2].valid then
    result := lesser(forwarded(stage[2]), stage[2].key);
    written[stage[2].slot] := lesser(written[stage[2].slot], stage[2].key);
    assert result = written[stage[2].slot] "commit wrote a value that is not the least so far";
    table[stage[2].slot] := result;
    write.valid := true;
    write.slot := stage[2].slot;
    write.data := result;
  end;
  older_write := last_write;
  last_write := write;
  stage[2] := stage[1];
  stage[1] := issue;

  -- Group ends, retire start, delivery and ray writes
  if close != 0 then
    group[close - 1] := CLOSED;
  end;
  for h: group_t do
    if group[h] = DELIVERING
       & !(retire_read.valid & retire_group = h)
       & !exists i: south_index_t do i < south & south_group[i] = h end then
      group[h] := DELIVERED;
    end;
  end;
  if rays != 0 then
    group[rays - 1] := OPEN;
    for l: lane_t do
      if l < lanes(rays - 1) then
        if FAULT != 4 then
          clear_value(table[slot_of(rays - 1, l)]);
        end;
        clear_value(written[slot_of(rays - 1, l)]);
      end;
    end;
  end;
  if !exists h: group_t do group[h] = RETIRING end then
    for h: group_t do
      if group[h] = CLOSED & !in_pipeline(h) & isundefined(retire_lane) then
        group[h] := RETIRING;
        retire_lane := 0;
      end;
    end;
  end;

  -- New results from the tiles
  offers[0] := offer0;
  offers[1] := offer1;
  for k: tile_t do
    if offers[k] != 0 then
      hub_in[k].valid := true;
      hub_in[k].slot := (offers[k] - 1) / KEYS;
      hub_in[k].key := (offers[k] - 1) % KEYS;
    end;
  end;
end;
end;

-- The last write and the two stages hold three commits in issue order
cover "back-to-back commits to one slot"
  stage[1].valid & stage[2].valid & last_write.valid
  & stage[1].slot = stage[2].slot & stage[2].slot = last_write.slot;
cover "a commit to another slot between two to one slot"
  stage[1].valid & stage[2].valid & last_write.valid
  & stage[1].slot = last_write.slot & stage[2].slot != last_write.slot;
cover "a retire read beside a commit in flight"
  retire_read.valid & (stage[1].valid | stage[2].valid);
cover "south buffer full" south = SOUTH;

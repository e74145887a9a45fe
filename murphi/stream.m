-- Alloa-RTT message model: leaf stream, refusal and rewind, ray groups, ends and retire
--
-- One rule firing is one clock cycle of the hub and both tiles, and the
-- traversal unit, the PAUSE bit, the verdicts and the exact units choose
-- freely within the rules. The tester pipeline is cut to VERDICT cycles, and
-- every latency that a rewind depends on keeps its distance to the verdict:
-- refusal pins one cycle later, the hub register one more and the first
-- rewound read one more (cycle 17 in the chip).
--
-- The model leaves out the second tester of a tile, part-list capacity,
-- replays that miss, counters and resets. A group's rays move and load in one
-- cycle, and SPARSE_LANES fixes which lanes hold rays. A commit issues
-- straight from the tile's result register, without the hub's input
-- register, and writes two cycles later. Room is not registered, retire reads
-- always win the read port over commits, and hit_ready is always high. Leaves
-- start in the order their groups' rays were sent.

const
  TILES: 2;
  JOBS: 3;
  GIDS: 2;
  MAXTRI: 2;
  BANK: 3;
  QDEPTH: 1;
  ENDDEPTH: 1;
  SEQ_MOD: 8;
  EPOCHS: 4;

  -- 1 group 1 has a ray in lane 1 only, 0 every lane of every group has one
  SPARSE_LANES: 1;

  -- Read to verdict in cycles (14 in the chip); the others follow from it
  VERDICT: 2;
  REACH: VERDICT + 3;
  FREE_AGE: VERDICT + 3;
  REFILL_AGE: VERDICT + 4;

  -- Tile epoch: 0 a new epoch becomes current at next_seq (as specified),
  -- 1 at any entry of a new epoch
  TILE_EPOCH: 1;

  -- Ray register: 0 free 17 cycles after its group's last read and a replay
  -- reads it (as specified), 1 free once every tile's end of its group is
  -- back, 2 free after 17 cycles with each replay entry carrying its ray
  RAY_FREE: 1;

  -- Deliberate faults for the failure runs, 0 for none: 1 refill after 16
  -- cycles, 2 a tile re-processes entries after a rewind, 3 the traversal
  -- unit interleaves groups' leaves (rule 2), 4 the hub takes rays for an
  -- open group, 5 ray register free after 16 cycles, 6 a full tile drops a
  -- replay instead of refusing, 7 retire ignores the write stage of the
  -- commit pipeline, 8 an end leaves ahead of its replays, 9 no wait for
  -- room after a rewind
  FAULT: 0;

  -- 1 narrows the environment to reach deep traces sooner. The traversal
  -- unit never idles while it can send and sends each group as one leaf, and
  -- PAUSE holds the reader only while an entry or a refusal is in flight.
  DIRECTED: 0;

  -- 0 drops the liveness proof, which runs on one thread after the search
  -- and takes too long beyond the main configuration
  LIVE_PROOF: 1;

type
  tile_t: 0..TILES-1;
  job_t: 0..JOBS-1;
  job_count_t: 0..JOBS;
  gid_t: 0..GIDS-1;
  tri_t: 0..MAXTRI-1;
  tri_count_t: 0..MAXTRI;
  bank_t: 0..1;
  index_t: 0..BANK-1;
  count_t: 0..BANK;
  seq_t: 0..SEQ_MOD-1;
  epoch_t: 0..EPOCHS-1;
  slot_t: 0..1;
  queue_count_t: 0..QDEPTH;
  end_count_t: 0..ENDDEPTH;
  bank_age_t: 0..REFILL_AGE;
  slot_age_t: 0..FREE_AGE;
  stage_t: 1..VERDICT;
  tu_t: 0..1 + 4 * JOBS;

  bank_state_t: enum { FREE, FILLING, CLOSED };
  test_t: enum { UNTESTED, PENDING, TESTED };
  kind_t: enum { EMPTY, RESULT, GROUP_END };
  action_t: enum { IDLE, DROP, SKIP, PROCESS };

  entry_t: record
    job: job_t;
    tri: tri_t;
    last: boolean;
    group_end: boolean;
  end;

  flight_t: record
    valid: boolean;
    job: job_t;
    tri: tri_t;
    group_end: boolean;
    seq: seq_t;
    epoch: epoch_t;
    bank: bank_t;
    index: index_t;
  end;

  refusal_t: record
    valid: boolean;
    seq: seq_t;
    epoch: epoch_t;
    bank: bank_t;
    index: index_t;
  end;

  replay_t: record
    job: job_t;
    tri: tri_t;
    slot: slot_t;
  end;

  pending_end_t: record
    job: job_t;
    ahead: queue_count_t;
  end;

  message_t: record
    kind: kind_t;
    job: job_t;
    tri: tri_t;
    gid: gid_t;
    lane: tile_t;
  end;

  tile_state_t: record
    next_seq: seq_t;
    epoch: epoch_t;
    refused: boolean;
    queue: array[0..QDEPTH-1] of replay_t;
    queued: queue_count_t;
    ends: array[0..ENDDEPTH-1] of pending_end_t;
    ended: end_count_t;
    result: message_t;
    refusal: refusal_t;
  end;

  job_state_t: record
    rays: boolean;
    tris: tri_count_t;
    sent_end: boolean;
    loaded: boolean;
    slot: slot_t;
    end_in: array[tile_t] of boolean;
    done: boolean;
    test: array[tri_t] of array[tile_t] of test_t;
    hit: array[tile_t] of boolean;
  end;

  bank_record_t: record
    state: bank_state_t;
    count: count_t;
    age: bank_age_t;
    data: array[index_t] of entry_t;
  end;

  slot_record_t: record
    job: job_t;
    end_read: boolean;
    end_age: slot_age_t;
    end_seq: seq_t;
  end;

var
  bank: array[bank_t] of bank_record_t;
  rd_bank: bank_t;
  rd_index: count_t;
  rd_seq: seq_t;
  epoch: epoch_t;
  paused: boolean;
  pipe: array[stage_t] of flight_t;
  refusal: refusal_t;
  slot: array[slot_t] of slot_record_t;
  ordered: job_count_t;
  loaded: job_count_t;
  retired: job_count_t;
  gid_job: array[gid_t] of job_t;
  hit_table: array[gid_t] of array[tile_t] of job_t;
  commit: array[1..2] of message_t;
  retiring: boolean;
  retire_lane: tile_t;
  rays_sent: job_count_t;
  progress: boolean;
  tile: array[tile_t] of tile_state_t;
  job: array[job_t] of job_state_t;

-- Groups and lanes

function gid_of(j: job_t): gid_t;
begin
  return j % GIDS;
end;

function live(j: job_t; k: tile_t): boolean;
begin
  return SPARSE_LANES = 0 | j != 1 | k = 1;
end;

function refill_age(): bank_age_t;
begin
  if FAULT = 1 then
    return VERDICT + 2;
  end;
  return REFILL_AGE;
end;

function free_age(): slot_age_t;
begin
  if FAULT = 5 then
    return VERDICT + 2;
  end;
  return FREE_AGE;
end;

-- Idle fields are undefined so that equal states compare equal

procedure clear_message(var m: message_t);
begin
  m.kind := EMPTY;
  undefine m.job;
  undefine m.tri;
  undefine m.gid;
  undefine m.lane;
end;

procedure clear_refusal(var r: refusal_t);
begin
  r.valid := false;
  undefine r.seq;
  undefine r.epoch;
  undefine r.bank;
  undefine r.index;
end;

procedure clear_flight(var f: flight_t);
begin
  f.valid := false;
  undefine f.job;
  undefine f.tri;
  undefine f.group_end;
  undefine f.seq;
  undefine f.epoch;
  undefine f.bank;
  undefine f.index;
end;

procedure clear_slot(var s: slot_record_t);
begin
  undefine s.job;
  s.end_read := false;
  undefine s.end_age;
  undefine s.end_seq;
end;

procedure clear_job(var g: job_state_t; finished: boolean);
begin
  g.rays := false;
  for k: tile_t do
    g.end_in[k] := false;
    g.hit[k] := false;
  end;
  g.tris := 0;
  g.sent_end := false;
  g.loaded := false;
  undefine g.slot;
  g.done := finished;
  for t: tri_t do
    for k: tile_t do
      g.test[t][k] := UNTESTED;
    end;
  end;
end;

-- Leaf buffer

function writer_bank(): bank_t;
begin
  if bank[0].state != CLOSED then
    return 0;
  end;
  return 1;
end;

function leaf_ready(): boolean;
var w: bank_t;
begin
  if bank[0].state = CLOSED & bank[1].state = CLOSED then
    return false;
  end;
  w := writer_bank();
  if bank[w].state = FILLING then
    return bank[w].count < BANK;
  end;
  return rd_bank != w & bank[w].age >= refill_age();
end;

function holds_leaf_end(b: bank_t): boolean;
begin
  for i: index_t do
    if i < bank[b].count then
      if bank[b].data[i].last then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A rewind can still reach bank b while one of its entries of the current
-- epoch is before its verdict or has a refusal on the way to the hub
function reachable(b: bank_t): boolean;
begin
  if rd_bank = b & bank[b].state = CLOSED then
    return true;
  end;
  for a: stage_t do
    if pipe[a].valid then
      if pipe[a].bank = b & pipe[a].epoch = epoch then
        return true;
      end;
    end;
  end;
  for k: tile_t do
    if tile[k].refusal.valid then
      if tile[k].refusal.bank = b & tile[k].refusal.epoch = epoch then
        return true;
      end;
    end;
  end;
  if refusal.valid then
    if refusal.bank = b & refusal.epoch = epoch then
      return true;
    end;
  end;
  return false;
end;

-- Tile decision on the entry at the verdict stage
function tile_action(k: tile_t): action_t;
begin
  if !pipe[VERDICT].valid then
    return IDLE;
  end;
  if pipe[VERDICT].epoch = tile[k].epoch then
    if tile[k].refused then
      return DROP;
    end;
    if pipe[VERDICT].seq = tile[k].next_seq then
      return PROCESS;
    end;
    return SKIP;
  end;
  if FAULT = 2 then
    return PROCESS;
  end;
  if pipe[VERDICT].seq = tile[k].next_seq then
    return PROCESS;
  end;
  return SKIP;
end;

function testable(k: tile_t): boolean;
begin
  if !pipe[VERDICT].valid then
    return false;
  end;
  if isundefined(pipe[VERDICT].tri) then
    return false;
  end;
  return live(pipe[VERDICT].job, k);
end;

-- Tile k tests a triangle this cycle, so its verdict is a choice
function tests(k: tile_t): boolean;
begin
  return testable(k) & tile_action(k) = PROCESS;
end;

function room(k: tile_t): boolean;
begin
  return tile[k].queued + 1 <= QDEPTH & tile[k].ended < ENDDEPTH;
end;

-- PAUSE can hold the reader this cycle
function can_hold(): boolean;
begin
  if rd_index = bank[rd_bank].count & bank[1 - rd_bank].state = FREE then
    return false;
  end;
  if DIRECTED = 1 then
    return refusal.valid
      | exists k: tile_t do tile[k].refusal.valid end
      | exists a: stage_t do pipe[a].valid end;
  end;
  return true;
end;

-- Traversal unit choice 0 is idle and 1 sends the next group's rays. Then
-- come four kinds of leaf transfer for each group, a triangle, a triangle
-- ending its leaf, a triangle ending its group and a null transfer.
function tu_ok(tu: tu_t): boolean;
var j: job_t; kind: 0..3;
begin
  if tu = 0 then
    if DIRECTED = 1 then
      return !exists t: tu_t do t != 0 & tu_ok(t) end;
    end;
    return true;
  end;
  if tu = 1 then
    if rays_sent = JOBS then
      return false;
    end;
    if FAULT = 4 then
      return true;
    end;
    return isundefined(gid_job[gid_of(rays_sent)]);
  end;
  j := (tu - 2) / 4;
  kind := (tu - 2) % 4;
  if j > ordered then
    return false;
  end;
  if !job[j].rays | job[j].sent_end then
    return false;
  end;
  if FAULT != 3 & j = ordered then
    for i: job_t do
      if i < ordered & !job[i].sent_end & !job[i].done then
        return false;
      end;
    end;
  end;
  if !leaf_ready() then
    return false;
  end;
  switch kind
  case 0:
    return job[j].tris + 1 < MAXTRI;
  case 1:
    return job[j].tris + 1 < MAXTRI & DIRECTED = 0;
  case 2:
    return job[j].tris < MAXTRI;
  case 3:
    return job[j].tris = 0;
  end;
  return false;
end;

-- Hub ends, commits and retire

procedure take_end(k: tile_t);
var j: job_t;
begin
  assert !isundefined(gid_job[tile[k].result.gid]) "group end for a group that is not open";
  j := gid_job[tile[k].result.gid];
  assert j = tile[k].result.job "group end carries the wrong group";
  assert j < ordered "group end for a group that never started";
  assert !job[j].end_in[k] "group end came back twice";
  for i: 0..QDEPTH-1 do
    if i < tile[k].queued then
      assert tile[k].queue[i].job != j "group end ahead of its own replays";
    end;
  end;
  job[j].end_in[k] := true;
  clear_message(tile[k].result);
end;

procedure write_commit();
var j: job_t; g: gid_t; l: tile_t;
begin
  j := commit[2].job;
  g := commit[2].gid;
  l := commit[2].lane;
  assert !isundefined(gid_job[g]) "result for a group that is not open";
  assert gid_job[g] = j "result went to a ray of another group";
  assert live(j, l) "result for a lane without a ray";
  assert job[j].test[commit[2].tri][l] = PENDING "result without a pending replay";
  job[j].test[commit[2].tri][l] := TESTED;
  hit_table[g][l] := j;
  clear_message(commit[2]);
end;

procedure retire_read();
var j: job_t; g: gid_t; l: tile_t; next: boolean;
begin
  j := retired;
  g := gid_of(j);
  l := retire_lane;
  for t: tri_t do
    if t < job[j].tris then
      assert job[j].test[t][l] = TESTED "group retired before all its tests were done";
    end;
  end;
  if job[j].hit[l] then
    assert !isundefined(hit_table[g][l]) "retire read lost a hit";
    assert hit_table[g][l] = j "retire read another group's hit";
  else
    assert isundefined(hit_table[g][l]) "retire read a stale hit";
  end;

  next := false;
  for k: tile_t do
    if !next & k > l & live(j, k) then
      retire_lane := k;
      next := true;
    end;
  end;
  if !next then
    undefine gid_job[g];
    clear_job(job[j], true);
    retired := retired + 1;
    retiring := false;
    undefine retire_lane;
  end;
end;

procedure start_retire();
var j: job_t;
begin
  if retiring | retired = ordered then
    return;
  end;
  j := retired;
  for k: tile_t do
    if !job[j].end_in[k] then
      return;
    end;
  end;
  for i: 1..2 do
    if commit[i].kind = RESULT & (i = 1 | FAULT != 7) then
      if commit[i].job = j then
        return;
      end;
    end;
  end;
  retiring := true;
  for k: tile_t do
    if isundefined(retire_lane) & live(j, k) then
      retire_lane := k;
    end;
  end;
end;

-- Tile back end

procedure pop_replay(k: tile_t);
begin
  for i: 0..QDEPTH-1 do
    if i + 1 < tile[k].queued then
      tile[k].queue[i] := tile[k].queue[i + 1];
    end;
  end;
  tile[k].queued := tile[k].queued - 1;
  undefine tile[k].queue[tile[k].queued];
  for e: 0..ENDDEPTH-1 do
    if e < tile[k].ended then
      if tile[k].ends[e].ahead > 0 then
        tile[k].ends[e].ahead := tile[k].ends[e].ahead - 1;
      end;
    end;
  end;
end;

procedure exact_unit(k: tile_t);
var j: job_t; s: slot_t;
begin
  if tile[k].result.kind != EMPTY then
    return;
  end;
  j := tile[k].queue[0].job;
  s := tile[k].queue[0].slot;
  if RAY_FREE = 0 then
    assert !isundefined(slot[s].job) "exact unit read a freed ray register";
    assert slot[s].job = j "exact unit read a reloaded ray register";
  end;
  tile[k].result.kind := RESULT;
  tile[k].result.job := j;
  tile[k].result.tri := tile[k].queue[0].tri;
  tile[k].result.gid := gid_of(j);
  tile[k].result.lane := k;
  job[j].hit[k] := true;
  pop_replay(k);
end;

procedure release_end(k: tile_t);
var j: job_t;
begin
  j := tile[k].ends[0].job;
  tile[k].result.kind := GROUP_END;
  tile[k].result.job := j;
  tile[k].result.gid := gid_of(j);
  for e: 0..ENDDEPTH-1 do
    if e + 1 < tile[k].ended then
      tile[k].ends[e] := tile[k].ends[e + 1];
    end;
  end;
  tile[k].ended := tile[k].ended - 1;
  undefine tile[k].ends[tile[k].ended];
end;

-- Verdict stage of tile k, where replay is the verdict choice
procedure verdict(k: tile_t; replay: boolean; var out: refusal_t);
var act: action_t; test: boolean; need: 0..1; fits: boolean; lost: boolean;
begin
  clear_refusal(out);
  act := tile_action(k);
  if act = IDLE | act = DROP then
    return;
  end;
  alias f: pipe[VERDICT] do
    if act = SKIP then
      assert (tile[k].next_seq + SEQ_MOD - f.seq) % SEQ_MOD <= REACH
        "tile missed an entry";
      if TILE_EPOCH = 1 & f.epoch != tile[k].epoch then
        tile[k].epoch := f.epoch;
        tile[k].refused := false;
      end;
      return;
    end;

    if f.epoch != tile[k].epoch then
      tile[k].epoch := f.epoch;
      tile[k].refused := false;
      if FAULT = 2 then
        tile[k].next_seq := f.seq;
      end;
    end;
    test := testable(k);
    need := (test & replay) ? 1 : 0;
    fits := tile[k].queued + need <= QDEPTH & (!f.group_end | tile[k].ended < ENDDEPTH);
    lost := false;
    if FAULT = 6 & !fits & (!f.group_end | tile[k].ended < ENDDEPTH) then
      lost := true;
      need := 0;
      fits := true;
    end;
    if !fits then
      out.valid := true;
      out.seq := f.seq;
      out.epoch := f.epoch;
      out.bank := f.bank;
      out.index := f.index;
      tile[k].refused := true;
      return;
    end;

    if !isundefined(f.tri) then
      assert !isundefined(slot[job[f.job].slot].job) "tester used a freed ray register";
      assert slot[job[f.job].slot].job = f.job "tester used another group's rays";
    end;
    if test then
      assert job[f.job].test[f.tri][k] = UNTESTED "triangle tested twice";
      job[f.job].test[f.tri][k] := (need = 1 | lost) ? PENDING : TESTED;
    end;
    if need = 1 then
      tile[k].queue[tile[k].queued].job := f.job;
      tile[k].queue[tile[k].queued].tri := f.tri;
      tile[k].queue[tile[k].queued].slot := job[f.job].slot;
      tile[k].queued := tile[k].queued + 1;
    end;
    if f.group_end then
      tile[k].ends[tile[k].ended].job := f.job;
      tile[k].ends[tile[k].ended].ahead := tile[k].queued;
      tile[k].ended := tile[k].ended + 1;
    end;
    tile[k].next_seq := (tile[k].next_seq + 1) % SEQ_MOD;
    progress := true;
  end;
end;

-- Leaf-port write
procedure write_leaf(j: job_t; kind: 0..3);
var w: bank_t; i: index_t;
begin
  w := writer_bank();
  if bank[w].state = FREE then
    assert !reachable(w) "bank refilled while a rewind can still reach it";
    bank[w].state := FILLING;
    bank[w].count := 0;
    bank[w].age := REFILL_AGE;
    undefine bank[w].data;
  end;
  i := bank[w].count;
  bank[w].data[i].job := j;
  if kind = 3 then
    undefine bank[w].data[i].tri;
  else
    bank[w].data[i].tri := job[j].tris;
    job[j].tris := job[j].tris + 1;
  end;
  bank[w].data[i].last := kind != 0;
  bank[w].data[i].group_end := kind >= 2;
  bank[w].count := bank[w].count + 1;
  if kind >= 2 then
    job[j].sent_end := true;
  end;
  if j = ordered then
    ordered := ordered + 1;
  end;
end;

-- Reader
procedure read_entry(hold: boolean; var f: flight_t; var did_read: boolean);
var other: bank_t; j: job_t;
begin
  did_read := false;
  clear_flight(f);
  if paused & FAULT != 9 then
    for k: tile_t do
      if !room(k) then
        return;
      end;
    end;
    paused := false;
  end;
  if hold then
    return;
  end;

  if rd_index = bank[rd_bank].count then
    other := 1 - rd_bank;
    if bank[other].state = CLOSED
       | (bank[other].state = FILLING & (bank[other].count = BANK | holds_leaf_end(other))) then
      bank[rd_bank].state := FREE;
      bank[other].state := CLOSED;
      rd_bank := other;
      rd_index := 0;
    else
      return;
    end;
  end;
  if rd_index = bank[rd_bank].count then
    return;
  end;

  alias e: bank[rd_bank].data[rd_index] do
    j := e.job;
    if !job[j].loaded then
      return;
    end;
    assert !isundefined(slot[job[j].slot].job) "reader reached a group whose ray register was freed";
    assert slot[job[j].slot].job = j "reader reached a group whose ray register was reloaded";

    f.valid := true;
    f.job := j;
    if !isundefined(e.tri) then
      f.tri := e.tri;
    end;
    f.group_end := e.group_end;
    f.seq := rd_seq;
    f.epoch := epoch;
    f.bank := rd_bank;
    f.index := rd_index;
    did_read := true;
    if e.group_end & RAY_FREE != 1 then
      slot[job[j].slot].end_read := true;
      slot[job[j].slot].end_age := 0;
      slot[job[j].slot].end_seq := rd_seq;
    end;
  end;
  rd_index := rd_index + 1;
  rd_seq := (rd_seq + 1) % SEQ_MOD;
end;

procedure rewind(r: refusal_t);
begin
  assert progress "two rewinds without a processed entry between them";
  progress := false;
  if r.bank != rd_bank then
    assert bank[r.bank].state = FREE "rewind into a bank that is being refilled";
    bank[r.bank].state := CLOSED;
  end;
  rd_bank := r.bank;
  rd_index := r.index;
  rd_seq := r.seq;
  epoch := (epoch + 1) % EPOCHS;
  paused := true;

  -- A register still counting toward its horizon always holds the group of
  -- the rewind target, so any rewind stops the count. The re-read of the
  -- group's last entry starts it again.
  for s: slot_t do
    if slot[s].end_read then
      assert (slot[s].end_seq + SEQ_MOD - r.seq) % SEQ_MOD < REACH
        "rewind past the last entry of a counting ray register";
      slot[s].end_read := false;
      undefine slot[s].end_age;
      undefine slot[s].end_seq;
    end;
  end;
end;

procedure load_rays();
var j: job_t;
begin
  if loaded = ordered then
    return;
  end;
  j := loaded;
  if !job[j].rays then
    return;
  end;
  for s: slot_t do
    if !job[j].loaded & isundefined(slot[s].job) then
      slot[s].job := j;
      job[j].slot := s;
      job[j].loaded := true;
      loaded := loaded + 1;
    end;
  end;
end;

procedure accept_rays();
var j: job_t; g: gid_t;
begin
  j := rays_sent;
  g := gid_of(j);
  if !isundefined(gid_job[g]) & FAULT != 4 then
    return;
  end;
  gid_job[g] := j;
  job[j].rays := true;
  for k: tile_t do
    if live(j, k) then
      undefine hit_table[g][k];
    end;
  end;
  rays_sent := rays_sent + 1;
end;

function all_done(): boolean;
begin
  return retired = JOBS;
end;

-- Every use of seq and epoch is an equality, an increment or a difference
-- modulo the counter, and the banks differ only by name. We therefore
-- rename at the end of each cycle so that the next read has seq 0 in bank 0
-- and the hub's epoch is 0. Traces show seq and epoch relative to these.

function shift_seq(x: seq_t; d: seq_t): seq_t;
begin
  return (x + SEQ_MOD - d) % SEQ_MOD;
end;

function shift_epoch(x: epoch_t; d: epoch_t): epoch_t;
begin
  return (x + EPOCHS - d) % EPOCHS;
end;

procedure rename_refusal(var r: refusal_t; d: seq_t; e: epoch_t; flip: boolean);
begin
  if r.valid then
    r.seq := shift_seq(r.seq, d);
    r.epoch := shift_epoch(r.epoch, e);
    if flip then
      r.bank := 1 - r.bank;
    end;
  end;
end;

procedure normalize();
var d: seq_t; e: epoch_t; flip: boolean; b: bank_record_t;
begin
  d := rd_seq;
  e := epoch;
  flip := rd_bank = 1;
  for a: stage_t do
    if pipe[a].valid then
      pipe[a].seq := shift_seq(pipe[a].seq, d);
      pipe[a].epoch := shift_epoch(pipe[a].epoch, e);
      if flip then
        pipe[a].bank := 1 - pipe[a].bank;
      end;
    end;
  end;
  rename_refusal(refusal, d, e, flip);
  for k: tile_t do
    rename_refusal(tile[k].refusal, d, e, flip);
    tile[k].next_seq := shift_seq(tile[k].next_seq, d);
    tile[k].epoch := shift_epoch(tile[k].epoch, e);
  end;
  for s: slot_t do
    if slot[s].end_read then
      slot[s].end_seq := shift_seq(slot[s].end_seq, d);
    end;
  end;
  rd_seq := 0;
  epoch := 0;
  if flip then
    b := bank[0];
    bank[0] := bank[1];
    bank[1] := b;
    rd_bank := 0;
  end;
end;

procedure reset();
begin
  for b: bank_t do
    bank[b].count := 0;
    bank[b].age := REFILL_AGE;
    undefine bank[b].data;
  end;
  bank[0].state := CLOSED;
  bank[1].state := FREE;
  rd_bank := 0;
  rd_index := 0;
  rd_seq := 0;
  epoch := 0;
  paused := false;
  for a: stage_t do
    clear_flight(pipe[a]);
  end;
  clear_refusal(refusal);
  for s: slot_t do
    clear_slot(slot[s]);
  end;
  ordered := 0;
  loaded := 0;
  retired := 0;
  undefine gid_job;
  undefine hit_table;
  for i: 1..2 do
    clear_message(commit[i]);
  end;
  retiring := false;
  undefine retire_lane;
  rays_sent := 0;
  progress := true;
  for k: tile_t do
    tile[k].next_seq := 0;
    tile[k].epoch := 0;
    tile[k].refused := false;
    undefine tile[k].queue;
    tile[k].queued := 0;
    undefine tile[k].ends;
    tile[k].ended := 0;
    clear_message(tile[k].result);
    clear_refusal(tile[k].refusal);
  end;
  for j: job_t do
    clear_job(job[j], false);
  end;
end;

startstate "reset"
begin
  reset();
end;

-- Back to reset once every group has retired, so that a cycle where nothing
-- can change is a deadlock
rule "restart"
  retired = JOBS
==>
begin
  reset();
end;

-- One clock cycle of a two-tile unit. The choices are the traversal unit's
-- transfer (tu), PAUSE holding the reader (hold), the two verdicts (replay0,
-- replay1) and the exact units finishing (finish0, finish1). A choice that
-- cannot matter is allowed only at its first value.
ruleset tu: tu_t; hold: boolean; replay0: boolean; replay1: boolean;
        finish0: boolean; finish1: boolean do
rule "cycle"
  (!finish0 | tile[0].queued > 0)
  & (!finish1 | tile[1].queued > 0)
  & (!replay0 | tests(0))
  & (!replay1 | tests(1))
  & (!hold | can_hold())
  & retired < JOBS
  & tu_ok(tu)
==>
var
  old_refusal: refusal_t;
  tile_refusal: array[tile_t] of refusal_t;
  new_refusal: array[tile_t] of refusal_t;
  f: flight_t;
  did_read: boolean;
  read_bank: bank_t;
begin
  old_refusal := refusal;
  for k: tile_t do
    tile_refusal[k] := tile[k].refusal;
  end;

  -- Retire read and commit write share an edge, and the read returns the
  -- old entry
  if retiring then
    retire_read();
  end;
  if commit[2].kind = RESULT then
    write_commit();
  end;

  -- Commit stages and issue
  commit[2] := commit[1];
  clear_message(commit[1]);
  if !retiring then
    for k: tile_t do
      if commit[1].kind = EMPTY & tile[k].result.kind = RESULT then
        commit[1] := tile[k].result;
        clear_message(tile[k].result);
      end;
    end;
  end;

  -- Group ends
  for k: tile_t do
    if tile[k].result.kind = GROUP_END then
      take_end(k);
    end;
  end;

  -- Exact units and end release
  for k: tile_t do
    if (k = 0 & finish0) | (k = 1 & finish1) then
      exact_unit(k);
    end;
    if tile[k].ended > 0 & tile[k].result.kind = EMPTY then
      if tile[k].ends[0].ahead = 0 | FAULT = 8 then
        release_end(k);
      end;
    end;
  end;

  -- Verdicts
  for k: tile_t do
    verdict(k, (k = 0) ? replay0 : replay1, new_refusal[k]);
  end;

  -- Ray loads, rays and leaf-port write
  load_rays();
  if tu = 1 then
    accept_rays();
  elsif tu >= 2 then
    write_leaf((tu - 2) / 4, (tu - 2) % 4);
  end;

  -- Read, then rewind on the refusal registered last cycle
  read_entry(hold, f, did_read);
  read_bank := rd_bank;
  if old_refusal.valid then
    if old_refusal.epoch = epoch then
      rewind(old_refusal);
    end;
  end;

  -- Registers
  for i: stage_t do
    if i < VERDICT then
      pipe[VERDICT + 1 - i] := pipe[VERDICT - i];
    end;
  end;
  pipe[1] := f;
  clear_refusal(refusal);
  for k: tile_t do
    if tile_refusal[k].valid then
      if refusal.valid then
        assert refusal.seq = tile_refusal[k].seq & refusal.epoch = tile_refusal[k].epoch
          "tiles refused different entries in one cycle";
      end;
      refusal := tile_refusal[k];
    end;
    tile[k].refusal := new_refusal[k];
  end;

  -- Ages
  for b: bank_t do
    if did_read & read_bank = b then
      bank[b].age := 1;
    elsif bank[b].state = FILLING then
      bank[b].age := REFILL_AGE;
    elsif bank[b].age < REFILL_AGE then
      bank[b].age := bank[b].age + 1;
    end;
    if bank[b].state = FREE & bank[b].age = REFILL_AGE then
      bank[b].count := 0;
      undefine bank[b].data;
    end;
  end;
  for s: slot_t do
    if slot[s].end_read then
      if slot[s].end_age < FREE_AGE then
        slot[s].end_age := slot[s].end_age + 1;
      end;
      if RAY_FREE != 1 & slot[s].end_age >= free_age() then
        clear_slot(slot[s]);
      end;
    end;
    if RAY_FREE = 1 & !isundefined(slot[s].job) then
      if job[slot[s].job].done
         | forall k: tile_t do job[slot[s].job].end_in[k] end then
        clear_slot(slot[s]);
      end;
    end;
  end;

  start_retire();
  normalize();
end;
end;

invariant "quiet when all groups are done"
  all_done() ->
    (forall k: tile_t do tile[k].queued = 0 & tile[k].ended = 0
       & tile[k].result.kind = EMPTY end
     & commit[1].kind = EMPTY & commit[2].kind = EMPTY & !retiring);

-- With the restart rule, reaching another retire from every state is the
-- same as every group retiring, and it is proved in far fewer passes
liveness "another group retires" LIVE_PROOF = 0 | retiring;

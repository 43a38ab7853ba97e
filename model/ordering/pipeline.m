-- SIZES
const
  ID_COUNT: 2;
  ENTRY_COUNT: 2;
  LBA_COUNT: 3;
  SLOT_COUNT: 2;
  VERSION_COUNT: 8;
  QUARTER_SIZE: 2;
  QUARTER_COUNT: 4;
  LANE_COUNT: 2;                 -- LBAs per shadow word
  WORD_COUNT: 2;
  BANK_COUNT: 2;

-- CUTS
-- Versions and read data are kept for the observed LBA only. The other lanes
-- keep their state, which is enough to see a lane lost or overwritten with
-- garbage. The make runs narrow the model further with the switches below.
const
  OBSERVED_LBA: 1;
  ALL_RANGES: true;              -- false: only [0,0], [0,1], [1,2] and [2,2]
  SPAN_WORDS: true;              -- false: no command crosses a word boundary
  READS_ON: true;
  DEALLOCATE_ON: true;
  FAILURES_ON: true;             -- device may complete with a failed status
  COMMAND_LIMIT: 0;              -- commands the generator draws, 0 is no limit
  HOLDING_ON: true;              -- false: a command that overlaps is dropped
  SHADOW_ON: true;               -- false: no shadow words, checker or versions
  DELAY_CYCLES: true;            -- false: skip E2 on the way to the shadow
  DRAIN_CHECK: true;             -- false: no liveness check

-- RULE VARIANTS
-- The checked configuration uses the first value of each. The second value
-- reproduces one counterexample.
const
  FORWARD_FROM_C: true;          -- false: a partial word takes only B's word
  REFUSE_OTHER_ROW: true;        -- false: take a word whose bank C writes at another row
  REFUSE_OVERWRITTEN: true;      -- false: take a word forwarded from C while A overwrites C
  ALLOCATION_WINS: true;         -- false: a release clears a bit set in the same cycle
  SKIP_ISSUING_SLOT: true;       -- false: a new command also waits on the slot that issues

type
  id_t: 0..ID_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: scalarset(SLOT_COUNT);
  lba_t: 0..LBA_COUNT-1;
  lane_t: 0..LANE_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  version_t: 0..VERSION_COUNT-1;
  quarter_t: 0..QUARTER_COUNT-1;
  reads_t: 0..ID_COUNT;
  rank_t: 0..SLOT_COUNT-1;
  new_choice_t: 0..3;                                 -- 0 is no new command
  range_choice_t: 0..LBA_COUNT * (LBA_COUNT + 1) / 2 - 1;
  cq_choice_t: 0..ID_COUNT * 2;                       -- 0 is no CQ entry
  data_choice_t: 0..ID_COUNT;                         -- 0 is no read data
  id_set_t: array [id_t] of boolean;

  opcode_t: enum { READ, WRITE, DEALLOCATE };
  content_t: enum { UNWRITTEN, WRITTEN, DEALLOCATED, GARBAGE };

  -- The version is undefined in unwritten and garbage lanes, and in every
  -- lane but the observed one.
  signature_t: record
    state: content_t;
    version: version_t;
  end;

  shadow_word_t: array [lane_t] of signature_t;

  command_t: record
    opcode: opcode_t;
    first: lba_t;
    last: lba_t;
  end;

  held_t: record
    valid: boolean;
    rank: rank_t;                              -- 0 is the oldest
    command: command_t;
    entries: array [entry_t] of boolean;
    slots: array [slot_t] of boolean;
  end;

  range_t: record
    valid: boolean;
    first: lba_t;
    last: lba_t;
  end;

  -- command table word, ID state in the completion matcher, device and ghost
  table_t: record
    busy: boolean;                             -- ID taken in the generator
    command: command_t;
    version: version_t;
    entry: entry_t;
    outstanding: boolean;
    good: boolean;                             -- status of the CQ entry
    taken: boolean;                            -- read: CQ entry taken, ID held for data
    checked: boolean;                          -- read data checked
    raced: boolean;                            -- ghost: observed LBA overlapped later
    completed: boolean;                        -- device: CQ entry sent
    sent: boolean;                             -- device: read data sent
  end;

  -- one completion in a pipeline register
  completion_t: record
    valid: boolean;
    id: id_t;
    good: boolean;
  end;

  -- read data of the observed LBA in the checker
  probe_t: record
    valid: boolean;
    id: id_t;
    data: signature_t;
    hit: boolean;
    shadow: signature_t;
  end;

var
  -- HAZARD TRACKER AND GENERATOR
  drawn_count: 0..COMMAND_LIMIT;
  tracker: array [entry_t] of range_t;
  held: array [slot_t] of held_t;
  counter: version_t;
  reads: array [quarter_t] of reads_t;
  table: array [id_t] of table_t;

  -- COMPLETION MATCHER
  s1: completion_t;                            -- E1: ID test, table read
  s2: completion_t;                            -- E2: table read in flight
  s3: completion_t;                            -- E3: update offered to the shadow
  refused: completion_t;                       -- update refused last cycle
  retry: id_set_t;                             -- withdrawn updates
  retry_valid: boolean;
  retry_id: id_t;

  -- SHADOW UPDATE PIPELINE
  a: completion_t;                             -- partial words read
  b: completion_t;                             -- merge
  c: completion_t;                             -- write, up_done, release
  use_c: array [bank_t] of boolean;            -- B takes C's word, not the bank's
  rdata: array [bank_t] of shadow_word_t;      -- bank output of A's read
  c_word: array [bank_t] of shadow_word_t;

  -- ID RETURN
  to_free: id_set_t;
  selected: completion_t;
  freed: completion_t;

  -- SHADOW AND CHECKER
  sram: array [word_t] of shadow_word_t;
  query: probe_t;                              -- data taken, waiting for its bank
  verdict: probe_t;                            -- shadow word read last cycle

  -- DEVICE
  medium: signature_t;                         -- observed LBA

  -- GHOST
  expected: array [lba_t] of signature_t;      -- last write-back of each LBA

-- FUNCTIONS
function command(op: opcode_t; first: lba_t; last: lba_t): command_t;
  var x: command_t;
begin
  x.opcode := op;
  x.first := first;
  x.last := last;
  return x;
end;

function word_of(l: lba_t): word_t;
begin
  return l / LANE_COUNT;
end;

function lane_of(l: lba_t): lane_t;
begin
  return l % LANE_COUNT;
end;

function bank_of(w: word_t): bank_t;
begin
  return w % BANK_COUNT;
end;

function row_of(w: word_t): word_t;
begin
  return w / BANK_COUNT;
end;

function lba_in(w: word_t; n: lane_t): boolean;
begin
  return w * LANE_COUNT + n < LBA_COUNT;
end;

function overlaps(x: command_t; y: command_t): boolean;
begin
  return x.first <= y.last & y.first <= x.last;
end;

function covers(x: command_t; l: lba_t): boolean;
begin
  return x.first <= l & l <= x.last;
end;

function versioned(x: command_t): boolean;
begin
  return x.opcode = READ | (SHADOW_ON & covers(x, OBSERVED_LBA));
end;

function touches(x: command_t; w: word_t): boolean;
begin
  return word_of(x.first) <= w & w <= word_of(x.last);
end;

function is_update(x: command_t): boolean;
begin
  return x.opcode != READ;
end;

function quarter(v: version_t): quarter_t;
begin
  return v / QUARTER_SIZE;
end;

function following(v: version_t): version_t;
begin
  return (v + 1) % VERSION_COUNT;
end;

function distance(base: version_t; v: version_t): version_t;
begin
  return (v + VERSION_COUNT - base) % VERSION_COUNT;
end;

-- ranges in the order [0,0], [0,1], [0,2], [1,1], [1,2], [2,2]
function range_first(r: range_choice_t): lba_t;
begin
  return r < 3 ? 0 : (r < 5 ? 1 : 2);
end;

function range_last(r: range_choice_t): lba_t;
begin
  return r = 0 ? 0 : (r = 1 | r = 3 ? 1 : 2);
end;

function range_drawn(r: range_choice_t): boolean;
begin
  return (ALL_RANGES | r = 0 | r = 1 | r = 4 | r = 5)
       & (SPAN_WORDS | word_of(range_first(r)) = word_of(range_last(r)));
end;

function opcode_of(n: 1..3): opcode_t;
begin
  return n = 1 ? READ : (n = 2 ? WRITE : DEALLOCATE);
end;

-- SHADOW STAGES
-- A stage holds an update, and its words follow from the ID's table word.
-- The ID stays taken until after C, so the table word cannot change.
function holds(x: completion_t; k: bank_t): boolean;
begin
  return x.valid
       & exists w: word_t do touches(table[x.id].command, w) & bank_of(w) = k end;
end;

function word_in(x: completion_t; k: bank_t): word_t;
  var r: word_t;
begin
  undefine r;
  for w: word_t do
    if touches(table[x.id].command, w) & bank_of(w) = k then
      r := w;
    end;
  end;
  return r;
end;

-- a lane outside the window counts as not covered, so such a word is partial
function partial(x: completion_t; k: bank_t): boolean;
  var w: word_t;
begin
  if !holds(x, k) then
    return false;
  end;
  w := word_in(x, k);
  return exists n: lane_t do
    !(lba_in(w, n) & covers(table[x.id].command, w * LANE_COUNT + n))
  end;
end;

function row_in(x: completion_t; k: bank_t): word_t;
begin
  return row_of(word_in(x, k));
end;

function bank_busy(k: bank_t): boolean;
begin
  return holds(c, k) | partial(a, k);
end;

function result(i: id_t; good: boolean; l: lba_t): signature_t;
  var r: signature_t;
begin
  undefine r;
  if !good then
    r.state := UNWRITTEN;
  else
    r.state := table[i].command.opcode = WRITE ? WRITTEN : DEALLOCATED;
    if l = OBSERVED_LBA then
      r.version := table[i].version;
    end;
  end;
  return r;
end;

function merge(x: shadow_word_t; w: word_t; i: id_t; good: boolean): shadow_word_t;
  var y: shadow_word_t;
begin
  y := x;
  for n: lane_t do
    if lba_in(w, n) then
      if covers(table[i].command, w * LANE_COUNT + n) then
        y[n] := result(i, good, w * LANE_COUNT + n);
      end;
    end;
  end;
  return y;
end;

function garbage(): shadow_word_t;
  var y: shadow_word_t;
begin
  undefine y;
  for n: lane_t do
    y[n].state := GARBAGE;
  end;
  return y;
end;

function same(x: signature_t; y: signature_t): boolean;
begin
  if x.state != y.state | isundefined(x.version) != isundefined(y.version) then
    return false;
  elsif isundefined(x.version) then
    return true;
  else
    return x.version = y.version;
  end;
end;

function version_stall(): boolean;
begin
  return quarter(following(counter)) != quarter(counter)
       & reads[quarter(following(counter))] != 0;
end;

function held_count(): 0..SLOT_COUNT;
  var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if held[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function at(x: completion_t; i: id_t): boolean;
begin
  return x.valid & x.id = i;
end;

-- places in the completion path that hold an ID
function places(i: id_t): 0..9;
  var n: 0..9;
begin
  n := 0;
  if at(s1, i) then n := n + 1; end;
  if at(s2, i) then n := n + 1; end;
  if at(s3, i) then n := n + 1; end;
  if at(refused, i) then n := n + 1; end;
  if retry[i] then n := n + 1; end;
  if at(a, i) then n := n + 1; end;
  if at(b, i) then n := n + 1; end;
  if at(c, i) then n := n + 1; end;
  if to_free[i] | at(selected, i) | at(freed, i) then n := n + 1; end;
  return n;
end;

function in_pipeline(i: id_t): boolean;
begin
  return at(s1, i) | at(s2, i) | at(s3, i) | at(refused, i) | retry[i]
       | at(a, i) | at(b, i) | at(c, i)
       | (query.valid & query.id = i) | (verdict.valid & verdict.id = i);
end;

function free_id_exists(): boolean;
begin
  return exists i: id_t do !table[i].busy end;
end;

function lowest_free_id(): id_t;
  var r: id_t;
begin
  undefine r;
  for i: id_t do
    if !table[i].busy & isundefined(r) then
      r := i;
    end;
  end;
  return r;
end;

function lowest_of(bits: id_set_t): id_t;
  var r: id_t;
begin
  undefine r;
  for i: id_t do
    if bits[i] & isundefined(r) then
      r := i;
    end;
  end;
  return r;
end;

function any_of(bits: id_set_t): boolean;
begin
  return exists i: id_t do bits[i] end;
end;

-- VERSION ROTATION
-- Versions are kept relative to the counter's quarter: every stored version
-- moves down one quarter when the counter leaves quarter 0. The rules are
-- unchanged by such a shift, and the state count falls by four.
function down(v: version_t): version_t;
begin
  return (v + VERSION_COUNT - QUARTER_SIZE) % VERSION_COUNT;
end;

procedure rotate_signature(var x: signature_t);
begin
  if !isundefined(x.version) then
    x.version := down(x.version);
  end;
end;

procedure rotate();
  var lowest: reads_t;
begin
  counter := down(counter);
  lowest := reads[0];
  for q: quarter_t do
    if q + 1 < QUARTER_COUNT then
      reads[q] := reads[q + 1];
    else
      reads[q] := lowest;
    end;
  end;
  for i: id_t do
    if table[i].busy then
      if versioned(table[i].command) then
        table[i].version := down(table[i].version);
      end;
    end;
  end;
  for w: word_t do
    for n: lane_t do
      rotate_signature(sram[w][n]);
    end;
  end;
  for k: bank_t do
    for n: lane_t do
      rotate_signature(rdata[k][n]);
      rotate_signature(c_word[k][n]);
    end;
  end;
  rotate_signature(medium);
  for l: lba_t do
    rotate_signature(expected[l]);
  end;
  if query.valid then
    rotate_signature(query.data);
  end;
  if verdict.valid then
    rotate_signature(verdict.data);
    rotate_signature(verdict.shadow);
  end;
end;

function idle_completion(): completion_t;
  var x: completion_t;
begin
  undefine x;
  x.valid := false;
  return x;
end;

function completion(i: id_t; good: boolean): completion_t;
  var x: completion_t;
begin
  x.valid := true;
  x.id := i;
  x.good := good;
  return x;
end;

-- START
startstate
begin
  drawn_count := 0;
  undefine tracker;
  for e: entry_t do
    tracker[e].valid := false;
  end;
  undefine held;
  for s: slot_t do
    held[s].valid := false;
  end;
  counter := 0;
  for q: quarter_t do
    reads[q] := 0;
  end;
  undefine table;
  for i: id_t do
    table[i].busy := false;
  end;
  s1 := idle_completion();
  s2 := idle_completion();
  s3 := idle_completion();
  refused := idle_completion();
  for i: id_t do
    retry[i] := false;
    to_free[i] := false;
  end;
  retry_valid := false;
  undefine retry_id;
  a := idle_completion();
  b := idle_completion();
  c := idle_completion();
  undefine use_c;
  undefine rdata;
  undefine c_word;
  selected := idle_completion();
  freed := idle_completion();
  undefine sram;
  for w: word_t do
    for n: lane_t do
      sram[w][n].state := UNWRITTEN;
    end;
  end;
  undefine query;
  query.valid := false;
  undefine verdict;
  verdict.valid := false;
  undefine medium;
  medium.state := UNWRITTEN;
  undefine expected;
  for l: lba_t do
    expected[l].state := UNWRITTEN;
  end;
end;

-- ONE CYCLE
-- The rule parameters are this cycle's inputs: a new command from the
-- generator, a CQ entry and the read data of one command. The device
-- executes a write when it sends the CQ entry and reads the medium when it
-- sends the data.
ruleset new: new_choice_t; r: range_choice_t; cq: cq_choice_t; data: data_choice_t do
  rule "cycle"
    (new = 0 ? r = 0
             : (range_drawn(r) & (READS_ON | new != 1) & (DEALLOCATE_ON | new != 3)
                & (COMMAND_LIMIT = 0 | drawn_count < COMMAND_LIMIT)))
    & (cq != 0 -> (table[(cq - 1) / 2].busy & !table[(cq - 1) / 2].completed
                   & (FAILURES_ON | (cq - 1) % 2 = 0)))
    & (data != 0 -> (table[data - 1].busy & table[data - 1].command.opcode = READ
                     & !table[data - 1].sent))
  ==>
    var x: command_t;                          -- new command
    var new_on: boolean;
    var release_on: boolean;                   -- C frees an entry
    var release: entry_t;
    var table_busy: boolean;                   -- port 0 requested
    var issue_on: boolean;
    var issue: command_t;
    var issue_slot: slot_t;
    var issue_from_slot: boolean;
    var issue_id: id_t;
    var issue_entry: entry_t;
    var allocate_on: boolean;
    var entry_free: boolean;
    var hold_on: boolean;
    var hold_slot: slot_t;
    var hold_entries: array [entry_t] of boolean;
    var hold_slots: array [slot_t] of boolean;
    var overlap: boolean;
    var conflict: boolean;
    var retry_go: boolean;
    var read_done: array [id_t] of boolean;
    var next_s1: completion_t;
    var next_s2: completion_t;
    var next_s3: completion_t;
    var next_refused: completion_t;
    var next_retry: id_set_t;
    var next_retry_valid: boolean;
    var next_retry_id: id_t;
    var next_a: completion_t;
    var next_use_c: array [bank_t] of boolean;
    var next_rdata: array [bank_t] of shadow_word_t;
    var next_c_word: array [bank_t] of shadow_word_t;
    var next_to_free: id_set_t;
    var next_selected: completion_t;
    var candidate: id_set_t;
    var next_query: probe_t;
    var next_verdict: probe_t;
    var query_moves: boolean;
    var cq_on: boolean;
    var cq_id: id_t;
    var cq_good: boolean;
    var data_on: boolean;
    var data_id: id_t;
    var y: shadow_word_t;
    var w: word_t;
    var i: id_t;
    var s: signature_t;
    var raced: boolean;
    var lapped: boolean;
    var compared: boolean;
    var data_accepted: boolean;
    var ready: boolean;
    var best: rank_t;
  begin
    cq_on := cq != 0;
    if cq_on then
      cq_id := (cq - 1) / 2;
      cq_good := (cq - 1) % 2 = 0;
    end;
    data_on := data != 0;
    if data_on then
      data_id := data - 1;
    end;

    new_on := new != 0;
    if new_on then
      x := command(opcode_of(new), range_first(r), range_last(r));
      if COMMAND_LIMIT != 0 then
        drawn_count := drawn_count + 1;
      end;
    end;

    -- reads whose ID goes back, judged on this cycle's registers
    for j: id_t do
      read_done[j] := table[j].busy & table[j].command.opcode = READ
                    & table[j].taken & table[j].checked;
    end;

    -- RELEASE IN C
    release_on := c.valid;
    if release_on then
      release := table[c.id].entry;
    end;

    -- the generator's table write yields to port 0
    table_busy := s1.valid | retry_valid;

    -- HELD COMMAND ISSUE
    -- The oldest slot whose masks are clear issues, if an ID, an entry and
    -- the version counter allow it.
    issue_on := false;
    issue_from_slot := false;
    undefine issue_slot;
    entry_free := exists e: entry_t do
      !tracker[e].valid | (release_on & release = e)
    end;
    if !table_busy & free_id_exists() then
      best := SLOT_COUNT - 1;
      for t: slot_t do
        ready := held[t].valid
               & (forall e: entry_t do !held[t].entries[e] end)
               & (forall u: slot_t do !held[t].slots[u] end)
               & (is_update(held[t].command) -> (entry_free & !version_stall()));
        if ready & (!issue_from_slot | held[t].rank <= best) then
          issue_from_slot := true;
          issue_slot := t;
          best := held[t].rank;
        end;
      end;
      if issue_from_slot then
        issue_on := true;
        issue := held[issue_slot].command;
      end;
    end;

    if issue_on then
      issue_id := lowest_free_id();
    end;
    allocate_on := issue_on & is_update(issue);
    if allocate_on then
      undefine issue_entry;
      for e: entry_t do
        if (!tracker[e].valid | (release_on & release = e)) & isundefined(issue_entry) then
          issue_entry := e;
        end;
      end;
    end;

    -- NEW COMMAND
    hold_on := false;
    if new_on then
      overlap := false;
      for e: entry_t do
        hold_entries[e] := tracker[e].valid & !(release_on & release = e)
                         & x.first <= tracker[e].last & tracker[e].first <= x.last;
        if allocate_on then
          if issue_entry = e & overlaps(issue, x) then
            hold_entries[e] := true;
          end;
        end;
        if hold_entries[e] then
          overlap := true;
        end;
      end;
      for t: slot_t do
        hold_slots[t] := held[t].valid & overlaps(held[t].command, x);
        if SKIP_ISSUING_SLOT & issue_from_slot then
          if issue_slot = t then
            hold_slots[t] := false;
          end;
        end;
        if hold_slots[t] then
          overlap := true;
        end;
      end;

      if overlap then
        -- a slot freed by this cycle's issue may be taken at once
        undefine hold_slot;
        for t: slot_t do
          if (!held[t].valid | (issue_from_slot & issue_slot = t)) & isundefined(hold_slot) then
            hold_slot := t;
          end;
        end;
        hold_on := HOLDING_ON & !isundefined(hold_slot);
      elsif !issue_on & !table_busy & free_id_exists()
            & (is_update(x) -> (entry_free & !version_stall())) then
        issue_on := true;
        issue := x;
        issue_id := lowest_free_id();
        allocate_on := is_update(x);
        if allocate_on then
          undefine issue_entry;
          for e: entry_t do
            if (!tracker[e].valid | (release_on & release = e)) & isundefined(issue_entry) then
              issue_entry := e;
            end;
          end;
        end;
      end;
      -- otherwise the generator stalls and the command is dropped
    end;

    -- CHECKER
    -- C's write and A's partial reads take the bank first.
    query_moves := query.valid & !bank_busy(bank_of(word_of(OBSERVED_LBA)));
    data_accepted := data_on & (!query.valid | query_moves);

    -- verdict on the word read last cycle
    if verdict.valid then
      i := verdict.id;
      s := verdict.shadow;
      lapped := false;
      raced := verdict.hit;
      if !raced & (s.state = WRITTEN | s.state = DEALLOCATED) then
        raced := distance(table[i].version, s.version) < distance(table[i].version, counter);
        lapped := raced & !table[i].raced;
      end;
      compared := !raced & s.state != UNWRITTEN;
      assert s.state != GARBAGE "checker read a garbage lane";
      if compared then
        assert verdict.data.state = s.state "false data error";
        if s.state = WRITTEN then
          assert verdict.data.version = s.version "false data error";
        end;
      end;
      assert compared | table[i].raced | s.state = UNWRITTEN | lapped
        "stale data would not be flagged";
      table[i].checked := true;
    end;

    undefine next_verdict;
    next_verdict.valid := false;
    if query_moves then
      next_verdict := query;
      next_verdict.hit := exists e: entry_t do
        tracker[e].valid & tracker[e].first <= OBSERVED_LBA & OBSERVED_LBA <= tracker[e].last
      end;
      next_verdict.shadow := sram[word_of(OBSERVED_LBA)][lane_of(OBSERVED_LBA)];
    end;

    undefine next_query;
    next_query.valid := false;
    if query.valid & !query_moves then
      next_query := query;
    end;
    -- data that misses the observed LBA is checked on arrival
    if data_accepted then
      table[data_id].sent := true;
      if SHADOW_ON & covers(table[data_id].command, OBSERVED_LBA) then
        next_query.valid := true;
        next_query.id := data_id;
        next_query.data := medium;
      else
        table[data_id].checked := true;
      end;
    end;

    -- SHADOW OFFER IN E3
    -- A partial word is refused when its bank is written at another row in
    -- the next cycle, or when C's word that it would take is overwritten by
    -- the update in A.
    undefine next_a;
    next_a.valid := false;
    undefine next_refused;
    next_refused.valid := false;
    if s3.valid then
      conflict := exists k: bank_t do
        partial(s3, k) & holds(b, k)
        & ((REFUSE_OTHER_ROW & row_in(s3, k) != row_in(b, k))
           | (REFUSE_OVERWRITTEN & holds(a, k) & row_in(a, k) != row_in(b, k)))
      end;
      if conflict then
        next_refused.valid := true;
        next_refused.id := s3.id;
      else
        next_a := s3;
      end;
    end;

    -- A: partial words are read unless C writes the bank
    undefine next_use_c;
    undefine next_rdata;
    for k: bank_t do
      if partial(a, k) then
        w := word_in(a, k);
        next_use_c[k] := (holds(b, k) & row_in(b, k) = row_of(w))
                       | (FORWARD_FROM_C & holds(c, k) & row_in(c, k) = row_of(w));
        if holds(c, k) then
          assert row_in(c, k) = row_of(w) "partial word read from a bank written at another row";
          if !next_use_c[k] then
            next_rdata[k] := garbage();
          end;
        elsif !next_use_c[k] then
          next_rdata[k] := sram[w];
        end;
      end;
    end;

    -- B: merge into the bank's word or into C's word
    for k: bank_t do
      if holds(b, k) then
        w := word_in(b, k);
        if !partial(b, k) then
          y := garbage();
        elsif use_c[k] then
          y := c_word[k];
        else
          y := rdata[k];
        end;
        next_c_word[k] := merge(y, w, b.id, b.good);
      elsif partial(a, k) & next_use_c[k] then
        next_c_word[k] := c_word[k];
      else
        undefine next_c_word[k];
      end;
    end;

    -- C: write every word, then release the entry and return the ID
    if c.valid then
      i := c.id;
      for k: bank_t do
        if holds(c, k) then
          sram[word_in(c, k)] := c_word[k];
        end;
      end;
      for l: lba_t do
        if covers(table[i].command, l) & SHADOW_ON then
          expected[l] := result(i, c.good, l);
        end;
      end;
    end;

    -- COMPLETION MATCHER
    -- A withdrawn update reads the table again in a cycle without a CQ
    -- entry in E1.
    retry_go := retry_valid & !s1.valid;
    undefine next_s2;
    next_s2.valid := false;
    if s1.valid then
      i := s1.id;
      assert table[i].busy & table[i].outstanding "CQ entry for an ID that is not outstanding";
      table[i].outstanding := false;
      table[i].good := s1.good;
      if table[i].command.opcode = READ then
        table[i].taken := true;
      else
        next_s2 := s1;
      end;
    elsif retry_go then
      assert table[retry_id].busy & is_update(table[retry_id].command)
             & !table[retry_id].outstanding
        "retry of an ID that holds no update";
      next_s2 := completion(retry_id, table[retry_id].good);
    end;

    if DELAY_CYCLES then
      next_s3 := s2;
    else
      next_s3 := next_s2;
      next_s2 := idle_completion();
    end;

    next_retry := retry;
    if retry_go then
      next_retry[retry_id] := false;
    end;
    if refused.valid then
      next_retry[refused.id] := true;
    end;
    next_retry_valid := !retry_go & any_of(retry);
    undefine next_retry_id;
    if next_retry_valid then
      next_retry_id := lowest_of(retry);
    end;

    undefine next_s1;
    next_s1.valid := false;
    if cq_on then
      table[cq_id].completed := true;
      next_s1 := completion(cq_id, cq_good);
      if SHADOW_ON & is_update(table[cq_id].command) & covers(table[cq_id].command, OBSERVED_LBA) then
        medium := result(cq_id, cq_good, OBSERVED_LBA);
      end;
    end;

    -- ID RETURN
    -- C and finished reads mark the ID, one ID is selected a cycle, and the
    -- generator takes it back a cycle later.
    for j: id_t do
      candidate[j] := to_free[j] & !at(selected, j);
    end;
    next_to_free := candidate;
    for j: id_t do
      if read_done[j] then
        next_to_free[j] := true;
        table[j].taken := false;
      end;
    end;
    if c.valid then
      next_to_free[c.id] := true;
    end;
    undefine next_selected;
    next_selected.valid := false;
    if any_of(candidate) then
      next_selected.valid := true;
      next_selected.id := lowest_of(candidate);
    end;

    -- ISSUE
    if issue_on then
      for j: id_t do
        assert !(table[j].busy & is_update(table[j].command) & overlaps(table[j].command, issue)
                 & !at(c, j) & !to_free[j] & !at(selected, j) & !at(freed, j))
          "issue overlaps a write or deallocate in flight";
      end;
      if issue_from_slot then
        for t: slot_t do
          assert !(held[t].valid & held[t].rank < held[issue_slot].rank
                   & overlaps(held[t].command, issue))
            "held command passes an older overlapping one";
        end;
      else
        assert !(exists t: slot_t do held[t].valid & overlaps(held[t].command, issue) end)
          "new command passes an older overlapping one";
      end;
      assert !table[issue_id].busy & !in_pipeline(issue_id) "ID allocated while in use";

      undefine table[issue_id];
      table[issue_id].busy := true;
      table[issue_id].command := issue;
      if versioned(issue) then
        table[issue_id].version := counter;
      end;
      table[issue_id].outstanding := true;
      table[issue_id].taken := false;
      table[issue_id].completed := false;
      if issue.opcode = READ then
        table[issue_id].checked := false;
        table[issue_id].sent := false;
        if SHADOW_ON & covers(issue, OBSERVED_LBA) then
          table[issue_id].raced := false;
        end;
      end;

      if allocate_on then
        assert !tracker[issue_entry].valid | (release_on & release = issue_entry)
          "tracker entry allocated twice";
        table[issue_id].entry := issue_entry;

        for j: id_t do
          if table[j].busy & table[j].command.opcode = READ & SHADOW_ON then
            if covers(table[j].command, OBSERVED_LBA) & covers(issue, OBSERVED_LBA)
               & !table[j].checked then
              table[j].raced := true;
            end;
          end;
        end;

        assert !version_stall() "counter moved into a quarter with outstanding reads";
        counter := following(counter);
        for j: id_t do
          assert !(table[j].busy & table[j].command.opcode = READ & table[j].version = counter)
            "counter wrapped onto a read in flight";
        end;
      else
        reads[quarter(counter)] := reads[quarter(counter)] + 1;
      end;
    end;

    -- TRACKER
    if release_on & ALLOCATION_WINS then
      undefine tracker[release];
      tracker[release].valid := false;
    end;
    if allocate_on then
      tracker[issue_entry].valid := true;
      tracker[issue_entry].first := issue.first;
      tracker[issue_entry].last := issue.last;
    end;
    if release_on & !ALLOCATION_WINS then
      undefine tracker[release];
      tracker[release].valid := false;
    end;

    -- HOLDING SLOTS
    -- entry masks: a release clears its bit, an overlapping allocation sets it
    for t: slot_t do
      if held[t].valid & !(issue_from_slot & issue_slot = t) then
        for e: entry_t do
          if ALLOCATION_WINS then
            if release_on & release = e then
              held[t].entries[e] := false;
            end;
            if allocate_on then
              if issue_entry = e & overlaps(held[t].command, issue) then
                held[t].entries[e] := true;
              end;
            end;
          else
            if allocate_on then
              if issue_entry = e & overlaps(held[t].command, issue) then
                held[t].entries[e] := true;
              end;
            end;
            if release_on & release = e then
              held[t].entries[e] := false;
            end;
          end;
        end;
        if issue_from_slot then
          held[t].slots[issue_slot] := false;
          if held[t].rank > held[issue_slot].rank then
            held[t].rank := held[t].rank - 1;
          end;
        end;
      end;
    end;
    if issue_from_slot then
      undefine held[issue_slot];
      held[issue_slot].valid := false;
    end;
    if hold_on then
      held[hold_slot].rank := held_count();
      held[hold_slot].valid := true;
      held[hold_slot].command := x;
      held[hold_slot].entries := hold_entries;
      held[hold_slot].slots := hold_slots;
    end;

    -- ID FREE
    -- The generator takes the returned ID at the end of this cycle.
    if freed.valid then
      i := freed.id;
      assert table[i].busy & !in_pipeline(i) "ID freed while in use";
      if table[i].command.opcode = READ then
        reads[quarter(table[i].version)] := reads[quarter(table[i].version)] - 1;
      end;
      undefine table[i];
      table[i].busy := false;
    end;

    -- REGISTERS
    s1 := next_s1;
    s2 := next_s2;
    s3 := next_s3;
    refused := next_refused;
    retry := next_retry;
    retry_valid := next_retry_valid;
    if retry_valid then
      retry_id := next_retry_id;
    else
      undefine retry_id;
    end;
    c := b;
    b := a;
    a := next_a;
    use_c := next_use_c;
    rdata := next_rdata;
    c_word := next_c_word;
    freed := selected;
    selected := next_selected;
    to_free := next_to_free;
    query := next_query;
    verdict := next_verdict;

    if counter = QUARTER_SIZE then
      rotate();
    end;
  end;
end;

-- PROPERTIES
invariant "no lost shadow update"
  forall l: lba_t do
    same(sram[word_of(l)][lane_of(l)], expected[l])
  end;

invariant "lanes outside the window stay unwritten"
  forall w: word_t do forall n: lane_t do
    !lba_in(w, n) -> sram[w][n].state = UNWRITTEN
  end end;

invariant "every update has one place in the completion path"
  forall i: id_t do places(i) <= 1 end;

invariant "a withdrawn update keeps its ID and entry"
  forall i: id_t do
    (retry[i] | at(refused, i)) ->
      (table[i].busy & is_update(table[i].command) & !table[i].outstanding
       & tracker[table[i].entry].valid)
  end;

invariant "a retry names a withdrawn update"
  retry_valid -> retry[retry_id];

invariant "every valid entry has one owner"
  forall e: entry_t do
    tracker[e].valid ->
      (exists i: id_t do
         table[i].busy & is_update(table[i].command) & table[i].entry = e
         & !to_free[i] & !at(selected, i) & !at(freed, i)
       end)
  end;

invariant "every write in flight owns its entry"
  forall i: id_t do
    (table[i].busy & is_update(table[i].command)
     & !to_free[i] & !at(selected, i) & !at(freed, i)) ->
      (tracker[table[i].entry].valid
       & tracker[table[i].entry].first = table[i].command.first
       & tracker[table[i].entry].last = table[i].command.last
       & forall j: id_t do
           (j != i & table[j].busy & is_update(table[j].command)
            & !to_free[j] & !at(selected, j) & !at(freed, j))
             -> table[j].entry != table[i].entry
         end)
  end;

invariant "every entry bit names a valid overlapping entry"
  forall t: slot_t do forall e: entry_t do
    (held[t].valid & held[t].entries[e]) ->
      (tracker[e].valid & held[t].command.first <= tracker[e].last
       & tracker[e].first <= held[t].command.last)
  end end;

invariant "every valid overlapping entry has its bit"
  forall t: slot_t do forall e: entry_t do
    (held[t].valid & tracker[e].valid & held[t].command.first <= tracker[e].last
     & tracker[e].first <= held[t].command.last) -> held[t].entries[e]
  end end;

invariant "every slot bit names an older held command"
  forall t: slot_t do forall u: slot_t do
    (held[t].valid & held[t].slots[u]) ->
      (held[u].valid & held[u].rank < held[t].rank & overlaps(held[u].command, held[t].command))
  end end;

liveness "the block can drain"
  !DRAIN_CHECK
  | (held_count() = 0 & !query.valid & !verdict.valid
     & forall i: id_t do !table[i].busy end);

-- COVER
-- a refusal needs two words in one bank
cover "an update is refused"
  BANK_COUNT > 1 | refused.valid;

cover "a withdrawn update reads the table again"
  BANK_COUNT > 1 | (retry_valid & !s1.valid);

-- a CQ entry between a refusal and its retry needs three IDs
cover "a CQ entry keeps a retry waiting"
  BANK_COUNT > 1 | ID_COUNT < 3 | (retry_valid & s1.valid);

cover "an update passes a withdrawn one"
  BANK_COUNT > 1 | ID_COUNT < 3 | (c.valid & exists i: id_t do retry[i] end);

cover "a word forwarded from C is refused"
  BANK_COUNT > 1 | ID_COUNT < 3
  | (s3.valid & exists k: bank_t do
       partial(s3, k) & holds(b, k) & holds(a, k)
       & row_in(s3, k) = row_in(b, k) & row_in(a, k) != row_in(b, k)
     end);

-- needs four IDs, which no run has
cover "two updates are withdrawn at once"
  BANK_COUNT > 1 | ID_COUNT < 4
  | exists i: id_t do exists j: id_t do i != j & retry[i] & (retry[j] | at(refused, j)) end end;

cover "B takes C's word"
  exists k: bank_t do holds(b, k) & partial(b, k) & use_c[k] & holds(c, k) end;

cover "the checker waits for its bank"
  !READS_ON | query.valid & bank_busy(bank_of(word_of(OBSERVED_LBA)));

cover "a verdict on a tracker hit"
  !READS_ON | verdict.valid & verdict.hit;

cover "a verdict on a version hit"
  !READS_ON | verdict.valid & !verdict.hit & (verdict.shadow.state = WRITTEN)
  & distance(table[verdict.id].version, verdict.shadow.version) < distance(table[verdict.id].version, counter);

cover "a held command waits on an older one"
  exists t: slot_t do exists u: slot_t do held[t].valid & held[t].slots[u] end end;

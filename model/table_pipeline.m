const
  BANKS: 2;
  ROWS: 2;
  SLOTS: 4;
  LIVE_KEYS: 2;
  VOXELS: 3;
  IFB_DEPTH: 3;
  KEY_QUEUE: 3;
  FEATURE_QUEUE: 1;
  FILLER_PATTERNS: 16;

  -- key words that can have a bit error or be lost at once, none in the
  -- released configurations
  ERRORS: 0;
  ERROR_CHOICES: 2 * BANKS * ERRORS;
  EMPTY: 0;
  LOST: 15;

  -- design rules, each of which a copy of the model turns off
  UPDATE_IN_PLACE: true;
  CANCEL_YOUNGER: true;
  REWRITE_UPDATED_WORD: true;
  COMPARE_WHOLE_QUEUE: true;
  HOLD_KEY_WORDS: true;
  HOLD_TAKES_KEY_WRITES: true;
  FORWARD_WRITTEN_WORD: true;
  WRITE_BACK_BEFORE_REPEAT: true;
  IGNORE_QUEUED_SYNDROME: true;
  REPEAT_IN_SECOND_WINDOW: true;
  REPEAT_KEEPS_WINDOW: true;
  SKIP_CHECKS_COMPARE: true;
  SKIP_CHECKS_LAST_CLAIM: true;
  SKIP_CHECKS_EVERY_SLOT: true;
  MAP_TAKES_WRITE_BACKS: true;

  -- a first window reads its banks only up to the first slot that no claim
  -- may hold, and the banks that it leaves write their queues
  STOP_AT_FREE_SLOT: true;

  -- off in those copies, so that they fail on the table rather than the view
  CHECK_VIEW: true;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  key_t: 1..LIVE_KEYS+SLOTS;
  live_t: 1..LIVE_KEYS;
  feature_t: 0..1;
  age_t: 0..3;
  state_t: 0..15;
  incoming_age_t: 0..2;
  window_t: 1..2;
  sequence_t: 0..VOXELS-1;
  voxel_count_t: 0..VOXELS;

  fault_t: enum { GOOD, CORRECTABLE, UNCORRECTABLE };
  -- none, or a correctable or uncorrectable word in one bank
  error_t: 0..ERROR_CHOICES;

  -- the slot state is 1 + the true age of a slot that holds a voxel
  word_t: record
    state: state_t;
    key: key_t;
    fault: fault_t;
  end;
  words_t: array [bank_t] of word_t;

  entry_state_t: enum { WAITING, PROBING, CLAIMED };

  entry_t: record
    key: live_t;
    feature: feature_t;
    age: age_t;
    sequence: sequence_t;
    state: entry_state_t;
    window: window_t;
  end;

  probe_t: record
    sequence: sequence_t;
    window: window_t;
    read: array [bank_t] of boolean;
    words: words_t;
  end;

  key_entry_t: record
    row: row_t;
    word: word_t;
  end;

  feature_op_t: record
    row: row_t;
    insert: boolean;
    feature: feature_t;
    sequence: sequence_t;
  end;

  merge_t: record
    op: feature_op_t;
    forwarded: boolean;
    read_data: feature_t;
  end;

  phase_t: enum { IDLE, RUNNING };

var
  phase: phase_t;
  hash: array [live_t] of slot_t;
  key_bank: array [slot_t] of word_t;
  -- slots claimed in the tile, kept by bank issue, and the claims of the
  -- last compare, which reach the map a cycle later
  occupied: array [slot_t] of boolean;
  claimed_slot: array [slot_t] of boolean;
  feature_bank: array [slot_t] of feature_t;
  -- a faulty bank word whose syndrome a compare has checked; a word that
  -- only a cancelled window read keeps its error until the drain
  fault_seen: array [slot_t] of boolean;

  entries: array [0..IFB_DEPTH-1] of entry_t;
  entry_count: 0..IFB_DEPTH;
  arrived: voxel_count_t;
  claimed: voxel_count_t;

  -- the probe whose window the key banks read in the last cycle
  read_probe: probe_t;
  -- the probe held in the compare stage, with its key words
  held: boolean;
  held_probe: probe_t;
  second_window: boolean;
  second_sequence: sequence_t;
  last_claim: key_entry_t;
  last_claim_bank: bank_t;

  key_queue: array [bank_t] of array [0..KEY_QUEUE-1] of key_entry_t;
  key_queue_count: array [bank_t] of 0..KEY_QUEUE;

  feature_queue: array [bank_t] of array [0..FEATURE_QUEUE-1] of feature_op_t;
  feature_queue_count: array [bank_t] of 0..FEATURE_QUEUE;
  merging: array [bank_t] of merge_t;
  forward_row: array [bank_t] of row_t;
  forward_data: array [bank_t] of feature_t;

  overflow: voxel_count_t;
  reference_key: array [slot_t] of word_t;
  reference_feature: array [slot_t] of feature_t;
  reference_overflow: voxel_count_t;
  stored_feature: array [live_t] of feature_t;
  stored_age: array [live_t] of age_t;

-- helpers

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function row_of(s: slot_t): row_t;
begin
  return s / BANKS;
end;

function window_base(k: live_t; w: window_t): slot_t;
begin
  return (hash[k] + (w - 1) * BANKS) % SLOTS;
end;

function smaller(a: state_t; b: state_t): state_t;
begin
  if a < b then return a; else return b; end;
end;

function holds_voxel(w: word_t): boolean;
begin
  return w.state != EMPTY & w.state != LOST;
end;

function age_of(w: word_t): age_t;
begin
  return w.state - 1;
end;

function bit_or(a: 0..7; b: 0..7): 0..7;
var x: 0..7; y: 0..7; r: 0..7; m: 0..8;
begin
  x := a;
  y := b;
  r := 0;
  m := 1;
  while m <= 4 do
    if x % 2 = 1 | y % 2 = 1 then r := r + m; end;
    x := x / 2;
    y := y / 2;
    m := m * 2;
  end;
  return r;
end;

function words_equal(a: word_t; b: word_t): boolean;
begin
  if a.state != b.state then return false; end;
  if !holds_voxel(a) then return true; end;
  return a.key = b.key;
end;

function voxel_word(k: live_t; a: age_t): word_t;
var w: word_t;
begin
  w.state := a + 1;
  w.key := k;
  w.fault := GOOD;
  return w;
end;

function empty_word(): word_t;
var w: word_t;
begin
  w.state := EMPTY;
  undefine w.key;
  w.fault := GOOD;
  return w;
end;

function lost_word(): word_t;
var w: word_t;
begin
  w.state := LOST;
  undefine w.key;
  w.fault := GOOD;
  return w;
end;

function queue_index(b: bank_t; r: row_t): 0..KEY_QUEUE;
begin
  for i := 0 to KEY_QUEUE - 1 do
    if i < key_queue_count[b] then
      if key_queue[b][i].row = r then return i; end;
    end;
  end;
  return KEY_QUEUE;
end;

function current_word(s: slot_t): word_t;
var w: word_t;
begin
  w := key_bank[s];
  for i := 0 to KEY_QUEUE - 1 do
    if i < key_queue_count[bank_of(s)] then
      if key_queue[bank_of(s)][i].row = row_of(s) then w := key_queue[bank_of(s)][i].word; end;
    end;
  end;
  return w;
end;

function keys_unique(): boolean;
var a: word_t; b: word_t;
begin
  for s: slot_t do
    for t: slot_t do
      a := current_word(s);
      b := current_word(t);
      if s < t & holds_voxel(a) & holds_voxel(b) then
        if a.key = b.key then return false; end;
      end;
    end;
  end;
  return true;
end;

-- the word that the compare stage sees for one slot of its window
function compare_word(p: probe_t; s: slot_t): word_t;
var b: bank_t; i: 0..KEY_QUEUE; w: word_t;
begin
  b := bank_of(s);
  if !p.read[b] then return empty_word(); end;
  w := p.words[b];
  if COMPARE_WHOLE_QUEUE then
    if UPDATE_IN_PLACE then
      i := queue_index(b, row_of(s));
      if i < KEY_QUEUE then w := key_queue[b][i].word; end;
    else
      -- several words for one slot, read through an and-or select
      for j := 0 to KEY_QUEUE - 1 do
        if j < key_queue_count[b] then
          if key_queue[b][j].row = row_of(s) then
            if holds_voxel(w) & holds_voxel(key_queue[b][j].word) then
              w.key := bit_or(w.key, key_queue[b][j].word.key);
              w.state := bit_or(w.state, key_queue[b][j].word.state);
            else
              if w.state = EMPTY then w := key_queue[b][j].word; end;
            end;
          end;
        end;
      end;
    end;
  else
    -- only the claim of the previous cycle is forwarded
    if !isundefined(last_claim.row) then
      if last_claim_bank = b & last_claim.row = row_of(s) then w := last_claim.word; end;
    end;
  end;
  return w;
end;

function entry_index(q: sequence_t): 0..IFB_DEPTH;
begin
  for i := 0 to IFB_DEPTH - 1 do
    if i < entry_count then
      if entries[i].sequence = q then return i; end;
    end;
  end;
  return IFB_DEPTH;
end;

function oldest_waiting(): 0..IFB_DEPTH;
begin
  for i := 0 to IFB_DEPTH - 1 do
    if i < entry_count then
      if entries[i].state = WAITING then return i; end;
    end;
  end;
  return IFB_DEPTH;
end;

function pipeline_empty(): boolean;
begin
  if entry_count != 0 | held | second_window | !isundefined(read_probe.sequence) then return false; end;
  for b: bank_t do
    if key_queue_count[b] != 0 | feature_queue_count[b] != 0 | !isundefined(merging[b].op.row) then
      return false;
    end;
  end;
  return true;
end;

procedure reference_step(k: live_t; f: feature_t; a: age_t);
var s: slot_t; found: boolean;
begin
  found := false;
  for p := 0 to 2 * BANKS - 1 do
    s := (hash[k] + p) % SLOTS;
    if !found & holds_voxel(reference_key[s]) then
      if reference_key[s].key = k then
        found := true;
        if f > reference_feature[s] then reference_feature[s] := f; end;
        reference_key[s].state := smaller(reference_key[s].state, a + 1);
      end;
    end;
  end;
  for p := 0 to 2 * BANKS - 1 do
    s := (hash[k] + p) % SLOTS;
    if !found & reference_key[s].state = EMPTY then
      found := true;
      reference_key[s] := voxel_word(k, a);
      reference_feature[s] := f;
    end;
  end;
  if !found then
    reference_overflow := reference_overflow + 1;
  elsif isundefined(stored_age[k]) then
    stored_age[k] := a;
    stored_feature[k] := f;
  else
    stored_age[k] := smaller(stored_age[k], a);
    if f > stored_feature[k] then stored_feature[k] := f; end;
  end;
end;

-- a slot whose word cannot be corrected holds no voxel from then on
procedure reference_loss(s: slot_t);
begin
  if holds_voxel(reference_key[s]) then
    if reference_key[s].key <= LIVE_KEYS then
      undefine stored_age[reference_key[s].key];
      undefine stored_feature[reference_key[s].key];
    end;
  end;
  reference_key[s] := lost_word();
  undefine reference_feature[s];
end;

-- with errors the reference follows the claims, because a lost word changes
-- the outcome of every later voxel
procedure settle(q: sequence_t);
var i: 0..IFB_DEPTH;
begin
  i := entry_index(q);
  assert q = claimed "claim out of arrival order";
  claimed := claimed + 1;
  if ERRORS > 0 then reference_step(entries[i].key, entries[i].feature, entries[i].age); end;
end;

-- the slot of a window in one bank
function bank_slot(base: slot_t; b: bank_t): slot_t;
var s: slot_t;
begin
  for p := 0 to BANKS - 1 do
    if bank_of((base + p) % SLOTS) = b then s := (base + p) % SLOTS; end;
  end;
  return s;
end;

-- the probe that bank issue sends in this cycle, VOXELS if none
function issued_sequence(): voxel_count_t;
var in_flight: 0..1; i: 0..IFB_DEPTH;
begin
  in_flight := 0;
  if held | !isundefined(read_probe.sequence) then in_flight := 1; end;
  if exists c: bank_t do key_queue_count[c] + in_flight + 1 > KEY_QUEUE end then return VOXELS; end;
  if second_window then return second_sequence; end;
  if held then return VOXELS; end;
  i := oldest_waiting();
  if i < IFB_DEPTH then return entries[i].sequence; end;
  return VOXELS;
end;

-- a slot of the window that the compare stage takes in this cycle
function in_compare_window(s: slot_t): boolean;
var base: slot_t;
begin
  if held then
    base := window_base(entries[entry_index(held_probe.sequence)].key, held_probe.window);
  elsif !isundefined(read_probe.sequence) & (!second_window | !CANCEL_YOUNGER) then
    base := window_base(entries[entry_index(read_probe.sequence)].key, read_probe.window);
  else
    return false;
  end;
  for p := 0 to BANKS - 1 do
    if (base + p) % SLOTS = s then return true; end;
  end;
  return false;
end;

-- a slot that a claim may hold: its bit in the map, the registered claim of
-- the last compare or the window in compare, whose claims are not in the map
function maybe_taken(s: slot_t; first: boolean): boolean;
begin
  if occupied[s] then return true; end;
  if first | SKIP_CHECKS_EVERY_SLOT then
    if SKIP_CHECKS_LAST_CLAIM & claimed_slot[s] then return true; end;
    if SKIP_CHECKS_COMPARE & in_compare_window(s) then return true; end;
  end;
  return false;
end;

-- the stop is the count of slots that the issued window reads from its first
-- one. The RTL's map has a bit for two rows of a bank, so its read can go on
-- past a free slot and stop at any later free slot or at the end of the window.
function stop_fits(stop: 0..BANKS): boolean;
var q: voxel_count_t; i: 0..IFB_DEPTH;
begin
  q := issued_sequence();
  if q = VOXELS | second_window | !STOP_AT_FREE_SLOT then return stop = BANKS; end;
  i := entry_index(q);
  if entries[i].window = 2 | stop = BANKS then return stop = BANKS; end;
  return !maybe_taken((hash[entries[i].key] + stop) % SLOTS, stop = 0);
end;

-- words with an error or a lost state
function faulty_words(): 0..SLOTS;
var n: 0..SLOTS; w: word_t;
begin
  n := 0;
  for s: slot_t do
    w := current_word(s);
    if key_bank[s].fault != GOOD | w.state = LOST then n := n + 1; end;
  end;
  return n;
end;

function error_bank(e: error_t): bank_t;
begin
  return (e - 1) % BANKS;
end;

function error_kind(e: error_t): fault_t;
begin
  if e = 0 then return GOOD; end;
  if e > BANKS then return UNCORRECTABLE; end;
  return CORRECTABLE;
end;

-- an error hits one word that the window reads in this cycle, one that has
-- none yet; with two errors allowed, the choices above 2 BANKS repeat the others
function error_fits(e: error_t; stop: 0..BANKS): boolean;
var q: voxel_count_t; i: 0..IFB_DEPTH; base: slot_t; s: slot_t;
begin
  if e = 0 then return true; end;
  if e > 2 * BANKS | faulty_words() >= ERRORS then return false; end;
  q := issued_sequence();
  if q = VOXELS then return false; end;
  i := entry_index(q);
  base := window_base(entries[i].key, entries[i].window);
  s := bank_slot(base, error_bank(e));
  if (s + SLOTS - base) % SLOTS >= stop then return false; end;
  return key_bank[s].fault = GOOD;
end;

-- the error that the compare finds on a word; a queued word hides it
function syndrome(p: probe_t; s: slot_t): fault_t;
var w: word_t;
begin
  if IGNORE_QUEUED_SYNDROME then
    w := compare_word(p, s);
    return w.fault;
  end;
  if !p.read[bank_of(s)] then return GOOD; end;
  return p.words[bank_of(s)].fault;
end;

procedure queue_word(b: bank_t; r: row_t; w: word_t);
var i: 0..KEY_QUEUE;
begin
  i := queue_index(b, r);
  if i < KEY_QUEUE & UPDATE_IN_PLACE then
    key_queue[b][i].word := w;
  else
    assert key_queue_count[b] < KEY_QUEUE "key write queue overflow";
    key_queue[b][key_queue_count[b]].row := r;
    key_queue[b][key_queue_count[b]].word := w;
    key_queue_count[b] := key_queue_count[b] + 1;
  end;
end;

-- write-backs and lost words of a compared window
procedure queue_faults(p: probe_t; base: slot_t);
var s: slot_t; w: word_t;
begin
  for q := 0 to BANKS - 1 do
    s := (base + q) % SLOTS;
    if syndrome(p, s) = UNCORRECTABLE & WRITE_BACK_BEFORE_REPEAT then
      if queue_index(bank_of(s), row_of(s)) = KEY_QUEUE then reference_loss(s); end;
      queue_word(bank_of(s), row_of(s), lost_word());
      if STOP_AT_FREE_SLOT & MAP_TAKES_WRITE_BACKS then claimed_slot[s] := true; end;
    elsif syndrome(p, s) = CORRECTABLE & WRITE_BACK_BEFORE_REPEAT then
      w := p.words[bank_of(s)];
      w.fault := GOOD;
      assert !CHECK_VIEW | words_equal(w, current_word(s)) "write-back differs from the slot";
      queue_word(bank_of(s), row_of(s), w);
      if STOP_AT_FREE_SLOT & MAP_TAKES_WRITE_BACKS then claimed_slot[s] := true; end;
    end;
  end;
end;

procedure remove_entry(q: sequence_t);
var i: 0..IFB_DEPTH;
begin
  i := entry_index(q);
  assert i < IFB_DEPTH "retire of an entry that is not in flight";
  for j := 0 to IFB_DEPTH - 1 do
    if j > i then entries[j - 1] := entries[j]; end;
  end;
  undefine entries[IFB_DEPTH - 1];
  entry_count := entry_count - 1;
end;

procedure clear_all();
begin
  undefine hash;
  undefine key_bank;
  undefine occupied;
  undefine claimed_slot;
  undefine fault_seen;
  undefine feature_bank;
  undefine entries;
  entry_count := 0;
  arrived := 0;
  claimed := 0;
  undefine read_probe;
  held := false;
  undefine held_probe;
  second_window := false;
  undefine second_sequence;
  undefine last_claim;
  undefine last_claim_bank;
  undefine key_queue;
  undefine feature_queue;
  for b: bank_t do
    key_queue_count[b] := 0;
    feature_queue_count[b] := 0;
  end;
  undefine merging;
  undefine forward_row;
  undefine forward_data;
  overflow := 0;
  undefine reference_key;
  undefine reference_feature;
  reference_overflow := 0;
  undefine stored_feature;
  undefine stored_age;
end;

-- one clock cycle; every stage reads the registers as they stood at its start
procedure clock(offer: boolean; k: live_t; f: feature_t; a: age_t; e: error_t; stop: 0..BANKS);
var
  probe: probe_t; active: boolean; from_read: boolean;
  k_probe: live_t; base: slot_t; s: slot_t; w: word_t; truth: word_t;
  found: boolean; insert: boolean; faulty: boolean; target: slot_t; b: bank_t; i: 0..IFB_DEPTH;
  old: word_t; new: word_t; stall: boolean; claim_bank: bank_t; claim_row: row_t; claim_made: boolean;
  want_second: boolean; second_of: sequence_t; requeue: boolean; planned: voxel_count_t;
  issue_probe: boolean; issue_second: boolean; issue_sequence: sequence_t;
  in_flight: 0..1; room: boolean; unread_seen: boolean; reading: array [bank_t] of boolean;
  next_read: probe_t; next_held: boolean; next_held_probe: probe_t;
  start_queue: array [bank_t] of array [0..KEY_QUEUE-1] of key_entry_t;
  start_count: array [bank_t] of 0..KEY_QUEUE;
  start_feature_count: array [bank_t] of 0..FEATURE_QUEUE;
  data: feature_t; source: feature_t; writing: boolean;
  next_merging: array [bank_t] of merge_t; op: feature_op_t;
  free_entries: 0..IFB_DEPTH;
begin
  start_queue := key_queue;
  start_count := key_queue_count;
  start_feature_count := feature_queue_count;
  free_entries := IFB_DEPTH - entry_count;
  planned := issued_sequence();
  undefine next_read;
  next_held := false;
  undefine next_held_probe;
  claim_made := false;
  want_second := false;
  requeue := false;

  -- claims of the last compare reach the map
  if STOP_AT_FREE_SLOT then
    for s: slot_t do
      if claimed_slot[s] then occupied[s] := true; end;
      claimed_slot[s] := false;
    end;
  end;

  -- merge units issue: the operation issued in the last cycle writes in this
  -- one, and the next one issues while the bank is free, or during a write to
  -- its own row, when it takes the written word from the forwarding register;
  -- a queue entry freed here can take a claim in the same cycle
  undefine next_merging;
  for c: bank_t do
    writing := !isundefined(merging[c].op.row);
    if start_feature_count[c] > 0 then
      op := feature_queue[c][0];
      s := op.row * BANKS + c;
      if !writing then
        next_merging[c].op := op;
        next_merging[c].forwarded := false;
        if !isundefined(forward_row[c]) then
          if forward_row[c] = op.row then next_merging[c].forwarded := true; end;
        end;
        if !op.insert & !next_merging[c].forwarded then
          assert !isundefined(feature_bank[s]) "merge reads a slot that was never written";
          next_merging[c].read_data := feature_bank[s];
        end;
      elsif !op.insert & merging[c].op.row = op.row then
        next_merging[c].op := op;
        if FORWARD_WRITTEN_WORD then
          next_merging[c].forwarded := true;
        else
          -- the macro returns the old word in a write cycle
          next_merging[c].forwarded := false;
          if isundefined(feature_bank[s]) then
            next_merging[c].read_data := 0;
          else
            next_merging[c].read_data := feature_bank[s];
          end;
        end;
      end;
      if !isundefined(next_merging[c].op.row) then
        for j := 0 to FEATURE_QUEUE - 1 do
          if j > 0 then feature_queue[c][j - 1] := feature_queue[c][j]; end;
        end;
        undefine feature_queue[c][FEATURE_QUEUE - 1];
        feature_queue_count[c] := feature_queue_count[c] - 1;
      end;
    end;
  end;

  -- compare stage: a held probe first; a probe read behind a held probe, or
  -- behind a probe that asked for its second window, is cancelled
  active := false;
  from_read := false;
  if held then
    probe := held_probe;
    active := true;
  elsif !isundefined(read_probe.sequence) & (!second_window | !CANCEL_YOUNGER) then
    probe := read_probe;
    active := true;
    from_read := true;
  end;
  if !isundefined(read_probe.sequence) & !from_read then
    i := entry_index(read_probe.sequence);
    entries[i].state := WAITING;
  end;

  if active then
    i := entry_index(probe.sequence);
    k_probe := entries[i].key;
    base := window_base(k_probe, probe.window);
    found := false;
    insert := false;
    faulty := false;
    unread_seen := false;
    for p := 0 to BANKS - 1 do
      s := (base + p) % SLOTS;
      w := compare_word(probe, s);
      -- the first slot left unread is taken as empty, and must be
      if probe.read[bank_of(s)] | !unread_seen then
        assert !CHECK_VIEW | words_equal(w, current_word(s)) "compare sees a stale key word";
      end;
      if !probe.read[bank_of(s)] then unread_seen := true; end;
      if syndrome(probe, s) != GOOD then
        faulty := true;
        fault_seen[s] := true;
      end;
      if !found & holds_voxel(w) then
        if w.key = k_probe then found := true; target := s; end;
      end;
    end;
    for p := 0 to BANKS - 1 do
      s := (base + p) % SLOTS;
      w := compare_word(probe, s);
      if !found & w.state = EMPTY then found := true; insert := true; target := s; end;
    end;

    -- a faulty word cancels the outcome, and the window is asked for again
    -- like a second window
    stall := false;
    if faulty then
      queue_faults(probe, base);
      if !REPEAT_KEEPS_WINDOW then entries[i].window := 2; end;
      if REPEAT_IN_SECOND_WINDOW then
        want_second := true;
        second_of := probe.sequence;
      else
        requeue := true;
      end;
    elsif !found then
      if probe.window = 1 then
        want_second := true;
        second_of := probe.sequence;
        entries[i].window := 2;
      else
        overflow := overflow + 1;
        settle(probe.sequence);
        remove_entry(probe.sequence);
      end;
    elsif feature_queue_count[bank_of(target)] = FEATURE_QUEUE then
      stall := true;
    else
      b := bank_of(target);
      old := compare_word(probe, target);
      truth := current_word(target);
      settle(probe.sequence);
      if STOP_AT_FREE_SLOT then claimed_slot[target] := true; end;
      if insert then
        assert truth.state = EMPTY "slot holds two keys";
        new := voxel_word(k_probe, entries[i].age);
      else
        assert holds_voxel(truth) "match on an empty slot";
        assert truth.key = k_probe "match on a slot of another key";
        new := old;
        new.state := smaller(old.state, entries[i].age + 1);
      end;

      if !words_equal(old, new) then
        queue_word(b, row_of(target), new);
        claim_made := true;
        claim_bank := b;
        claim_row := row_of(target);
      end;

      feature_queue[b][feature_queue_count[b]].row := row_of(target);
      feature_queue[b][feature_queue_count[b]].insert := insert;
      feature_queue[b][feature_queue_count[b]].feature := entries[i].feature;
      feature_queue[b][feature_queue_count[b]].sequence := entries[i].sequence;
      feature_queue_count[b] := feature_queue_count[b] + 1;
      entries[i].state := CLAIMED;
    end;

    if stall then
      next_held := true;
      next_held_probe := probe;
      if !HOLD_KEY_WORDS then
        -- without the hold the words come from the key banks again, which
        -- return an unknown word after a cycle without a read
        for c: bank_t do
          if next_held_probe.read[c] then
            next_held_probe.words[c].state := EMPTY;
            undefine next_held_probe.words[c].key;
            next_held_probe.words[c].fault := GOOD;
          end;
        end;
      end;
    end;
  end;

  -- bank issue: the second window, else the oldest waiting probe; a probe
  -- issues only while every queue has room for the claim of the probe in the
  -- compare stage and its own
  in_flight := 0;
  if held | !isundefined(read_probe.sequence) then in_flight := 1; end;
  room := forall c: bank_t do start_count[c] + in_flight + 1 <= KEY_QUEUE end;
  issue_probe := false;
  issue_second := false;
  if second_window then
    if room then
      issue_second := true;
      issue_sequence := second_sequence;
    end;
  elsif !held then
    i := oldest_waiting();
    if i < IFB_DEPTH & room then
      issue_probe := true;
      issue_sequence := entries[i].sequence;
    end;
  end;

  if issue_probe | issue_second then
    assert planned = issue_sequence "bank issue differs from its forecast";
  else
    assert planned = VOXELS "bank issue differs from its forecast";
  end;

  -- key read, from the first slot up to the stop
  for c: bank_t do reading[c] := false; end;
  if issue_probe | issue_second then
    i := entry_index(issue_sequence);
    entries[i].state := PROBING;
    next_read.sequence := issue_sequence;
    next_read.window := entries[i].window;
    base := window_base(entries[i].key, entries[i].window);
    if e > 0 then
      key_bank[bank_slot(base, error_bank(e))].fault := error_kind(e);
      fault_seen[bank_slot(base, error_bank(e))] := false;
    end;
    for p := 0 to BANKS - 1 do
      s := (base + p) % SLOTS;
      reading[bank_of(s)] := p < stop;
      next_read.read[bank_of(s)] := p < stop;
      if p < stop then next_read.words[bank_of(s)] := key_bank[s]; end;
    end;
  end;

  -- key writes: every bank that no window reads writes the head word of its
  -- queue; a word that the compare stage updated in this cycle stays queued
  -- and is written again
  for c: bank_t do
    if start_count[c] > 0 & !reading[c] then
      s := start_queue[c][0].row * BANKS + c;
      key_bank[s] := start_queue[c][0].word;
      undefine fault_seen[s];
      if next_held & HOLD_TAKES_KEY_WRITES & next_held_probe.read[c] then
        base := window_base(entries[entry_index(next_held_probe.sequence)].key, next_held_probe.window);
        for p := 0 to BANKS - 1 do
          if (base + p) % SLOTS = s then next_held_probe.words[c] := start_queue[c][0].word; end;
        end;
      end;
      if !REWRITE_UPDATED_WORD | words_equal(key_queue[c][0].word, start_queue[c][0].word) then
        for j := 0 to KEY_QUEUE - 1 do
          if j > 0 then key_queue[c][j - 1] := key_queue[c][j]; end;
        end;
        undefine key_queue[c][KEY_QUEUE - 1];
        key_queue_count[c] := key_queue_count[c] - 1;
      end;
    end;
  end;

  -- merge units write
  for c: bank_t do
    writing := !isundefined(merging[c].op.row);
    if writing then
      op := merging[c].op;
      s := op.row * BANKS + c;
      w := current_word(s);
      -- a slot lost after the claim takes the write, which the drain drops
      assert w.state = LOST | (holds_voxel(w) & w.key = entries[entry_index(op.sequence)].key)
        "feature write to a slot of another key";
      if op.insert then
        data := op.feature;
      else
        if merging[c].forwarded then source := forward_data[c]; else source := merging[c].read_data; end;
        if source > op.feature then data := source; else data := op.feature; end;
      end;
      feature_bank[s] := data;
      forward_row[c] := op.row;
      forward_data[c] := data;
      remove_entry(op.sequence);
    end;
  end;
  merging := next_merging;

  -- input stage, with a registered ready
  if offer then
    assert arrived < VOXELS & free_entries > 0 "voxel offered without ready";
    entries[entry_count].key := k;
    entries[entry_count].feature := f;
    entries[entry_count].age := a;
    entries[entry_count].sequence := arrived;
    entries[entry_count].state := WAITING;
    entries[entry_count].window := 1;
    entry_count := entry_count + 1;
    arrived := arrived + 1;
    if ERRORS = 0 then reference_step(k, f, a); end;
  end;

  -- stage registers
  read_probe := next_read;
  held := next_held;
  held_probe := next_held_probe;
  if want_second then
    second_window := true;
    second_sequence := second_of;
  elsif issue_second then
    second_window := false;
    undefine second_sequence;
  end;
  if requeue then entries[entry_index(probe.sequence)].state := WAITING; end;
  undefine last_claim;
  undefine last_claim_bank;
  if claim_made & !COMPARE_WHOLE_QUEUE then
    last_claim.row := claim_row;
    last_claim.word := key_queue[claim_bank][queue_index(claim_bank, claim_row)].word;
    last_claim_bank := claim_bank;
  end;
end;

startstate
begin
  phase := IDLE;
  clear_all();
end;

-- tile start: filler keys stand for earlier voxels of the tile, so that short
-- tiles reach second windows and overflow; key 1 hashes to slot 0 by rotation
ruleset pattern: 0..FILLER_PATTERNS-1; second_hash: slot_t do
  rule "start tile"
    phase = IDLE
  ==>
  var m: 0..FILLER_PATTERNS-1;
  begin
    hash[1] := 0;
    hash[2] := second_hash;
    m := pattern;
    for s: slot_t do
      key_bank[s].fault := GOOD;
      if m % 2 = 1 then
        key_bank[s].state := 1;
        key_bank[s].key := LIVE_KEYS + 1 + s;
        feature_bank[s] := 0;
      else
        key_bank[s].state := EMPTY;
      end;
      if STOP_AT_FREE_SLOT then
        occupied[s] := m % 2 = 1;
        claimed_slot[s] := false;
      end;
      m := m / 2;
    end;
    reference_key := key_bank;
    reference_feature := feature_bank;
    phase := RUNNING;
  end;
end;

ruleset e: error_t; stop: 0..BANKS do
  rule "cycle without a voxel"
    phase = RUNNING & !(arrived = VOXELS & pipeline_empty()) & stop_fits(stop) & error_fits(e, stop)
  ==>
  begin
    clock(false, 1, 0, 0, e, stop);
  end;
end;

ruleset k: live_t; f: feature_t; a: incoming_age_t; e: error_t; stop: 0..BANKS do
  rule "cycle with a voxel"
    phase = RUNNING & arrived < VOXELS & entry_count < IFB_DEPTH & stop_fits(stop) & error_fits(e, stop)
  ==>
  begin
    clock(true, k, f, a, e, stop);
  end;
end;

-- the drain starts once every voxel has retired and every queue is empty; the
-- table must then equal the one-at-a-time reference
rule "tile retired"
  phase = RUNNING & arrived = VOXELS & pipeline_empty()
==>
begin
  for s: slot_t do
    assert words_equal(key_bank[s], reference_key[s]) "key word differs from arrival order";
    assert key_bank[s].fault = GOOD | !fault_seen[s] "error left in a checked word";
    if holds_voxel(key_bank[s]) then
      assert !isundefined(feature_bank[s]) "valid slot without features";
      assert feature_bank[s] = reference_feature[s] "features differ from arrival order";
      if key_bank[s].key <= LIVE_KEYS then
        assert feature_bank[s] = stored_feature[key_bank[s].key] "features are not the maximum";
        assert age_of(key_bank[s]) = stored_age[key_bank[s].key] "age is not the minimum";
      end;
    end;
  end;
  assert overflow = reference_overflow "overflow count differs";
  phase := IDLE;
  clear_all();
end;

invariant "no key in two slots"
  phase = RUNNING -> keys_unique();

invariant "one queued word per slot"
  UPDATE_IN_PLACE -> forall b: bank_t do forall i: 0..KEY_QUEUE-1 do forall j: 0..KEY_QUEUE-1 do
    (i < j & j < key_queue_count[b]) -> key_queue[b][i].row != key_queue[b][j].row
  end end end;

liveness "every tile retires"
  phase = IDLE;

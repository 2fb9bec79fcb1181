const
  BANKS: 2;
  ROWS: 2;
  SLOTS: 4;
  LIVE_KEYS: 2;
  VOXELS: 3;
  IN_FLIGHT: 3;
  KEY_QUEUE: 2;
  FEATURE_QUEUE: 1;
  AGE_LIMIT: 1;
  FILLER_PATTERNS: 16;

  -- key words that can have a bit error or be lost at once, none in the
  -- released configurations
  ERRORS: 0;
  ERROR_CHOICES: 2 * BANKS * ERRORS;
  EMPTY: 0;
  LOST: 15;

  -- design rules, each of which a copy of the model turns off
  UPDATE_IN_PLACE: true;
  REWRITE_UPDATED_WORD: true;
  COMPARE_WHOLE_QUEUE: true;
  WRITE_WITHOUT_OPEN_READ: true;
  WRITE_BACK_BEFORE_REPEAT: true;
  IGNORE_QUEUED_SYNDROME: true;
  CLEAR_EVERY_WORD: true;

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
  count_t: 0..SLOTS;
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

  probe_state_t: enum { WAITING, READ };

  voxel_t: record
    key: live_t;
    feature: feature_t;
    age: age_t;
    state: probe_state_t;
    window: window_t;
    snapshot: array [bank_t] of word_t;
    sequence: 0..VOXELS-1;
  end;

  key_entry_t: record
    row: row_t;
    word: word_t;
  end;

  feature_op_t: record
    row: row_t;
    insert: boolean;
    key: live_t;
    feature: feature_t;
  end;

  phase_t: enum { IDLE, RUNNING, DRAINING };

var
  phase: phase_t;
  hash: array [live_t] of slot_t;

  key_bank: array [slot_t] of word_t;
  feature_bank: array [slot_t] of feature_t;

  voxels: array [0..IN_FLIGHT-1] of voxel_t;
  voxel_count: 0..IN_FLIGHT;
  arrived: voxel_count_t;
  claimed: voxel_count_t;

  key_queue: array [bank_t] of array [0..KEY_QUEUE-1] of key_entry_t;
  key_queue_count: array [bank_t] of 0..KEY_QUEUE;
  writing: boolean;
  write_data: array [bank_t] of key_entry_t;
  last_claim: key_entry_t;
  last_claim_bank: bank_t;

  feature_queue: array [bank_t] of array [0..FEATURE_QUEUE-1] of feature_op_t;
  feature_queue_count: array [bank_t] of 0..FEATURE_QUEUE;

  live_count: count_t;
  overflow: voxel_count_t;
  lost_live: count_t;

  reference_key: array [slot_t] of word_t;
  reference_feature: array [slot_t] of feature_t;
  reference_overflow: voxel_count_t;
  stored_feature: array [live_t] of feature_t;
  stored_age: array [live_t] of age_t;

  drain_slot: 0..SLOTS;
  sent: count_t;
  expired_count: count_t;

-- helpers

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function row_of(s: slot_t): row_t;
begin
  return s / BANKS;
end;

function window_slot(base: slot_t; position: 0..BANKS-1): slot_t;
begin
  return (base + position) % SLOTS;
end;

function window_base(k: live_t; w: window_t): slot_t;
begin
  return (hash[k] + (w - 1) * BANKS) % SLOTS;
end;

function smaller(a: state_t; b: state_t): state_t;
begin
  if a < b then return a; else return b; end;
end;

function is_expired(a: age_t): boolean;
begin
  return a > AGE_LIMIT;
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

function counts_live(w: word_t): boolean;
begin
  if !holds_voxel(w) then return false; end;
  return !is_expired(age_of(w));
end;

function voxel_word(k: live_t; a: age_t): word_t;
var w: word_t;
begin
  w.state := a + 1;
  w.key := k;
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

-- the slot as it stands: the newest queued word if there is one, else the key bank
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

-- the word that a compare sees: its snapshot overridden by the queued words
function compare_word(v: voxel_t; s: slot_t): word_t;
var b: bank_t; i: 0..KEY_QUEUE; w: word_t;
begin
  b := bank_of(s);
  w := v.snapshot[b];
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
    -- only the claim of the previous step is forwarded
    if !isundefined(last_claim.row) then
      if last_claim_bank = b & last_claim.row = row_of(s) then w := last_claim.word; end;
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

function open_reads(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i := 0 to IN_FLIGHT - 1 do
    if i < voxel_count then
      if voxels[i].state = READ then n := n + 1; end;
    end;
  end;
  return n;
end;

function all_queues_empty(): boolean;
begin
  for b: bank_t do
    if key_queue_count[b] != 0 | feature_queue_count[b] != 0 then return false; end;
  end;
  return true;
end;

-- the slot of a window in one bank
function bank_slot(base: slot_t; b: bank_t): slot_t;
var s: slot_t;
begin
  for p := 0 to BANKS - 1 do
    if bank_of(window_slot(base, p)) = b then s := window_slot(base, p); end;
  end;
  return s;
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

-- an error hits one word of a window, one that has none yet; with two
-- errors allowed, the choices above 2 BANKS repeat the others
function error_fits(base: slot_t; e: error_t): boolean;
begin
  if e = 0 then return true; end;
  if e > 2 * BANKS | faulty_words() >= ERRORS then return false; end;
  return key_bank[bank_slot(base, error_bank(e))].fault = GOOD;
end;

-- the error that the compare finds on a word; a queued word hides it
function syndrome(v: voxel_t; s: slot_t): fault_t;
var w: word_t;
begin
  if IGNORE_QUEUED_SYNDROME then
    w := compare_word(v, s);
    return w.fault;
  end;
  return v.snapshot[bank_of(s)].fault;
end;

-- one voxel at a time in arrival order, as the specification states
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
    if counts_live(reference_key[s]) then lost_live := lost_live + 1; end;
    if reference_key[s].key <= LIVE_KEYS then
      undefine stored_age[reference_key[s].key];
      undefine stored_feature[reference_key[s].key];
    end;
  end;
  reference_key[s] := lost_word();
  undefine reference_feature[s];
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

-- write-backs and lost words of the oldest voxel's window
procedure queue_faults();
var s: slot_t; w: word_t;
begin
  for p := 0 to BANKS - 1 do
    s := window_slot(window_base(voxels[0].key, voxels[0].window), p);
    if syndrome(voxels[0], s) = UNCORRECTABLE & WRITE_BACK_BEFORE_REPEAT then
      if queue_index(bank_of(s), row_of(s)) = KEY_QUEUE then reference_loss(s); end;
      queue_word(bank_of(s), row_of(s), lost_word());
    elsif syndrome(voxels[0], s) = CORRECTABLE & WRITE_BACK_BEFORE_REPEAT then
      w := voxels[0].snapshot[bank_of(s)];
      w.fault := GOOD;
      assert !CHECK_VIEW | words_equal(w, current_word(s)) "write-back differs from the slot";
      queue_word(bank_of(s), row_of(s), w);
    end;
  end;
end;

-- the oldest voxel reads a window again, and every younger open read is cancelled
procedure cancel_reads();
begin
  voxels[0].state := WAITING;
  undefine voxels[0].snapshot;
  for j := 1 to IN_FLIGHT - 1 do
    if j < voxel_count then
      voxels[j].state := WAITING;
      undefine voxels[j].snapshot;
    end;
  end;
end;

procedure clear_all();
begin
  undefine hash;
  undefine key_bank;
  undefine feature_bank;
  undefine voxels;
  voxel_count := 0;
  arrived := 0;
  claimed := 0;
  undefine key_queue;
  for b: bank_t do
    key_queue_count[b] := 0;
    feature_queue_count[b] := 0;
  end;
  writing := false;
  undefine write_data;
  undefine last_claim;
  undefine last_claim_bank;
  undefine feature_queue;
  live_count := 0;
  overflow := 0;
  lost_live := 0;
  undefine reference_key;
  undefine reference_feature;
  reference_overflow := 0;
  undefine stored_feature;
  undefine stored_age;
  drain_slot := 0;
  sent := 0;
  expired_count := 0;
end;

-- with errors the reference follows the claims, because a lost word changes
-- the outcome of every later voxel
procedure retire_oldest();
begin
  if ERRORS > 0 then reference_step(voxels[0].key, voxels[0].feature, voxels[0].age); end;
  for i := 1 to IN_FLIGHT - 1 do
    voxels[i - 1] := voxels[i];
  end;
  undefine voxels[IN_FLIGHT - 1];
  voxel_count := voxel_count - 1;
  claimed := claimed + 1;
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
        live_count := live_count + 1;
      else
        key_bank[s].state := EMPTY;
      end;
      m := m / 2;
    end;
    reference_key := key_bank;
    reference_feature := feature_bank;
    phase := RUNNING;
  end;
end;

ruleset k: live_t; f: feature_t; a: incoming_age_t do
  rule "voxel arrives"
    phase = RUNNING & arrived < VOXELS & voxel_count < IN_FLIGHT
  ==>
  begin
    voxels[voxel_count].key := k;
    voxels[voxel_count].feature := f;
    voxels[voxel_count].age := a;
    voxels[voxel_count].state := WAITING;
    voxels[voxel_count].window := 1;
    voxels[voxel_count].sequence := arrived;
    voxel_count := voxel_count + 1;
    arrived := arrived + 1;
    if ERRORS = 0 then reference_step(k, f, a); end;
  end;
end;

-- probes read their windows in arrival order, never during a key write, and
-- only while every bank has room for the claims of all open reads; an error
-- may hit one word of the window
ruleset i: 0..IN_FLIGHT-1; e: error_t do
  rule "probe reads window"
    phase = RUNNING & i < voxel_count & !writing &
    voxels[i].state = WAITING &
    forall j: 0..IN_FLIGHT-1 do j >= i | voxels[j].state = READ end &
    forall b: bank_t do key_queue_count[b] + open_reads() + 1 <= KEY_QUEUE end &
    error_fits(window_base(voxels[i].key, voxels[i].window), e)
  ==>
  var s: slot_t; base: slot_t;
  begin
    base := window_base(voxels[i].key, voxels[i].window);
    if e > 0 then
      key_bank[bank_slot(base, error_bank(e))].fault := error_kind(e);
    end;
    for p := 0 to BANKS - 1 do
      s := window_slot(base, p);
      voxels[i].snapshot[bank_of(s)] := key_bank[s];
    end;
    voxels[i].state := READ;
  end;
end;

-- the oldest voxel compares and claims; claims are made in arrival order
rule "compare and claim"
  phase = RUNNING & voxel_count > 0 & voxels[0].state = READ
==>
var s: slot_t; target: slot_t; found: boolean; insert: boolean; faulty: boolean; w: word_t;
    old: word_t; new: word_t; b: bank_t; k: live_t;
begin
  k := voxels[0].key;
  found := false;
  insert := false;
  faulty := false;
  for p := 0 to BANKS - 1 do
    s := window_slot(window_base(k, voxels[0].window), p);
    w := compare_word(voxels[0], s);
    assert !CHECK_VIEW | words_equal(w, current_word(s)) "compare sees a stale key word";
    if syndrome(voxels[0], s) != GOOD then faulty := true; end;
    if !found & holds_voxel(w) then
      if w.key = k then found := true; target := s; end;
    end;
  end;
  for p := 0 to BANKS - 1 do
    s := window_slot(window_base(k, voxels[0].window), p);
    w := compare_word(voxels[0], s);
    if !found & w.state = EMPTY then found := true; insert := true; target := s; end;
  end;

  -- a faulty word cancels the outcome, and the same window is read again
  if faulty then
    queue_faults();
    cancel_reads();
  elsif !found then
    if voxels[0].window = 1 then
      voxels[0].window := 2;
      cancel_reads();
    else
      overflow := overflow + 1;
      retire_oldest();
    end;
  elsif feature_queue_count[bank_of(target)] < FEATURE_QUEUE then
    b := bank_of(target);
    old := compare_word(voxels[0], target);
    w := current_word(target);
    assert voxels[0].sequence = claimed "claim out of arrival order";
    if insert then
      assert w.state = EMPTY "slot holds two keys";
      new := voxel_word(k, voxels[0].age);
    else
      assert holds_voxel(w) "match on an empty slot";
      assert w.key = k "match on a slot of another key";
      new := old;
      new.state := smaller(old.state, voxels[0].age + 1);
    end;
    if counts_live(old) & !counts_live(new) then live_count := live_count - 1; end;
    if !counts_live(old) & counts_live(new) then live_count := live_count + 1; end;

    -- a word is queued only when it changes
    if !words_equal(old, new) then
      queue_word(b, row_of(target), new);
      if !COMPARE_WHOLE_QUEUE then
        last_claim.row := row_of(target);
        last_claim.word := new;
        last_claim_bank := b;
      end;
    else
      undefine last_claim;
      undefine last_claim_bank;
    end;

    feature_queue[b][feature_queue_count[b]].row := row_of(target);
    feature_queue[b][feature_queue_count[b]].insert := insert;
    feature_queue[b][feature_queue_count[b]].key := k;
    feature_queue[b][feature_queue_count[b]].feature := voxels[0].feature;
    feature_queue_count[b] := feature_queue_count[b] + 1;
    retire_oldest();
  end;
end;

-- a key write cycle takes the head word of every bank queue
rule "key write starts"
  phase = RUNNING & !writing &
  exists b: bank_t do key_queue_count[b] > 0 end &
  forall i: 0..IN_FLIGHT-1 do i >= voxel_count | i = 0 | voxels[i].state = WAITING end
==>
begin
  for b: bank_t do
    if key_queue_count[b] > 0 then
      write_data[b] := key_queue[b][0];
    end;
  end;
  writing := true;
end;

-- the word leaves its queue only if no claim changed it during the write
rule "key write ends"
  phase = RUNNING & writing & (!WRITE_WITHOUT_OPEN_READ | open_reads() = 0)
==>
var s: slot_t;
begin
  for b: bank_t do
    if !isundefined(write_data[b].row) then
      assert key_queue_count[b] > 0 & key_queue[b][0].row = write_data[b].row "key write without its queued word";
      s := write_data[b].row * BANKS + b;
      key_bank[s] := write_data[b].word;
      if !REWRITE_UPDATED_WORD | words_equal(key_queue[b][0].word, write_data[b].word) then
        for j := 1 to KEY_QUEUE - 1 do
          key_queue[b][j - 1] := key_queue[b][j];
        end;
        undefine key_queue[b][KEY_QUEUE - 1];
        key_queue_count[b] := key_queue_count[b] - 1;
      end;
    end;
  end;
  undefine write_data;
  writing := false;
end;

-- the head feature operation of a bank: insert writes, merge reads and writes
ruleset b: bank_t do
  rule "feature operation"
    phase = RUNNING & feature_queue_count[b] > 0
  ==>
  var s: slot_t; op: feature_op_t; w: word_t;
  begin
    op := feature_queue[b][0];
    s := op.row * BANKS + b;
    w := current_word(s);
    -- a slot lost after the claim takes the operation, which the drain drops
    assert w.state = LOST | (holds_voxel(w) & w.key = op.key) "feature operation on a slot of another key";
    if op.insert then
      assert isundefined(feature_bank[s]) "insert on a written feature slot";
      feature_bank[s] := op.feature;
    else
      assert !isundefined(feature_bank[s]) "merge before the insert of its slot";
      if op.feature > feature_bank[s] then feature_bank[s] := op.feature; end;
    end;
    for j := 0 to FEATURE_QUEUE - 1 do
      if j > 0 then feature_queue[b][j - 1] := feature_queue[b][j]; end;
    end;
    undefine feature_queue[b][FEATURE_QUEUE - 1];
    feature_queue_count[b] := feature_queue_count[b] - 1;
  end;
end;

-- the drain starts once every voxel has retired and every queue is empty; the
-- table must then equal the one-at-a-time reference
rule "drain starts"
  phase = RUNNING & arrived = VOXELS & voxel_count = 0 & all_queues_empty() & !writing
==>
begin
  for s: slot_t do
    assert words_equal(key_bank[s], reference_key[s]) "key word differs from arrival order";
    assert key_bank[s].fault = GOOD "error left in a probed word";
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
  phase := DRAINING;
end;

-- an error may also hit a word that the drain reads; an uncorrectable word
-- is dropped without a beat
ruleset e: error_t do
  rule "drain slot"
    phase = DRAINING & drain_slot < SLOTS & (e = 0 | (bank_of(drain_slot) = error_bank(e) &
    error_fits(drain_slot, e)))
  ==>
  var s: slot_t; w: word_t;
  begin
    s := drain_slot;
    assert queue_index(bank_of(s), row_of(s)) = KEY_QUEUE "drain of a slot with a queued word";
    if e > 0 then
      key_bank[s].fault := error_kind(e);
    end;
    w := key_bank[s];
    if holds_voxel(w) then
      if w.fault = UNCORRECTABLE then
        if counts_live(w) then lost_live := lost_live + 1; end;
      elsif is_expired(age_of(w)) then
        expired_count := expired_count + 1;
      else
        assert sent < live_count "drain found more live slots than counted";
        sent := sent + 1;
      end;
    end;
    if CLEAR_EVERY_WORD | (holds_voxel(w) & w.fault != UNCORRECTABLE) then
      key_bank[s].state := EMPTY;
      undefine key_bank[s].key;
      key_bank[s].fault := GOOD;
    end;
    undefine feature_bank[s];
    drain_slot := drain_slot + 1;
  end;
end;

-- a tile whose live slot was lost ends one beat short, with the drain error
rule "drain ends"
  phase = DRAINING & drain_slot = SLOTS
==>
begin
  assert sent + lost_live = live_count "drain found fewer live slots than counted";
  for s: slot_t do
    assert key_bank[s].state = EMPTY & key_bank[s].fault = GOOD "word left after the drain";
  end;
  phase := IDLE;
  clear_all();
end;

invariant "no key in two slots"
  phase = RUNNING -> keys_unique();

invariant "one queued word per slot"
  UPDATE_IN_PLACE -> forall b: bank_t do forall i: 0..KEY_QUEUE-1 do forall j: 0..KEY_QUEUE-1 do
    (i < j & j < key_queue_count[b]) -> key_queue[b][i].row != key_queue[b][j].row
  end end end;

liveness "every tile drains"
  phase = IDLE;

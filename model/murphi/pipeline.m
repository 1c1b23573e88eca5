const
  SETS: 1;
  WAYS: 2;
  FLOWS: 3;                 -- with two sets the last flow maps to set 1
  BUFFER: 1;                -- write buffer entries, 8 in the design
  FIFO_DEPTH: 4;            -- eviction FIFO, as in the design
  SATURATION: 2;            -- packets at which a record is evicted, 3 for hits that keep it
  PARTIAL: 2;               -- partial tag values, so flows 0 and 2 share one
  ORDER_STARTS: 2;          -- start values tried for the order flops, which have no reset
  TICKS: 1;                 -- 0 holds the time base, so that nothing ages
  END_OF_FLOW: 0;           -- 1 for the revised revision, in which FIN or RST closes a record
  FAULT: 0;                 -- 0 is the design, others seed one fault each

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  flow_t: 0..FLOWS-1;
  input_t: 0..FLOWS;        -- FLOWS means no descriptor
  stamp_t: 0..1;
  partial_t: 0..PARTIAL-1;
  packets_t: 1..SATURATION;
  fifo_t: 0..FIFO_DEPTH;
  kind_t: enum {DESCRIPTOR, SCAN};

  word_t: record
    tag: flow_t;
    packets: packets_t;
    last_seen: stamp_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    stamp: stamp_t;
    flow: flow_t;           -- descriptor
    closing: boolean;       -- descriptor with FIN or RST
    way: way_t;             -- scan
    skip: boolean;          -- descriptor that reads no way
    full: boolean;          -- descriptor that reads every valid way
  end;

  slot_t: record            -- one way as a stage sees it
    valid: boolean;
    known: boolean;
    word: word_t;
  end;

  view_t: array [way_t] of slot_t;

  entry_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    word: word_t;
  end;

  result_t: record          -- the way that an S3 decision changes
    valid: boolean;
    set: set_t;
    way: way_t;
    keep: boolean;          -- the way holds word afterwards, else it is invalid
    word: word_t;
    moved: boolean;         -- a relocated hit, whose old way becomes invalid
    from: way_t;
  end;

  decision_t: record
    changes: boolean;       -- the op changes a way
    way: way_t;
    keep: boolean;
    fresh: boolean;         -- a miss that allocates
    word: word_t;           -- when kept
    evicts: boolean;
    victim: word_t;         -- the record that leaves
  end;

var
  now: stamp_t;
  last_input: boolean;      -- descriptor in the previous cycle
  input_before: boolean;    -- descriptor two cycles ago
  s1: op_t;
  s2: op_t;
  s2_words: view_t;         -- macro read overlaid with the buffer of the S1 cycle
  s3: op_t;
  s3_view: view_t;
  result_register: result_t;
  valid_flop: array [set_t] of array [way_t] of boolean;
  partial_flop: array [set_t] of array [way_t] of partial_t;   -- undefined while invalid
  oldest_flop: array [set_t] of way_t;          -- way updated longest ago (two ways)
  s2_oldest: way_t;         -- order of the S1 read
  s3_oldest: way_t;
  sram: array [set_t] of array [way_t] of word_t;
  buffer: array [0..BUFFER-1] of entry_t;         -- entry 0 is the oldest
  fifo_count: fifo_t;
  push_waiting: boolean;    -- eviction register, pushed at the next edge
  scan_set: set_t;
  scan_way: way_t;
  scan_claim: boolean;      -- held back for the limit, so descriptors keep a FIFO place for it
  reference_valid: array [set_t] of array [way_t] of boolean;
  reference: array [set_t] of array [way_t] of word_t;
  reference_oldest: array [set_t] of way_t;

-- HELPERS

function set_of(f: flow_t): set_t;
begin
  if SETS = 2 & f = FLOWS-1 then
    return 1;
  endif;
  return 0;
end;

-- ages against the operation's own stamp, modulo the stamp range
function age(op: op_t; stamp: stamp_t): stamp_t;
begin
  return (op.stamp + 2 - stamp) % 2;
end;

function partial_of(f: flow_t): partial_t;
begin
  return f % PARTIAL;
end;

function other_way(w: way_t): way_t;
begin
  return (w + 1) % WAYS;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return a.tag = b.tag & a.packets = b.packets & a.last_seen = b.last_seen;
end;

function buffer_slot(set: set_t; way: way_t): 0..BUFFER;
begin
  for i: 0..BUFFER-1 do
    if buffer[i].valid & buffer[i].set = set & buffer[i].way = way then
      return i;
    endif;
  endfor;
  return BUFFER;
end;

function way_in_buffer(way: way_t): boolean;
begin
  return exists i: 0..BUFFER-1 do buffer[i].valid & buffer[i].way = way endexists;
end;

function in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if s1.valid then n := n + 1; endif;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  return n;
end;

-- scanner operations in S1 and S2, and in S3 too when s3_too
function scans(s3_too: boolean): 0..3;
var n: 0..3;
begin
  n := 0;
  if s1.valid & s1.kind = SCAN then n := n + 1; endif;
  if s2.valid & s2.kind = SCAN then n := n + 1; endif;
  if s3_too & s3.valid & s3.kind = SCAN then n := n + 1; endif;
  return n;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_view(var view: view_t);
begin
  for w: way_t do
    undefine view[w];
    view[w].valid := false;
    view[w].known := false;
  endfor;
end;

-- What S3 does for an operation, given the set and its update order as it sees them
function decide(op: op_t; view: view_t; oldest_way: way_t): decision_t;
var d: decision_t;
    hit: boolean;
    found: boolean;
    chosen: way_t;
begin
  undefine d;
  d.changes := false;
  d.evicts := false;
  d.fresh := false;
  if op.kind = SCAN then
    if view[op.way].valid & !view[op.way].known then
      error "S3 scans a way that nobody read";
    endif;
    if view[op.way].valid & age(op, view[op.way].word.last_seen) > 0 then
      d.changes := true;
      d.way := op.way;
      d.keep := false;
      d.evicts := true;
      d.victim := view[op.way].word;
    endif;
    return d;
  endif;

  hit := false;
  -- a way that was neither read nor forwarded cannot hit
  for w: way_t do
    if !hit & view[w].valid & view[w].known & view[w].word.tag = op.flow
       & !(FAULT = 7 & w = WAYS-1) then
      hit := true;
      chosen := w;
    endif;
  endfor;
  -- a closed miss allocates nothing, makes no capacity eviction and leaves the set as it was
  if !hit & op.closing then
    d.evicts := true;
    d.victim.tag := op.flow;
    d.victim.packets := 1;
    d.victim.last_seen := op.stamp;
    return d;
  endif;

  d.changes := true;
  if hit then
    d.word := view[chosen].word;
    d.word.last_seen := op.stamp;
    if op.closing | d.word.packets + 1 = SATURATION then
      d.keep := false;
      d.evicts := true;
      d.victim := d.word;
      undefine d.word;
    else
      d.word.packets := d.word.packets + 1;
      d.keep := true;
    endif;
  else
    -- first invalid way from fingerprint 1:0, else the oldest
    found := false;
    for k: 0..WAYS-1 do
      if !found & !view[(op.flow + k) % WAYS].valid then
        found := true;
        chosen := (op.flow + k) % WAYS;
      endif;
    endfor;
    if !found then
      -- the way updated longest ago
      chosen := oldest_way;
      if !view[chosen].known then
        error "S3 chooses a victim that nobody read";
      endif;
      d.evicts := true;
      d.victim := view[chosen].word;
    endif;
    d.word.tag := op.flow;
    d.word.packets := 1;
    d.word.last_seen := op.stamp;
    d.keep := true;
    d.fresh := true;
  endif;
  d.way := chosen;
  return d;
end;

function same_decision(a: decision_t; b: decision_t): boolean;
begin
  if a.changes != b.changes | a.evicts != b.evicts then return false; endif;
  if a.evicts & !same_word(a.victim, b.victim) then return false; endif;
  if !a.changes then return true; endif;
  if a.way != b.way | a.keep != b.keep then return false; endif;
  if a.keep & !same_word(a.word, b.word) then return false; endif;
  return true;
end;

-- S1 read rule: a descriptor reads no way when the newest op of its set one
-- or two ahead is a descriptor of its flow, and enough ways are invalid
function reads_nothing(op: op_t): boolean;
var invalid: 0..WAYS;
    ahead: 0..3;
    newest: op_t;
begin
  if op.kind != DESCRIPTOR | FAULT = 7 then
    return false;
  endif;
  clear_op(newest);
  ahead := 0;
  if s3.valid & s3.set = op.set then
    newest := s3;
    if s3.kind = DESCRIPTOR then ahead := ahead + 1; endif;
  endif;
  if s2.valid & s2.set = op.set then
    newest := s2;
    if s2.kind = DESCRIPTOR then ahead := ahead + 1; endif;
  endif;
  if FAULT = 1 & !newest.valid & result_register.valid & result_register.set = op.set
     & result_register.keep & result_register.word.tag = op.flow then
    return true;
  endif;
  if !newest.valid then
    return false;
  endif;
  if newest.kind != DESCRIPTOR | newest.flow != op.flow then
    return false;
  endif;
  invalid := 0;
  for w: way_t do
    if !valid_flop[op.set][w] then
      invalid := invalid + 1;
    endif;
  endfor;
  return invalid >= ahead;
end;

-- A descriptor reads every valid way when a descriptor of its set is one or
-- two ahead
function reads_all(op: op_t): boolean;
begin
  if op.kind != DESCRIPTOR | FAULT = 10 then
    return false;
  endif;
  return (s2.valid & s2.kind = DESCRIPTOR & s2.set = op.set)
         | (s3.valid & s3.kind = DESCRIPTOR & s3.set = op.set);
end;

function reads_way(op: op_t; w: way_t): boolean;
begin
  if !op.valid then
    return false;
  endif;
  if !valid_flop[op.set][w] then
    return false;
  endif;
  if op.kind = SCAN then
    return op.way = w;
  endif;
  if op.skip then
    return false;
  endif;
  if op.full then
    return true;
  endif;
  -- narrowed read: a matching partial tag, or the victim of a full set
  return partial_flop[op.set][w] = partial_of(op.flow)
         | ((forall v: way_t do valid_flop[op.set][v] endforall) & oldest_flop[op.set] = w);
end;

-- CYCLE

-- The scanner issues while the FIFO has room for an eviction from every operation in
-- flight and one more, and no waiting write holds its way. Once it has been held back for
-- the limit (hold, any number of idle cycles here), only its own operations count.
-- Ticks are thousands of cycles apart, so the time base ticks at most once while an
-- operation passes S1 to S3; two ticks would bring its one-bit stamp back round.
ruleset input: input_t; closing: boolean; scan: boolean; hold: boolean; pop: boolean; tick: boolean do
rule "cycle"
  (input = FLOWS | !(last_input & input_before))
  & (!closing | (END_OF_FLOW = 1 & input != FLOWS))
  & (TICKS = 1 | !tick)
  & (!tick | ((!s1.valid | s1.stamp = now) & (!s2.valid | s2.stamp = now)
              & (!s3.valid | s3.stamp = now)))
  & (!scan | (input = FLOWS
              & ((scan_claim & fifo_count + (push_waiting ? 1 : 0) + scans(true) <= FIFO_DEPTH - 1)
                 | (!scan_claim & !way_in_buffer(scan_way)
                    & (fifo_count + (push_waiting ? 1 : 0) + in_flight() <= FIFO_DEPTH - 1
                       | (FAULT = 3 & fifo_count + (push_waiting ? 1 : 0) <= FIFO_DEPTH - 1))))))
  & (!hold | (input = FLOWS & !scan & !scan_claim
               & (way_in_buffer(scan_way)
                  | fifo_count + (push_waiting ? 1 : 0) + in_flight() > FIFO_DEPTH - 1)))
  & (!pop | fifo_count > 0)
==>
var
  s0: op_t;
  result: result_t;
  reference_result: result_t;
  decision: decision_t;
  expected: decision_t;
  reference_view: view_t;
  evicts: boolean;
  slot: 0..BUFFER;
  candidate: array [0..BUFFER] of entry_t;        -- entry BUFFER is a new result
  written: array [way_t] of 0..BUFFER+1;          -- BUFFER+1 for no write
  dropped_entry: 0..BUFFER;
  taken: 0..BUFFER+1;
  next_view: view_t;
  next_words: view_t;
  held: fifo_t;
  kept: 0..3;                                     -- places a descriptor's eviction leaves free
  s1_oldest: way_t;
  next_oldest: way_t;
  holder: 0..BUFFER+1;                            -- candidate with the S3 result
  target: way_t;
  relocating: boolean;
  closed_set: array [way_t] of slot_t;            -- reference set before a closing descriptor
  missed: boolean;                                -- that descriptor's flow held no way
begin

  -- S0
  clear_op(s0);
  if input != FLOWS then
    s0.valid := true;
    s0.kind := DESCRIPTOR;
    s0.set := set_of(input);
    s0.flow := input;
    s0.closing := closing;
    s0.stamp := now;
    s0.skip := false;
    s0.full := false;
  elsif scan then
    s0.valid := true;
    s0.kind := SCAN;
    s0.set := scan_set;
    s0.way := scan_way;
    s0.closing := false;
    s0.stamp := now;
    s0.skip := false;
    s0.full := false;
    if scan_way = WAYS-1 then
      scan_way := 0;
      scan_set := (scan_set + 1) % SETS;
    else
      scan_way := scan_way + 1;
    endif;
  endif;

  -- S1: MACRO READ AND BUFFER COPY
  if s1.valid then
    s1.skip := reads_nothing(s1);
    s1.full := reads_all(s1);
  endif;
  clear_view(next_words);
  undefine s1_oldest;
  if s1.valid & s1.kind = DESCRIPTOR then
    s1_oldest := oldest_flop[s1.set];
  endif;
  if s1.valid then
    for w: way_t do
      if reads_way(s1, w) then
        next_words[w].known := true;
        next_words[w].word := sram[s1.set][w];
      endif;
      slot := buffer_slot(s1.set, w);
      if slot != BUFFER & FAULT != 4 then
        next_words[w].known := true;
        next_words[w].word := buffer[slot].word;
      endif;
    endfor;
  endif;

  -- S3 DECISION
  undefine result;
  result.valid := false;
  evicts := false;
  if s3.valid then
    for w: way_t do
      reference_view[w].valid := reference_valid[s3.set][w];
      reference_view[w].known := true;
      reference_view[w].word := reference[s3.set][w];
      if s3_view[w].valid != reference_valid[s3.set][w] then
        error "S3 sees a stale valid bit";
      endif;
    endfor;

    if s3.kind = DESCRIPTOR & forall w: way_t do reference_valid[s3.set][w] endforall
       & (isundefined(s3_oldest) | s3_oldest != reference_oldest[s3.set]) then
      error "S3 sees a stale update order";
    endif;

    if FAULT = 9 & s3.kind = DESCRIPTOR & forall w: way_t do s3_view[w].valid endforall then
      for w: way_t do
        s3_view[w].known := false;
      endfor;
    endif;
    decision := decide(s3, s3_view, s3_oldest);
    expected := decide(s3, reference_view, reference_oldest[s3.set]);

    -- the record that S3 hits must have been read in S1 or forwarded
    if s3.kind = DESCRIPTOR & expected.changes & !expected.fresh & !s3_view[expected.way].known then
      error "S3 uses a record that nobody read or forwarded";
    endif;
    if !same_decision(decision, expected) then
      error "S3 decides on a stale view";
    endif;
    for w: way_t do
      closed_set[w] := reference_view[w];
    endfor;

    evicts := decision.evicts;
    if decision.changes then
      result.valid := true;
      result.set := s3.set;
      result.way := decision.way;
      result.keep := decision.keep;
      result.moved := false;
      if decision.keep then
        result.word := decision.word;
      endif;
    endif;
  endif;

  reference_result := result;
  if FAULT = 6 & result.valid & result.keep then
    result.way := (result.way + 1) % WAYS;
  endif;

  -- WAY WRITES
  -- A free way writes its oldest entry, or the S3 result in its place when
  -- it is for the same set, or the S3 result when nothing waits there.
  dropped_entry := BUFFER;
  for i: 0..BUFFER-1 do
    candidate[i] := buffer[i];
  endfor;
  undefine candidate[BUFFER];
  candidate[BUFFER].valid := false;
  holder := BUFFER + 1;
  if result.valid then
    slot := buffer_slot(result.set, result.way);
    if result.keep & slot != BUFFER & FAULT != 8 then
      candidate[slot].word := result.word;
      holder := slot;
      -- a fresh record renews the entry, a hit keeps its age
      if decision.fresh then
        candidate[BUFFER] := candidate[slot];
        undefine candidate[slot];
        candidate[slot].valid := false;
        holder := BUFFER;
      endif;
    elsif result.keep then
      candidate[BUFFER].valid := true;
      candidate[BUFFER].set := result.set;
      candidate[BUFFER].way := result.way;
      candidate[BUFFER].word := result.word;
      holder := BUFFER;
    else
      dropped_entry := slot;
    endif;
  endif;

  for w: way_t do
    written[w] := BUFFER + 1;
    if !reads_way(s1, w) then
      for i: 0..BUFFER do
        if written[w] = BUFFER + 1 & candidate[i].valid & candidate[i].way = w then
          written[w] := i;
        endif;
      endfor;
    endif;
  endfor;

  -- RELOCATION
  -- A result not written in its own way goes to the first invalid way of its
  -- set that S1 does not read and that no entry waits for. A hit leaves its
  -- old way invalid, and its waiting entry, which holds the result, moves.
  if holder != BUFFER + 1 & written[result.way] != holder then
    relocating := false;
    for k: 0..WAYS-1 do
      if !relocating & (s3.flow + k) % WAYS != result.way
         & !s3_view[(s3.flow + k) % WAYS].valid
         & (!reads_way(s1, (s3.flow + k) % WAYS) | FAULT = 12)
         & (!way_in_buffer((s3.flow + k) % WAYS) | FAULT = 13) then
        relocating := true;
        target := (s3.flow + k) % WAYS;
      endif;
    endfor;
    if relocating then
      if written[target] != BUFFER + 1 then
        error "two writes to one way in a cycle";
      endif;
      candidate[holder].way := target;
      written[target] := holder;
      if !decision.fresh then
        reference_result.moved := true;
        reference_result.from := reference_result.way;
        if FAULT != 14 then
          result.moved := true;
          result.from := result.way;
        endif;
      endif;
      result.way := target;
      reference_result.way := target;
    endif;
  endif;

  for w: way_t do
    if written[w] != BUFFER + 1 & reads_way(s1, w) then
      error "S3 writes a way that S1 reads";
    endif;
  endfor;

  -- an eviction removes the waiting entry of its set and way, unless it is
  -- written in this cycle
  if dropped_entry != BUFFER then
    if written[candidate[dropped_entry].way] != dropped_entry then
      undefine candidate[dropped_entry];
      candidate[dropped_entry].valid := false;
    endif;
  endif;

  -- a result that is neither written nor finds an entry overflows: a hit
  -- evicts the updated record, a miss evicts its new record and leaves the set
  if candidate[BUFFER].valid & written[candidate[BUFFER].way] != BUFFER then
    taken := 0;
    for i: 0..BUFFER-1 do
      if candidate[i].valid & written[candidate[i].way] != i then
        taken := taken + 1;
      endif;
    endfor;
    if taken = BUFFER then
      undefine candidate[BUFFER];
      candidate[BUFFER].valid := false;
      evicts := true;
      if decision.fresh then
        result.valid := false;
        reference_result.valid := false;
      else
        result.keep := false;
        undefine result.word;
        reference_result.keep := false;
        undefine reference_result.word;
      endif;
    endif;
  endif;

  -- EVICTION REGISTER AND FIFO
  -- An eviction decided now is pushed at the next edge, or dropped when the
  -- FIFO holds every entry after this edge. A descriptor's eviction is also
  -- dropped when it would take the place of a scanner operation in S1 or S2,
  -- or of one held back for the limit.
  held := fifo_count - (pop ? 1 : 0) + (push_waiting ? 1 : 0);
  if evicts & held = FIFO_DEPTH & s3.kind = SCAN then
    error "scan eviction finds the FIFO full";
  endif;
  kept := 0;
  if s3.valid & s3.kind = DESCRIPTOR & FAULT != 16 then
    kept := scans(false);
    if scan_claim & FAULT != 17 then
      kept := kept + 1;
    endif;
  endif;

  -- S2 FORWARDING
  -- Valid bits come from the flops as they stand and from S3. Words come from
  -- S3, else the result register, else the S1 copy.
  clear_view(next_view);
  if s2.valid then
    for w: way_t do
      next_view[w] := s2_words[w];
      next_view[w].valid := valid_flop[s2.set][w];
      if result_register.valid & result_register.set = s2.set & result_register.way = w
         & result_register.keep & FAULT != 2 then
        next_view[w].known := true;
        next_view[w].word := result_register.word;
      endif;
      if result.valid & result.set = s2.set & result.way = w then
        if FAULT != 5 then
          next_view[w].valid := result.keep;
        endif;
        if result.keep then
          next_view[w].known := true;
          next_view[w].word := result.word;
        endif;
      endif;
      if result.valid & result.moved & result.set = s2.set & result.from = w then
        next_view[w].valid := false;
      endif;
      if !next_view[w].valid then
        undefine next_view[w].word;
        next_view[w].known := false;
      endif;
    endfor;
  endif;

  -- The order taken in S1, with the results two and one ahead applied
  undefine next_oldest;
  if s2.valid & s2.kind = DESCRIPTOR then
    next_oldest := s2_oldest;
    if result_register.valid & result_register.set = s2.set & result_register.keep
       & FAULT != 11 then
      next_oldest := other_way(result_register.way);
    endif;
    if result.valid & result.set = s2.set & result.keep then
      next_oldest := other_way(result.way);
    endif;
    -- the order matters only to a full set
    if exists w: way_t do !next_view[w].valid endexists then
      undefine next_oldest;
    endif;
  endif;

  -- END OF CYCLE
  for w: way_t do
    if written[w] != BUFFER + 1 then
      sram[candidate[written[w]].set][w] := candidate[written[w]].word;
      undefine candidate[written[w]];
      candidate[written[w]].valid := false;
    endif;
  endfor;

  -- entries are kept oldest first, the new or renewed one last
  taken := 0;
  for i: 0..BUFFER do
    if candidate[i].valid then
      buffer[taken] := candidate[i];
      taken := taken + 1;
    endif;
  endfor;
  for i: 0..BUFFER-1 do
    if i >= taken then
      undefine buffer[i];
      buffer[i].valid := false;
    endif;
  endfor;

  if result.valid then
    if result.moved then
      valid_flop[result.set][result.from] := false;
      undefine partial_flop[result.set][result.from];
      undefine sram[result.set][result.from];
    endif;
    if result.keep then
      valid_flop[result.set][result.way] := true;
      if !(FAULT = 15 & result.moved) then
        partial_flop[result.set][result.way] := partial_of(result.word.tag);
      endif;
      oldest_flop[result.set] := other_way(result.way);
    else
      valid_flop[result.set][result.way] := false;
      undefine partial_flop[result.set][result.way];
      undefine sram[result.set][result.way];
    endif;
  endif;
  if reference_result.valid then
    if reference_result.moved then
      reference_valid[reference_result.set][reference_result.from] := false;
      undefine reference[reference_result.set][reference_result.from];
    endif;
    if reference_result.keep then
      reference_valid[reference_result.set][reference_result.way] := true;
      reference[reference_result.set][reference_result.way] := reference_result.word;
      reference_oldest[reference_result.set] := other_way(reference_result.way);
    else
      reference_valid[reference_result.set][reference_result.way] := false;
      undefine reference[reference_result.set][reference_result.way];
    endif;
  endif;
  result_register := result;

  -- CLOSED RECORDS
  -- A closed record leaves the slice, no way keeps its flow, and a closed miss
  -- leaves the set as it was.
  if s3.valid & s3.kind = DESCRIPTOR & s3.closing then
    if !evicts then
      error "a closed record leaves the slice";
    endif;
    missed := forall v: way_t do !closed_set[v].valid | closed_set[v].word.tag != s3.flow endforall;
    for w: way_t do
      if reference_valid[s3.set][w] & reference[s3.set][w].tag = s3.flow then
        error "a closed flow keeps no way";
      endif;
      if missed & (reference_valid[s3.set][w] != closed_set[w].valid
                   | (closed_set[w].valid & !same_word(reference[s3.set][w], closed_set[w].word))) then
        error "a closed miss leaves its set as it was";
      endif;
    endfor;
  endif;

  fifo_count := held;
  push_waiting := evicts & held + kept < FIFO_DEPTH;
  if scan then
    scan_claim := false;
  elsif hold then
    scan_claim := true;
  endif;

  s3 := s2;
  s3_view := next_view;
  s2 := s1;
  s2_words := next_words;
  s1 := s0;
  if isundefined(next_oldest) then
    undefine s3_oldest;
  else
    s3_oldest := next_oldest;
  endif;
  if isundefined(s1_oldest) then
    undefine s2_oldest;
  else
    s2_oldest := s1_oldest;
  endif;

  -- the read rule's flags serve S1 only
  if s2.valid then
    s2.skip := false;
    s2.full := false;
  endif;
  if !s3.valid then
    clear_view(s3_view);
  endif;
  if !s2.valid then
    clear_view(s2_words);
  endif;

  input_before := last_input;
  last_input := input != FLOWS;
  if tick then
    now := 1 - now;
  endif;
end;
endruleset;

-- START

ruleset first: 0..ORDER_STARTS-1 do
startstate "reset"
begin
  now := 0;
  last_input := false;
  input_before := false;
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_view(s2_words);
  clear_view(s3_view);
  undefine result_register;
  result_register.valid := false;
  for s: set_t do
    for w: way_t do
      valid_flop[s][w] := false;
      undefine partial_flop[s][w];
      undefine sram[s][w];
      reference_valid[s][w] := false;
      undefine reference[s][w];
    endfor;
  endfor;
  for i: 0..BUFFER-1 do
    undefine buffer[i];
    buffer[i].valid := false;
  endfor;
  fifo_count := 0;
  push_waiting := false;
  scan_set := 0;
  scan_way := 0;
  scan_claim := false;
  for s: set_t do
    oldest_flop[s] := first;
    reference_oldest[s] := first;
  endfor;
  undefine s2_oldest;
  undefine s3_oldest;
end;
endruleset;

-- PROPERTIES

invariant "one buffer entry per set and way"
  forall i: 0..BUFFER-1 do forall j: 0..BUFFER-1 do
    i = j | !buffer[i].valid | !buffer[j].valid
    | buffer[i].set != buffer[j].set | buffer[i].way != buffer[j].way
  endforall endforall;

-- what the slice holds: the buffer entry of a way, else its macro word
function held_tag(s: set_t; w: way_t): flow_t;
begin
  if buffer_slot(s, w) != BUFFER then
    return buffer[buffer_slot(s, w)].word.tag;
  endif;
  return sram[s][w].tag;
end;

invariant "no tag in two ways"
  forall s: set_t do forall v: way_t do forall w: way_t do
    v = w | !valid_flop[s][v] | !valid_flop[s][w]
    | (buffer_slot(s, v) = BUFFER & isundefined(sram[s][v].tag))
    | (buffer_slot(s, w) = BUFFER & isundefined(sram[s][w].tag))
    | held_tag(s, v) != held_tag(s, w)
  endforall endforall endforall;

invariant "valid flops, macros and buffer hold the reference"
  forall s: set_t do forall w: way_t do
    valid_flop[s][w] = reference_valid[s][w]
    & (!valid_flop[s][w]
       | (buffer_slot(s, w) != BUFFER & same_word(buffer[buffer_slot(s, w)].word, reference[s][w]))
       | (buffer_slot(s, w) = BUFFER & !isundefined(sram[s][w].tag)
          & same_word(sram[s][w], reference[s][w])))
  endforall endforall;

invariant "partial tags hold the tags of valid ways"
  forall s: set_t do forall w: way_t do
    !valid_flop[s][w]
    | (!isundefined(partial_flop[s][w])
       & partial_flop[s][w] = partial_of(reference[s][w].tag))
  endforall endforall;

-- Writer pipeline of the deskew buffer, one rule per rx_clk edge, for one group.
--
-- Size: two members on one A port, words of one byte, a ring of 4 words, counts modulo 8,
-- a sweep of one member a cycle (two slices). The two clocks tick in turn.
--
-- Left out: rx_rst_n, sys_rst_n and line jumps (checked in the handshake model), the
-- striped member and its settle cycle, the acquisition pass, clock gates, the length of
-- the visit and flush schedules (FLUSH_CYCLES covers the crossing round trip only), and
-- members more than SPREAD words apart on the line. To finish within five minutes the
-- model also leaves out:
--   * words of more than one byte, so no word is ever partial and the byte order inside a
--     word is not checked; a member can finish a word every second rx_clk edge;
--   * reader stalls, and fetches of the two members on different sys_clk edges: the reader
--     fetches both cells of a word as soon as the limit allows, one word in three sys_clk
--     edges, which is slower than the line, so the ring still fills;
--   * a decision held for more than one rx_clk edge: the commit comes on the next edge or
--     the decision is dropped;
--   * the extra edge of delay when a one-bit step of rd_count or dsk_limit is sampled old:
--     such a step is always taken new. Multi-bit steps (the returns to 0) are still
--     sampled bit by bit.
-- A ring of 2 words is too small: with a decision held over several edges, words granted
-- before the commit wrap onto the start word. Counts modulo 4 are too few: a two-word
-- distance between the members reads as one behind.

const
  MEMBERS: 2;
  RING: 4;
  COUNTS: 8;
  LAST_PHASE: 0;                    -- bytes per word less one
  BYTE_GAP: 1;                      -- least empty rx_clk edges between two bytes of a member
  FLUSH_CYCLES: 6;
  DRAIN_CYCLES: 1;
  SPREAD: 1;
  COUNT_BITS: 3;
  BYTES: COUNTS * (LAST_PHASE + 1);

type
  member_t: 0..MEMBERS-1;
  word_t: 0..COUNTS-1;
  mask_t: 0..COUNTS-1;
  number_t: -32..32;
  phase_t: 0..LAST_PHASE;
  address_t: 0..RING-1;

  writer_t: enum { ACQUIRE, START, ALIGNED, FLUSH };
  reader_t: enum { IDLE, RUN, DRAIN };
  visit_t: enum { PAUSE, WIPE, DECIDE, COMMIT };
  arrival_t: enum { NONE, NEXT };

  -- ghost tag of a word: written for the alignment now held with all its bytes in
  -- sequence, and its count from the start word
  cell_t: record
    fresh: boolean;
    word: word_t;
  end;

  member_state_t: record
    source: word_t;                 -- word and phase of the next byte on the line
    source_phase: phase_t;
    gap: 0..BYTE_GAP;
    lane_valid: boolean;            -- lane register
    lane_word: word_t;
    lane_phase: phase_t;
    position: word_t;               -- last byte received
    phase: phase_t;
    located: boolean;
    jumped: boolean;
    pending: boolean;
    spill: boolean;
    content: cell_t;                -- word register
  end;

var
  ring: array [member_t] of array [address_t] of cell_t;
  member: array [member_t] of member_state_t;

  -- A PORT
  request_seen: array [member_t] of boolean;
  older: boolean;                           -- slot 0 has waited longer than slot 1
  port_write: boolean;
  port_slot: member_t;
  port_word: cell_t;
  port_position: word_t;
  port_spill: boolean;
  port_guard: boolean;
  port_block: boolean;
  group_overwrite: boolean;

  -- SWEEP AND LIMIT
  step: 0..1;
  sweep_valid: boolean;
  sweep_written: word_t;
  sweep_good: boolean;
  sweep_step: 0..1;
  lane_ahead: 0..3;
  lane_bad: boolean;
  lane_slice: 0..1;
  ahead_accumulated: 0..3;
  bad_accumulated: boolean;
  sweep_done: boolean;
  snap_position: word_t;
  snap_limit: word_t;
  snap_valid: boolean;
  eval_limit: word_t;
  eval_valid: boolean;
  target: word_t;
  limit: word_t;

  -- GROUP
  writer: writer_t;
  decided: boolean;
  decided_start: word_t;
  flush_count: 0..FLUSH_CYCLES;
  idle_stage1: boolean;
  idle_stage2: boolean;
  idle_previous: boolean;
  count_stage1: word_t;
  count_stage2: word_t;
  bound: word_t;

  -- READER
  reader: reader_t;
  drain_count: 0..DRAIN_CYCLES;
  aligned_stage1: boolean;
  aligned_stage2: boolean;
  limit_stage1: word_t;
  limit_stage2: word_t;
  fetch: 0..2;                              -- both members of word rd_count
  captured: boolean;

  -- CROSSING REGISTERS
  aligned: boolean;
  aligned_changed: boolean;
  limit_gray: word_t;
  limit_old: word_t;
  limit_changed: boolean;
  rd_idle: boolean;
  idle_changed: boolean;
  rd_count: word_t;
  count_old: word_t;
  count_changed: boolean;

  sys_turn: boolean;

-- ARITHMETIC
function gray(value: word_t): word_t;
begin
  return value ^ (value >> 1);
end;

function binary(code: word_t): word_t;
var result: word_t;
begin
  result := code ^ (code >> 1);
  result := result ^ (code >> 2);
  return result;
end;

function mix(old_value: word_t; new_value: word_t; mask: mask_t): word_t;
var result: word_t;
var weight: 0..COUNTS;
begin
  result := 0;
  weight := 1;
  for bit: 0..COUNT_BITS-1 do
    if (mask / weight) % 2 = 1 then
      result := result + ((new_value / weight) % 2) * weight;
    else
      result := result + ((old_value / weight) % 2) * weight;
    endif;
    weight := weight * 2;
  endfor;
  return result;
end;

-- Bits of a changed code taken new by a sample. Only changed bits are picked, so no
-- two picks give the same sample, and a one-bit step is always taken new.
function sampled(mask: mask_t; old_value: word_t; new_value: word_t): boolean;
var weight: 0..COUNTS;
var steps: 0..COUNT_BITS;
begin
  weight := 1;
  steps := 0;
  for bit: 0..COUNT_BITS-1 do
    if (old_value / weight) % 2 != (new_value / weight) % 2 then
      steps := steps + 1;
    elsif (mask / weight) % 2 = 1 then
      return false;
    endif;
    weight := weight * 2;
  endfor;
  return steps > 1 | mask != 0;
end;

function modulo(value: number_t): word_t;
begin
  return ((value % COUNTS) + COUNTS) % COUNTS;
end;

function ahead(value: word_t; base: number_t): number_t;
var distance: number_t;
begin
  distance := modulo(value - base);
  if distance >= COUNTS / 2 then
    return distance - COUNTS;
  endif;
  return distance;
end;

-- first word not yet granted, from the last byte and the word flags
function written(state: member_state_t): word_t;
begin
  if state.spill then
    return modulo(state.position - 1);
  elsif !state.pending & state.phase = LAST_PHASE then
    return modulo(state.position + 1);
  endif;
  return state.position;
end;

-- The line keeps the two members within SPREAD words of each other, which stands for
-- the accepted differential delay.
function byte_distance(first: number_t; second: number_t): number_t;
var distance: number_t;
begin
  distance := ((second - first) % BYTES + BYTES) % BYTES;
  if distance >= BYTES / 2 then return BYTES - distance; endif;
  return distance;
end;

function within_delay(arrival0: arrival_t; arrival1: arrival_t): boolean;
var reach: array [member_t] of number_t;
var before: number_t;
var after: number_t;
begin
  reach[0] := (LAST_PHASE + 1) * member[0].source + member[0].source_phase;
  reach[1] := (LAST_PHASE + 1) * member[1].source + member[1].source_phase;
  before := byte_distance(reach[0], reach[1]);
  if arrival0 = NEXT then reach[0] := reach[0] + 1; endif;
  if arrival1 = NEXT then reach[1] := reach[1] + 1; endif;
  after := byte_distance(reach[0], reach[1]);
  return after <= (LAST_PHASE + 1) * SPREAD | after <= before;
end;

-- CROSSING UPDATES
procedure set_aligned(value: boolean);
begin
  if value != aligned then
    aligned := value;
    aligned_changed := true;
  endif;
end;

procedure set_limit(value: word_t);
begin
  if gray(value) != limit_gray then
    limit_old := limit_gray;
    limit_gray := gray(value);
    limit_changed := true;
  endif;
  limit := value;
end;

procedure set_idle(value: boolean);
begin
  if value != rd_idle then
    rd_idle := value;
    idle_changed := true;
  endif;
end;

procedure set_count(value: word_t);
begin
  if value != rd_count then
    count_old := gray(rd_count);
    rd_count := value;
    count_changed := true;
  endif;
end;

procedure clear_ring();
begin
  for m: member_t do
    for a: address_t do
      ring[m][a].fresh := false;
      undefine ring[m][a].word;
    endfor;
  endfor;
end;

procedure clear_fetch();
begin
  fetch := 0;
  undefine captured;
end;

-- Every word count of the writer moves together, so a group that holds nothing in the
-- ring can be moved to keep member 0's line position at 0.
procedure shift(offset: word_t);
var moved: array [member_t] of array [address_t] of cell_t;
begin
  for m: member_t do
    for a: address_t do
      moved[m][modulo(a - offset) % RING] := ring[m][a];
      if ring[m][a].fresh then
        moved[m][modulo(a - offset) % RING].word := modulo(ring[m][a].word - offset);
      endif;
    endfor;
  endfor;
  ring := moved;
  for m: member_t do
    member[m].source := modulo(member[m].source - offset);
    member[m].position := modulo(member[m].position - offset);
    if member[m].lane_valid then
      member[m].lane_word := modulo(member[m].lane_word - offset);
    endif;
    if !isundefined(member[m].content.word) then
      member[m].content.word := modulo(member[m].content.word - offset);
    endif;
  endfor;
  if port_write then
    port_word.word := modulo(port_word.word - offset);
    port_position := modulo(port_position - offset);
  endif;
  if sweep_valid then
    sweep_written := modulo(sweep_written - offset);
  endif;
  if decided then
    decided_start := modulo(decided_start - offset);
  endif;
end;

procedure tidy();
begin
  if (writer = ACQUIRE | writer = FLUSH) & reader != RUN then
    if !decided then clear_ring(); endif;
    shift(member[0].source);
  endif;
  if !limit_changed then undefine limit_old; endif;
  if !count_changed then undefine count_old; endif;
  if writer != FLUSH then undefine flush_count; endif;
  if reader != DRAIN then undefine drain_count; endif;
  if !decided then undefine decided_start; endif;
  if !port_write then
    undefine port_slot;
    undefine port_word;
    undefine port_position;
    undefine port_spill;
    undefine port_guard;
    undefine port_block;
  endif;
  for m: member_t do
    if !member[m].lane_valid then
      undefine member[m].lane_word;
      undefine member[m].lane_phase;
    endif;
    -- word register after its last byte was granted
    if !member[m].pending & !member[m].spill & member[m].phase = LAST_PHASE then
      member[m].content.fresh := false;
      undefine member[m].content.word;
    endif;
  endfor;

  -- Dead values are set to a fixed value rather than undefined, so the edge rules can
  -- read them without guards.
  if !(request_seen[0] & request_seen[1]) then older := false; endif;
  if writer != ALIGNED then target := 0; endif;
  if !eval_valid then eval_limit := 0; endif;
  if !snap_valid then
    snap_position := 0;
    snap_limit := 0;
  endif;
  -- nothing in the sweep reaches a loss or the target before the next snapshot
  if !snap_valid & !eval_valid then
    sweep_written := 0;
    sweep_good := false;
    lane_ahead := 0;
    lane_bad := false;
    ahead_accumulated := 0;
    bad_accumulated := false;
    sweep_done := false;
  endif;
end;

-- RX_CLK EDGE
ruleset arrival0: arrival_t; arrival1: arrival_t; visit: visit_t; idle_pick: boolean; count_mask: mask_t do
rule "rx_clk edge"
  !sys_turn
  & (arrival0 = NONE | member[0].gap = 0)
  & (arrival1 = NONE | member[1].gap = 0)
  & (idle_changed | idle_pick = false)
  & (count_changed & sampled(count_mask, count_old, gray(rd_count)) | !count_changed & count_mask = 0)
  & (writer = ACQUIRE | visit = PAUSE)
  & within_delay(arrival0, arrival1)
==>
var
  arrival: array [member_t] of arrival_t;
  updated: array [member_t] of member_state_t;
  request: array [member_t] of boolean;
  fresh: array [member_t] of boolean;
  grant: array [member_t] of boolean;
  slot_older: boolean;
  guarded: boolean;
  loss: boolean;
  distance: number_t;
  overwrite: boolean;
  in_order: boolean;
  progress: number_t;
  flags: 0..3;
  target_new: word_t;
  highest: number_t;
  held: boolean;
  previous_cell: cell_t;
  limit_before: word_t;
  target_before: word_t;
begin
  arrival[0] := arrival0;
  arrival[1] := arrival1;
  limit_before := limit;
  target_before := target;
  guarded := writer = START | writer = ALIGNED;

  -- unexpected from the reader
  if (writer = ACQUIRE | writer = START) & idle_previous & !idle_stage2 then
    error "reader left idle while no alignment was raised";
  endif;

  -- MACRO WRITE FROM THE PORT REGISTER
  overwrite := false;
  if port_write & !port_block then
    distance := ahead(modulo(port_position - (port_spill ? 1 : 0)), bound);
    overwrite := port_guard & distance >= 0;
    if !overwrite then
      previous_cell := ring[port_slot][port_word.word % RING];
      if guarded & reader = RUN & previous_cell.fresh & ahead(previous_cell.word, rd_count) >= 0 then
        error "writer overwrote a word the reader has not finished";
      endif;
      if port_word.fresh & (guarded | decided & ahead(port_word.word, decided_start) >= 0) then
        ring[port_slot][port_word.word % RING] := port_word;
      else
        ring[port_slot][port_word.word % RING].fresh := false;
        undefine ring[port_slot][port_word.word % RING].word;
      endif;
    endif;
  endif;

  -- LOSS, FROM THE REGISTERS BEFORE THIS EDGE
  loss := guarded & ((sweep_done & eval_valid & bad_accumulated) | group_overwrite
                     | (idle_stage2 & !idle_previous));
  group_overwrite := overwrite;

  -- OLDEST-FIRST GRANT
  for m: member_t do
    request[m] := member[m].pending;
    fresh[m] := request[m] & !request_seen[m];
  endfor;
  if fresh[0] & fresh[1] then
    slot_older := true;
  elsif fresh[0] then
    slot_older := false;
  elsif fresh[1] then
    slot_older := true;
  else
    slot_older := older;
  endif;
  grant[0] := request[0] & (!request[1] | slot_older);
  grant[1] := request[1] & (!request[0] | !slot_older);
  for m: member_t do
    request_seen[m] := request[m];
  endfor;
  older := slot_older;

  -- PORT REGISTER
  port_write := grant[0] | grant[1];
  if port_write then
    if grant[0] then port_slot := 0; else port_slot := 1; endif;
    port_word := member[port_slot].content;
    port_position := member[port_slot].position;
    port_spill := member[port_slot].spill;
    port_guard := guarded;
    port_block := writer = FLUSH | member[port_slot].jumped;
  endif;

  -- GROUP STATE
  switch writer
  case ACQUIRE:
    -- a decision is good for the next edge only
    held := decided;
    decided := false;
    if visit = WIPE then
      for m: member_t do member[m].jumped := false; endfor;
    elsif visit = DECIDE then
      highest := -COUNTS;
      decided := true;
      for m: member_t do
        if !member[m].located | member[m].jumped then decided := false; endif;
        if ahead(written(member[m]), written(member[0])) > highest then
          highest := ahead(written(member[m]), written(member[0]));
        endif;
      endfor;
      if ahead(written(member[1]), written(member[0])) < -2 | ahead(written(member[1]), written(member[0])) > 2 then
        decided := false;
      endif;
      if decided then
        decided_start := modulo(written(member[0]) + highest + 1);
      endif;
    elsif visit = COMMIT & held & idle_stage2 then
      if reader = RUN then
        error "start word replaced while the reader runs";
      endif;
      writer := START;
      shift(decided_start);
      decided := false;
    endif;

  case START:
    if loss then
      writer := FLUSH;
      flush_count := FLUSH_CYCLES;
    else
      writer := ALIGNED;
      set_aligned(true);
    endif;

  case ALIGNED:
    if loss then
      writer := FLUSH;
      flush_count := FLUSH_CYCLES;
      set_aligned(false);
    else
      target_new := modulo(eval_limit + ahead_accumulated);
      if sweep_done & eval_valid & ahead(target_new, target) > 0 then
        target := target_new;
      endif;
      if limit != target_before then
        set_limit(modulo(limit + 1));
      endif;
    endif;

  case FLUSH:
    if flush_count > 0 then
      flush_count := flush_count - 1;
    elsif idle_stage2 then
      writer := ACQUIRE;
      set_limit(0);
      target := 0;
      clear_ring();
      decided := false;
    endif;
  endswitch;

  -- SWEEP, ONE MEMBER A CYCLE
  if lane_slice = 0 then
    ahead_accumulated := lane_ahead;
    bad_accumulated := lane_bad;
  else
    if lane_ahead < ahead_accumulated then ahead_accumulated := lane_ahead; endif;
    bad_accumulated := bad_accumulated | lane_bad;
  endif;
  sweep_done := lane_slice = 1;
  if sweep_valid then
    progress := ahead(sweep_written, snap_position);
    if progress >= 3 then flags := 3; elsif progress > 0 then flags := progress; else flags := 0; endif;
    lane_ahead := flags;
    lane_bad := !sweep_good;
    lane_slice := sweep_step;
  endif;
  sweep_valid := true;
  sweep_written := written(member[step]);
  sweep_good := member[step].located & !member[step].jumped;
  sweep_step := step;

  -- SNAPSHOT FOR THE NEXT SWEEP
  if step = 0 then
    eval_limit := snap_limit;
    eval_valid := snap_valid;
    snap_position := limit_before;
    snap_limit := limit_before;
    snap_valid := writer = START | writer = ALIGNED;
  endif;
  step := 1 - step;

  -- MEMBER WORDS
  for m: member_t do
    updated[m] := member[m];
    if updated[m].gap > 0 then updated[m].gap := updated[m].gap - 1; endif;

    -- lane register to member
    if member[m].lane_valid then
      in_order := member[m].located
                  & ((member[m].phase != LAST_PHASE
                      & member[m].lane_phase = member[m].phase + 1
                      & member[m].lane_word = member[m].position)
                   | (member[m].phase = LAST_PHASE & member[m].lane_phase = 0
                      & member[m].lane_word = modulo(member[m].position + 1)));
      updated[m].located := true;
      updated[m].position := member[m].lane_word;
      updated[m].phase := member[m].lane_phase;
      if !in_order then
        updated[m].content.word := member[m].lane_word;
        updated[m].content.fresh := member[m].lane_phase = 0;
        updated[m].pending := member[m].lane_phase = LAST_PHASE;
        updated[m].spill := false;
        updated[m].jumped := true;
      elsif member[m].spill then
        error "pending word not written before the member's next word completed";
      elsif !member[m].pending | grant[m] then
        if member[m].lane_phase = 0 then
          updated[m].content.word := member[m].lane_word;
          updated[m].content.fresh := true;
        endif;
        updated[m].pending := member[m].lane_phase = LAST_PHASE;
      else
        updated[m].spill := true;
      endif;
    elsif grant[m] & member[m].spill then
      updated[m].content.word := modulo(member[m].content.word + 1);
      updated[m].content.fresh := true;
      updated[m].pending := false;
      updated[m].spill := false;
    elsif grant[m] then
      updated[m].pending := false;
    endif;

    -- line to lane register
    updated[m].lane_valid := arrival[m] != NONE;
    if arrival[m] != NONE then
      updated[m].lane_word := updated[m].source;
      updated[m].lane_phase := member[m].source_phase;
      updated[m].gap := BYTE_GAP;
      if member[m].source_phase = LAST_PHASE then
        updated[m].source := modulo(updated[m].source + 1);
        updated[m].source_phase := 0;
      else
        updated[m].source_phase := member[m].source_phase + 1;
      endif;
    endif;
  endfor;
  for m: member_t do
    member[m] := updated[m];
  endfor;

  -- synchronisers from sys_clk
  bound := modulo(binary(count_stage2) + RING);
  idle_previous := idle_stage2;
  idle_stage2 := idle_stage1;
  if idle_changed then idle_stage1 := idle_pick; else idle_stage1 := rd_idle; endif;
  idle_changed := false;
  count_stage2 := count_stage1;
  if count_changed then
    count_stage1 := mix(count_old, gray(rd_count), count_mask);
  else
    count_stage1 := gray(rd_count);
  endif;
  count_changed := false;

  sys_turn := true;
  tidy();
end;
endruleset;

-- SYS_CLK EDGE
ruleset aligned_pick: boolean; limit_mask: mask_t do
rule "sys_clk edge"
  sys_turn
  & (aligned_changed | aligned_pick = false)
  & (limit_changed & sampled(limit_mask, limit_old, limit_gray) | !limit_changed & limit_mask = 0)
==>
var
  room: word_t;
  cell: cell_t;
begin

  switch reader
  case IDLE:
    if aligned_stage2 then
      reader := RUN;
      set_idle(false);
    endif;

  case RUN:
    if !aligned_stage2 then
      reader := DRAIN;
      drain_count := DRAIN_CYCLES;
      clear_fetch();
      set_count(0);
    elsif fetch = 2 then
      if !captured then
        error "reader finished a word that is stale, partial, overwritten or out of order";
      endif;
      set_count(modulo(rd_count + 1));
      clear_fetch();
    elsif fetch = 1 then
      fetch := 2;
    else
      -- both members in one fetch
      room := modulo(binary(limit_stage2) - rd_count);
      if room >= 1 then
        fetch := 1;
        captured := true;
        for m: member_t do
          cell := ring[m][rd_count % RING];
          if !cell.fresh then
            captured := false;
          elsif cell.word != rd_count then
            captured := false;
          endif;
        endfor;
      endif;
    endif;

  case DRAIN:
    if aligned_stage2 then
      error "alignment raised again before the reader reported idle";
    endif;
    if drain_count > 0 then
      drain_count := drain_count - 1;
    else
      reader := IDLE;
      set_idle(true);
    endif;
  endswitch;

  -- synchronisers from rx_clk
  aligned_stage2 := aligned_stage1;
  if aligned_changed then aligned_stage1 := aligned_pick; else aligned_stage1 := aligned; endif;
  aligned_changed := false;
  limit_stage2 := limit_stage1;
  if limit_changed then
    limit_stage1 := mix(limit_old, limit_gray, limit_mask);
  else
    limit_stage1 := limit_gray;
  endif;
  limit_changed := false;

  sys_turn := false;
  tidy();
end;
endruleset;

startstate
begin
  clear_ring();
  for m: member_t do
    member[m].source := 0;
    member[m].source_phase := 0;
    member[m].gap := 0;
    member[m].lane_valid := false;
    member[m].position := 0;
    member[m].phase := LAST_PHASE;
    member[m].located := false;
    member[m].jumped := true;
    member[m].pending := false;
    member[m].spill := false;
    member[m].content.fresh := false;
    request_seen[m] := false;
  endfor;
  fetch := 0;
  older := false;
  port_write := false;
  group_overwrite := false;
  step := 0;
  sweep_valid := false;
  sweep_written := 0;
  sweep_good := false;
  sweep_step := 0;
  lane_ahead := 0;
  lane_bad := false;
  lane_slice := 0;
  ahead_accumulated := 0;
  bad_accumulated := false;
  sweep_done := false;
  snap_position := 0;
  snap_limit := 0;
  snap_valid := false;
  eval_limit := 0;
  eval_valid := false;
  target := 0;
  limit := 0;
  writer := FLUSH;
  decided := false;
  flush_count := FLUSH_CYCLES;
  idle_stage1 := false;
  idle_stage2 := false;
  idle_previous := false;
  count_stage1 := 0;
  count_stage2 := 0;
  bound := RING;
  reader := IDLE;
  aligned_stage1 := false;
  aligned_stage2 := false;
  limit_stage1 := 0;
  limit_stage2 := 0;
  aligned := false;
  aligned_changed := false;
  limit_gray := 0;
  limit_changed := false;
  rd_idle := true;
  idle_changed := false;
  rd_count := 0;
  count_changed := false;
  sys_turn := false;
  tidy();
end;

-- PROPERTIES
liveness "alignment regained"
  writer = ALIGNED & reader = RUN;

-- Messages between the deskew writer (rx_clk) and reader (sys_clk) for one group.
--
-- Size: two members, a ring of 4 words per member, counts modulo 8. Every rx_clk and
-- sys_clk edge is one rule, and neither clock may tick more than RATIO times in a row,
-- which stands for two clocks of the same nominal period. A crossing register that changed
-- since the far side last sampled it is sampled bit by bit as its old or its new value.
--
-- Left out: bytes and partial words (a member produces whole words), the acquisition
-- pass and its spread limit (a member is accepted unless it jumped), the A and B port
-- arbiters, and the limit sweep (the limit chases the lag member with no delay).
-- rx_rst_n is one step, and sys_rst_n lasts RESET_EDGES rx_clk edges, far less than
-- the 80 ns of a real reset. With RATIO at 2 the safety search passes but the liveness
-- proof does not finish in five minutes, so RATIO is 1.

const
  MEMBERS: 2;
  RING: 4;
  COUNTS: 8;
  RATIO: 1;
  FLUSH_CYCLES: 15;                 -- writer flush before it looks at rd_idle
  DRAIN_CYCLES: 1;                  -- reader drain before it raises rd_idle
  WARMUP_CYCLES: 4;                 -- reader table build before its first fetch
  SPREAD_LIMIT: 2;
  RESET_EDGES: 2;                   -- least rx_clk edges inside a sys_rst_n pulse

type
  member_t: 0..MEMBERS-1;
  word_t: 0..COUNTS-1;
  mask_t: 0..COUNTS-1;
  number_t: -32..32;
  run_t: 0..RATIO;
  address_t: 0..RING-1;

  -- ghost tag of a ring word: written for the alignment now held, and its word count
  cell_t: record
    fresh: boolean;
    word: word_t;
  end;

  writer_t: enum { ACQUIRE, START, ALIGNED, FLUSH };
  reader_t: enum { IDLE, RUN, DRAIN };
  visit_t: enum { PAUSE, WIPE, COMMIT };

var
  -- RING
  ring: array [member_t] of array [address_t] of cell_t;

  -- WRITER
  writer: writer_t;
  position: array [member_t] of word_t;      -- next word of the member, from the start word
  jumped: array [member_t] of boolean;
  limit: word_t;
  flush_count: 0..FLUSH_CYCLES;
  overwrite: boolean;
  idle_stage1: boolean;
  idle_stage2: boolean;
  idle_previous: boolean;
  count_stage1: word_t;                      -- Gray
  count_stage2: word_t;

  -- READER
  reader: reader_t;
  drain_count: 0..DRAIN_CYCLES;
  warmup: 0..WARMUP_CYCLES;
  aligned_stage1: boolean;
  aligned_stage2: boolean;
  limit_stage1: word_t;                      -- Gray
  limit_stage2: word_t;
  fetch: array [member_t] of 0..2;           -- none, sent, arrived
  captured: array [member_t] of boolean;     -- word read was the expected one

  -- CROSSING REGISTERS
  aligned: boolean;
  aligned_old: boolean;
  aligned_changed: boolean;
  limit_gray: word_t;
  limit_old: word_t;
  limit_changed: boolean;
  rd_idle: boolean;
  idle_old: boolean;
  idle_changed: boolean;
  rd_count: word_t;                          -- binary, crosses as Gray
  count_old: word_t;
  count_changed: boolean;

  -- CLOCKS, RESET AND GHOSTS
  sys_reset: boolean;
  reset_edges: 0..RESET_EDGES;               -- rx_clk edges seen while sys_rst_n is low
  rx_run: run_t;
  sys_run: run_t;
  reader_current: boolean;                   -- reader started on the alignment now held
  reader_stale: boolean;                     -- reader reset since the last commit

-- GRAY CODE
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

-- bits set in mask come from the new value
function mix(old_value: word_t; new_value: word_t; mask: mask_t): word_t;
var result: word_t;
var weight: 0..COUNTS;
begin
  result := 0;
  weight := 1;
  for bit: 0..2 do
    if (mask / weight) % 2 = 1 then
      result := result + ((new_value / weight) % 2) * weight;
    else
      result := result + ((old_value / weight) % 2) * weight;
    endif;
    weight := weight * 2;
  endfor;
  return result;
end;

function modulo(value: number_t): word_t;
begin
  return ((value % COUNTS) + COUNTS) % COUNTS;
end;

-- words from base to value, negative when value is behind
function ahead(value: word_t; base: number_t): number_t;
var distance: number_t;
begin
  distance := modulo(value - base);
  if distance >= COUNTS / 2 then
    return distance - COUNTS;
  endif;
  return distance;
end;

-- CROSSING UPDATES
procedure set_aligned(value: boolean);
begin
  if value != aligned then
    aligned_old := aligned;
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
    idle_old := rd_idle;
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

-- Nothing of the group is left in the ring while it acquires, so word counts can be
-- moved by any amount there. Keeping member 0 at 0 saves a factor of 8.
procedure clear_ring();
begin
  for m: member_t do
    for a: address_t do
      ring[m][a].fresh := false;
      undefine ring[m][a].word;
    endfor;
  endfor;
end;

procedure shift_positions(offset: word_t);
begin
  for m: member_t do
    position[m] := modulo(position[m] - offset);
  endfor;
end;

procedure clear_fetches();
begin
  for m: member_t do
    fetch[m] := 0;
    undefine captured[m];
  endfor;
end;

procedure tidy();
begin
  if !aligned_changed then undefine aligned_old; endif;
  if !limit_changed then undefine limit_old; endif;
  if !idle_changed then undefine idle_old; endif;
  if !count_changed then undefine count_old; endif;
  if writer = ACQUIRE then
    shift_positions(position[0]);
  endif;
  if writer = FLUSH then
    for m: member_t do undefine position[m]; endfor;
    if reader != RUN then clear_ring(); endif;
  endif;
  if writer != FLUSH then undefine flush_count; endif;
  if reader != DRAIN then undefine drain_count; endif;
  if reader != RUN then undefine warmup; endif;
end;

-- RX_CLK EDGE
ruleset produce0: boolean; produce1: boolean; visit: visit_t; idle_pick: boolean; count_mask: mask_t do
rule "rx_clk edge"
  rx_run < RATIO
  & (idle_changed | idle_pick = false)
  & (count_changed | count_mask = 0)
  & (writer = ACQUIRE | visit = PAUSE)
  & (writer != FLUSH | !produce0 & !produce1)
==>
var
  produce: array [member_t] of boolean;
  guarded: boolean;
  blocked: boolean;
  loss: boolean;
  bound: word_t;
  word: word_t;
  overwrite_next: boolean;
  written: boolean;
  spread_low: number_t;
  spread_high: number_t;
begin
  produce[0] := produce0;
  produce[1] := produce1;
  guarded := writer = START | writer = ALIGNED;

  -- unexpected from the reader
  if (writer = ACQUIRE | writer = START) & idle_previous & !idle_stage2 then
    error "reader left idle while no alignment was raised";
  endif;

  -- loss, from the registers before this edge
  loss := guarded & (overwrite | (idle_stage2 & !idle_previous));
  for m: member_t do
    if guarded & jumped[m] then loss := true; endif;
  endfor;

  -- member words
  if guarded then
    bound := modulo(binary(count_stage2) + RING);
  else
    bound := 0;
  endif;
  overwrite_next := false;
  for m: member_t do
    if produce[m] & writer != FLUSH then
      word := position[m];
      position[m] := modulo(word + 1);
      blocked := writer = FLUSH | jumped[m];
      if !blocked & guarded & ahead(word, bound) >= 0 then
        overwrite_next := true;
      elsif !blocked & guarded then
        if reader = RUN & reader_current & ring[m][word % RING].fresh
           & ahead(ring[m][word % RING].word, rd_count) >= 0 then
          error "writer overwrote a word the reader has not finished";
        endif;
        ring[m][word % RING].fresh := true;
        ring[m][word % RING].word := word;
      elsif !blocked then
        ring[m][word % RING].fresh := false;
        undefine ring[m][word % RING].word;
      endif;
    endif;
  endfor;
  overwrite := overwrite_next;

  -- group state
  switch writer
  case ACQUIRE:
    if visit = WIPE then
      for m: member_t do jumped[m] := false; endfor;
    elsif visit = COMMIT & idle_stage2 then
      spread_low := 0;
      spread_high := 0;
      for m: member_t do
        if ahead(position[m], position[0]) < spread_low then spread_low := ahead(position[m], position[0]); endif;
        if ahead(position[m], position[0]) > spread_high then spread_high := ahead(position[m], position[0]); endif;
      endfor;
      if !jumped[0] & !jumped[1] & spread_high - spread_low <= SPREAD_LIMIT then
        if reader = RUN then
          error "start word replaced while the reader runs";
        endif;
        writer := START;
        reader_stale := false;
        shift_positions(modulo(position[0] + spread_high));
        clear_ring();
      endif;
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
      written := true;
      for m: member_t do
        if ahead(position[m], limit) <= 0 then written := false; endif;
      endfor;
      if written then
        set_limit(modulo(limit + 1));
      endif;
    endif;

  case FLUSH:
    if flush_count > 0 then
      flush_count := flush_count - 1;
    elsif idle_stage2 then
      writer := ACQUIRE;
      set_limit(0);
      clear_ring();
      for m: member_t do position[m] := 0; endfor;
    endif;
  endswitch;

  -- synchronisers from sys_clk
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

  if sys_reset & reset_edges < RESET_EDGES then
    reset_edges := reset_edges + 1;
  endif;

  rx_run := rx_run + 1;
  sys_run := 0;
  tidy();
end;
endruleset;

-- SYS_CLK EDGE
ruleset fetch0: boolean; fetch1: boolean; aligned_pick: boolean; limit_mask: mask_t do
rule "sys_clk edge"
  sys_run < RATIO
  & (aligned_changed | aligned_pick = false)
  & (limit_changed | limit_mask = 0)
  & (!sys_reset | !fetch0 & !fetch1 & !aligned_pick & limit_mask = 0)
==>
var
  wanted: array [member_t] of boolean;
  arrived: boolean;
  room: word_t;
begin
  wanted[0] := fetch0;
  wanted[1] := fetch1;
  if sys_reset then
    aligned_changed := false;
    limit_changed := false;
    tidy();
    sys_run := sys_run + 1;
    rx_run := 0;
    return;
  endif;

  switch reader
  case IDLE:
    if aligned_stage2 then
      reader := RUN;
      set_idle(false);
      reader_current := (writer = START | writer = ALIGNED) & !reader_stale;
      warmup := WARMUP_CYCLES;
    endif;

  case RUN:
    if !aligned_stage2 then
      reader := DRAIN;
      drain_count := DRAIN_CYCLES;
      clear_fetches();
      set_count(0);
    elsif warmup > 0 then
      warmup := warmup - 1;
    else
      arrived := true;
      for m: member_t do
        if fetch[m] != 2 then arrived := false; endif;
      endfor;
      if arrived then
        for m: member_t do
          if !captured[m] then
            error "reader finished a word that is stale, overwritten or out of order";
          endif;
        endfor;
        set_count(modulo(rd_count + 1));
        clear_fetches();
      else
        -- reads allowed below the limit, the distance taken modulo 8 as the reader does
        room := modulo(binary(limit_stage2) - rd_count);
        for m: member_t do
          if fetch[m] = 1 then
            fetch[m] := 2;
          elsif fetch[m] = 0 & wanted[m] & room >= 1 then
            fetch[m] := 1;
            captured[m] := ring[m][rd_count % RING].fresh;
            if captured[m] then
              captured[m] := ring[m][rd_count % RING].word = rd_count;
            endif;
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

  sys_run := sys_run + 1;
  rx_run := 0;
  tidy();
end;
endruleset;

-- MEMBER JUMP (NDF, path outage)
ruleset m: member_t do
rule "member jumps"
  !jumped[m]
==>
begin
  if writer != FLUSH then
    position[m] := modulo(position[m] + 2);
  endif;
  jumped[m] := true;
  tidy();
end;
endruleset;

-- RESETS
procedure reset_writer();
begin
  writer := FLUSH;
  flush_count := FLUSH_CYCLES;
  set_aligned(false);
  set_limit(0);
  for m: member_t do jumped[m] := true; endfor;
  overwrite := false;
  idle_stage1 := false;
  idle_stage2 := false;
  idle_previous := false;
  count_stage1 := 0;
  count_stage2 := 0;
end;

procedure reset_reader();
begin
  reader := IDLE;
  aligned_stage1 := false;
  aligned_stage2 := false;
  limit_stage1 := 0;
  limit_stage2 := 0;
  clear_fetches();
  set_idle(true);
  set_count(0);
  reader_current := false;
  reader_stale := true;
end;

rule "rx_rst_n"
  writer != FLUSH | flush_count != FLUSH_CYCLES
==>
begin
  reset_writer();
  tidy();
end;

rule "sys_rst_n asserted"
  !sys_reset
==>
begin
  reset_reader();
  sys_reset := true;
  reset_edges := 0;
  tidy();
end;

rule "sys_rst_n released"
  sys_reset & reset_edges = RESET_EDGES
==>
begin
  sys_reset := false;
  undefine reset_edges;
end;

startstate
begin
  for m: member_t do
    position[m] := 0;
  endfor;
  clear_ring();
  aligned := false;
  aligned_changed := false;
  limit := 0;
  limit_gray := 0;
  limit_changed := false;
  rd_idle := true;
  idle_changed := false;
  rd_count := 0;
  count_changed := false;
  rx_run := 0;
  sys_run := 0;
  sys_reset := false;
  reset_writer();
  reset_reader();
  aligned_changed := false;
  limit_changed := false;
  idle_changed := false;
  count_changed := false;
  tidy();
end;

-- PROPERTIES
liveness "alignment regained"
  writer = ALIGNED & reader = RUN & reader_current;

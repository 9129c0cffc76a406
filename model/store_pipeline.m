const
  LINES: 2;
  TONES: 2;
  LAG: 3;
  FAULTS: 1;
  RESETS: 1;
  RELEASE_GAP: 0;
  SYMBOL_FAULT_AT_TONE_0: false;
  NORMALIZE: true;
  SAME_SYMBOL_EXIT: true;
  CHECK_TONES: true;
  SPAN: 4 * TONES;
  POSITIONS: 8 * TONES;
  ZERO: 8 * TONES;

type
  line_t: 1..LINES;
  tone_t: 0..TONES - 1;
  count_t: 0..SPAN - 1;
  position_t: 0..POSITIONS - 1;
  tag_t: 0..POSITIONS;
  symbol_t: 0..3;
  fill_t: 0..2 * TONES;
  mode_t: enum { RUN, FILL, DISCARD };
  action_t: enum { IDLE, OFFER, BAD_FIRST, BAD_LAST, BAD_SYMBOL, LOSE };
  event_t: enum { NO_EVENT, ALIGNED_FOUR_APART, ALIGNED_AFTER_LOST_START };

var
  -- sources
  time: position_t;
  head: array [line_t] of position_t;
  live: array [line_t] of boolean;
  held_fault: array [line_t] of action_t;
  faults_left: 0..FAULTS;
  resets_left: 0..RESETS;

  -- alignment
  aligned: boolean;
  started: array [line_t] of boolean;
  current: array [line_t] of symbol_t;
  last_started: line_t;

  -- write control
  write_count: array [line_t] of count_t;
  mode: array [line_t] of mode_t;
  fill_left: array [line_t] of fill_t;
  fill_then_discard: array [line_t] of boolean;

  -- release and read
  release_count: count_t;
  release_delayed: count_t;
  gap_left: 0..RELEASE_GAP;
  read_count: count_t;
  memory: array [line_t] of array [tone_t] of tag_t;
  last_read: position_t;

  -- scenario marks
  first_start: 0..7;
  four_apart: boolean;
  after_fab_reset: boolean;
  lost_start: boolean;
  event: event_t;

function symbol_of(c: count_t): symbol_t;
begin
  return c / TONES;
end;

function tone_of(c: count_t): tone_t;
begin
  return c % TONES;
end;

function ahead(a: count_t; b: count_t): count_t;
begin
  return (a + SPAN - b) % SPAN;
end;

function is_fault(k: line_t; a: action_t): 0..1;
begin
  if a = IDLE | a = OFFER | a = held_fault[k] then
    return 0;
  end;
  return 1;
end;

function lag(k: line_t): 0..POSITIONS - 1;
begin
  return (time + POSITIONS - head[k]) % POSITIONS;
end;

function allowed(k: line_t; a: action_t): boolean;
var p: position_t;
begin
  if a = IDLE then
    return aligned | !live[k] | lag(k) < LAG;
  end;
  if !live[k] then
    return false;
  end;
  if held_fault[k] != OFFER & a != held_fault[k] & a != LOSE then
    return false;
  end;
  if !aligned & lag(k) = 0 then
    return false;
  end;
  p := head[k];
  if k > 1 & a = BAD_FIRST & p % 2 = 1 then
    return false;
  end;
  if k > 1 & a = BAD_LAST & p % 2 = 0 then
    return false;
  end;
  if a = BAD_SYMBOL & p % TONES = 0 & !SYMBOL_FAULT_AT_TONE_0 then
    return false;
  end;
  return true;
end;

procedure enter_align();
begin
  if aligned then
    time := head[1];
    for k: line_t do
      if live[k] & (head[k] + POSITIONS - time) % POSITIONS < POSITIONS / 2 then
        time := head[k];
      end;
    end;
    for k: line_t do
      if !live[k] then
        head[k] := time;
      elsif lag(k) > LAG then
        head[k] := (time + POSITIONS - LAG) % POSITIONS;
        held_fault[k] := OFFER;
      end;
    end;
  end;
  aligned := false;
  for k: line_t do
    started[k] := false;
    write_count[k] := 0;
    undefine current[k];
    undefine mode[k];
    undefine fill_left[k];
    undefine fill_then_discard[k];
  end;
  undefine last_started;
  release_count := 0;
  release_delayed := 0;
  gap_left := 0;
  undefine read_count;
  undefine memory;
  undefine last_read;
  undefine first_start;
  four_apart := false;
  lost_start := false;
end;

procedure normalize();
var shift: 0..7;
begin
  if aligned then
    shift := head[1] / TONES;
  else
    shift := time / TONES;
    time := time - shift * TONES;
  end;
  for k: line_t do
    head[k] := (head[k] + POSITIONS - shift * TONES) % POSITIONS;
  end;
  if aligned then
    release_count := (release_count + SPAN - (shift % 4) * TONES) % SPAN;
    release_delayed := (release_delayed + SPAN - (shift % 4) * TONES) % SPAN;
    if !isundefined(read_count) then
      read_count := (read_count + SPAN - (shift % 4) * TONES) % SPAN;
    end;
    for k: line_t do
      write_count[k] := (write_count[k] + SPAN - (shift % 4) * TONES) % SPAN;
      for t: tone_t do
        if !isundefined(memory[k][t]) then
          if memory[k][t] != ZERO then
            memory[k][t] := (memory[k][t] + POSITIONS - shift * TONES) % POSITIONS;
          end;
        end;
      end;
    end;
    if !isundefined(last_read) then
      last_read := (last_read + POSITIONS - shift * TONES) % POSITIONS;
    end;
  else
    for k: line_t do
      if started[k] then
        current[k] := (current[k] + 4 - shift % 4) % 4;
      end;
    end;
    if !isundefined(first_start) then
      first_start := (first_start + 8 - shift) % 8;
    end;
  end;
end;

-- power up
ruleset budget: 0..RESETS do
startstate "power up"
  time := 0;
  for k: line_t do
    head[k] := 0;
    live[k] := false;
    held_fault[k] := OFFER;
  end;
  faults_left := FAULTS;
  resets_left := budget;
  aligned := false;
  after_fab_reset := false;
  event := NO_EVENT;
  enter_align();
end;
end;

-- sources
ruleset k: line_t do
  rule "line starts"
    !live[k]
  ==>
  begin
    live[k] := true;
  end;
end;

-- resets
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  enter_align();
end;

rule "fab reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for k: line_t do
    if k > 1 then
      live[k] := false;
      held_fault[k] := OFFER;
    end;
  end;
  enter_align();
  after_fab_reset := true;
end;

-- one core_clk cycle
ruleset a1: action_t; a2: action_t; a3: action_t; advance: boolean; stall: boolean do
  rule "clock"
    allowed(1, a1) & allowed(2, a2)
    & (LINES = 3 & allowed(LINES, a3) | LINES = 2 & a3 = IDLE)
    & is_fault(1, a1) + is_fault(2, a2) + is_fault(LINES, a3) <= faults_left
    & (!advance | !aligned)
  ==>
  var
    act: array [line_t] of action_t;
    present: array [line_t] of boolean;
    first: array [line_t] of boolean;
    last: array [line_t] of boolean;
    symbol: array [line_t] of symbol_t;
    position: array [line_t] of position_t;
    take: array [line_t] of boolean;
    write: array [line_t] of boolean;
    written: array [line_t] of tag_t;
    next_count: array [line_t] of count_t;
    release: boolean;
    all_started: boolean;
    newest: 0..2;
    relative: -1..2;
    difference: 0..3;
    target: symbol_t;
    tone: tone_t;
    address: tone_t;
    word: tag_t;
    seen: boolean;
    newcomer: 0..LINES;
  begin
    act[1] := a1;
    act[2] := a2;
    if LINES = 3 then
      act[LINES] := a3;
    end;
    event := NO_EVENT;
    newcomer := 0;

    -- items at the line heads
    for k: line_t do
      present[k] := act[k] != IDLE & act[k] != LOSE;
      take[k] := act[k] = LOSE;
      write[k] := false;
      if present[k] then
        position[k] := head[k];
        first[k] := position[k] % TONES = 0;
        last[k] := position[k] % TONES = TONES - 1;
        symbol[k] := (position[k] / TONES) % 4;
        if act[k] = BAD_FIRST then
          first[k] := !first[k];
        elsif act[k] = BAD_LAST then
          last[k] := !last[k];
        elsif act[k] = BAD_SYMBOL then
          symbol[k] := (symbol[k] + 1) % 4;
        end;
      end;
      faults_left := faults_left - is_fault(k, act[k]);
    end;

    if !aligned then

      -- align
      for k: line_t do
        if present[k] then
          take[k] := true;
          if first[k] then
            current[k] := symbol[k];
            if !started[k] then
              if forall j: line_t do !started[j] endforall then
                first_start := (position[k] / TONES) % 8;
              end;
              started[k] := true;
              if newcomer = 0 then
                newcomer := k;
              end;
            end;
          end;
        end;
      end;
      if newcomer > 0 then
        last_started := newcomer;
        if forall k: line_t do started[k] endforall then
          four_apart := (position[newcomer] / TONES + 8 - first_start) % 8 >= 4;
        end;
      end;
      all_started := forall k: line_t do started[k] endforall;
      if SAME_SYMBOL_EXIT & all_started then
        all_started := forall k: line_t do current[k] = current[1] endforall;
      end;
      if all_started then
        newest := 0;
        for k: line_t do
          difference := (current[k] + 4 - current[last_started]) % 4;
          if difference = 3 then
            relative := -1;
          else
            relative := difference;
          end;
          if relative > newest then
            newest := relative;
          end;
        end;
        target := (current[last_started] + newest + 1) % 4;
        if four_apart then
          event := ALIGNED_FOUR_APART;
        elsif lost_start then
          event := ALIGNED_AFTER_LOST_START;
        end;
        undefine first_start;
        four_apart := false;
        lost_start := false;
        after_fab_reset := false;
        aligned := true;
        release_count := target * TONES;
        release_delayed := target * TONES;
        for k: line_t do
          write_count[k] := target * TONES;
          mode[k] := DISCARD;
          undefine current[k];
          started[k] := false;
        end;
        undefine last_started;
      end;
      release := false;

    else

      -- write control per line
      for k: line_t do
        next_count[k] := write_count[k];
        if mode[k] = FILL then
          if ahead(write_count[k], release_delayed) < TONES then
            write[k] := true;
            written[k] := ZERO;
            next_count[k] := (write_count[k] + 1) % SPAN;
            fill_left[k] := fill_left[k] - 1;
            if fill_left[k] = 0 then
              if fill_then_discard[k] then
                mode[k] := DISCARD;
              else
                mode[k] := RUN;
              end;
              undefine fill_left[k];
              undefine fill_then_discard[k];
            end;
          end;
        elsif present[k] then
          tone := tone_of(write_count[k]);
          if tone = 0 then
            if !first[k] then
              take[k] := true;
              mode[k] := DISCARD;
            else
              difference := (symbol[k] + 4 - symbol_of(write_count[k])) % 4;
              if difference = 0 then
                if ahead(write_count[k], release_delayed) < TONES then
                  write[k] := true;
                  written[k] := position[k];
                  next_count[k] := (write_count[k] + 1) % SPAN;
                  take[k] := true;
                  mode[k] := RUN;
                end;
              elsif difference = 3 then
                take[k] := true;
                mode[k] := DISCARD;
              else
                mode[k] := FILL;
                fill_left[k] := difference * TONES;
                fill_then_discard[k] := false;
              end;
            end;
          else
            if first[k] | symbol[k] != symbol_of(write_count[k]) | last[k] != (tone = TONES - 1) then
              mode[k] := FILL;
              fill_left[k] := TONES - tone;
              fill_then_discard[k] := !first[k];
              take[k] := !first[k];
            elsif ahead(write_count[k], release_delayed) < TONES then
              write[k] := true;
              written[k] := position[k];
              next_count[k] := (write_count[k] + 1) % SPAN;
              take[k] := true;
            end;
          end;
        end;
      end;

      -- release decision
      release := !stall & gap_left = 0
        & forall k: line_t do
            ahead(next_count[k], release_count) >= 1 & ahead(next_count[k], release_count) <= TONES
          endforall;

      -- macro read of the previous release
      if !isundefined(read_count) then
        address := tone_of(read_count);
        seen := false;
        for k: line_t do
          assert !(write[k] & tone_of(write_count[k]) = address) "write and read of one address in one cycle";
          assert !isundefined(memory[k][address]) "release reads a word that was never written";
          if memory[k][address] != ZERO then
            if seen then
              assert memory[k][address] / TONES = word / TONES "release combines samples of different symbols";
              assert !CHECK_TONES | memory[k][address] = word "release combines samples of different tones";
            end;
            seen := true;
            word := memory[k][address];
          end;
        end;
        if seen then
          assert !CHECK_TONES | word % TONES = address "sample stored at the wrong tone";
          assert (word / TONES) % 4 = symbol_of(read_count) "sample symbol differs from the release tag";
          if !isundefined(last_read) then
            if CHECK_TONES then
              assert (word + POSITIONS - last_read) % POSITIONS >= 1
                & (word + POSITIONS - last_read) % POSITIONS < POSITIONS / 2 "releases out of order";
            else
              assert (word / TONES + 8 - last_read / TONES) % 8 < 4 "releases out of order";
            end;
          end;
          last_read := word;
        end;
        for k: line_t do
          undefine memory[k][address];
        end;
      end;

      -- store writes
      for k: line_t do
        if write[k] then
          assert isundefined(memory[k][tone_of(write_count[k])]) "write overwrites a word not yet read";
          memory[k][tone_of(write_count[k])] := written[k];
        end;
        write_count[k] := next_count[k];
      end;

      -- release count
      release_delayed := release_count;
      if release then
        read_count := release_count;
        release_count := (release_count + 1) % SPAN;
        gap_left := RELEASE_GAP;
      else
        undefine read_count;
        if gap_left > 0 then
          gap_left := gap_left - 1;
        end;
      end;

    end;

    -- sources advance
    for k: line_t do
      if take[k] then
        head[k] := (head[k] + 1) % POSITIONS;
        held_fault[k] := OFFER;
      elsif present[k] then
        held_fault[k] := act[k];
      end;
    end;
    if advance then
      if after_fab_reset & time % TONES = 0 & exists k: line_t do !live[k] endexists then
        lost_start := true;
      end;
      time := (time + 1) % POSITIONS;
      for k: line_t do
        if !live[k] then
          head[k] := time;
        end;
      end;
    end;
    if aligned then
      undefine time;
    end;
    if NORMALIZE then
      normalize();
    end;
  end;
end;

-- checks
invariant "write counts within one symbol of the release"
  !aligned | forall k: line_t do ahead(write_count[k], release_count) <= TONES endforall;

liveness "release reaches an even tone" resets_left > 0 | (aligned & release_count % 2 = 0);
liveness "release reaches an odd tone" resets_left > 0 | (aligned & release_count % 2 = 1);

cover "lines aligned after starting four symbols apart" event = ALIGNED_FOUR_APART;
cover "lines aligned after a fab reset lost a symbol start" event = ALIGNED_AFTER_LOST_START;
cover "a line waits at the write-ahead limit"
  aligned & exists k: line_t do ahead(write_count[k], release_count) = TONES endexists;

-- Sample history: capture writer against the fine-pass reader, scaled down

-- Six banks of four words stand for six banks of 1,024, and a replay of
-- 19 words for one of 4,877: more than four banks and less than five, as in
-- the design, so the writer runs 5 words (1,267) ahead of the reader's
-- address when both move. Word numbers are kept modulo twice the history,
-- which tells a word from the one that overwrote it.
const
  BANKS: 6;
  BANK_WORDS: 4;
  HISTORY_WORDS: 24;
  REPLAY_WORDS: 19;
  WORD_TAGS: 48;
  FRAME_MIN: 19;
  FRAME_MAX: 42;
  MAX_PASSES: 4;
  MAX_WAIT: 2;

  -- false for the faulty variant, which must fail
  WRITE_STOP: true;

type
  address_t: 0..HISTORY_WORDS - 1;
  bank_t: 0..BANKS - 1;
  tag_t: 0..WORD_TAGS - 1;
  frame_t: FRAME_MIN..FRAME_MAX;
  passes_t: 1..MAX_PASSES;
  pass_t: 0..MAX_PASSES;
  offset_t: 0..REPLAY_WORDS - 1;
  wait_t: 0..MAX_WAIT;
  control_t: enum { IDLE, BUSY, RESULT };

var
  control: control_t;
  frame_words: frame_t;
  fine_passes: passes_t;
  written: tag_t;
  frozen: boolean;
  history: array [address_t] of tag_t;
  reading: boolean;
  passes_done: pass_t;
  offset: offset_t;
  base: tag_t;
  window: tag_t;
  waited: wait_t;

function bank_of(address: address_t): bank_t;
begin
  return address / BANK_WORDS;
end;

function distance(tag: tag_t; first: tag_t): tag_t;
begin
  return (tag + WORD_TAGS - first) % WORD_TAGS;
end;

-- A word is still needed if the running pass has not read it yet or a
-- later pass of this frame will read it again.
function still_needed(tag: tag_t): boolean;
var
  later_pass: boolean;
begin
  if isundefined(window) then
    return false;
  endif;
  if distance(tag, window) >= REPLAY_WORDS then
    return false;
  endif;
  if reading then
    later_pass := passes_done + 1 < fine_passes;
    return later_pass | distance(tag, window) >= offset;
  endif;
  return passes_done < fine_passes;
end;

procedure go_idle();
begin
  control := IDLE;
  reading := false;
  frozen := false;
  undefine frame_words;
  undefine fine_passes;
  undefine written;
  undefine history;
  undefine passes_done;
  undefine offset;
  undefine base;
  undefine window;
  undefine waited;
end;

startstate "reset"
begin
  go_idle();
end;

-- trig_sof while idle, with the frame's F and FINE_PASSES
ruleset frame: frame_t; passes: passes_t do
  rule "trigger"
    control = IDLE
  ==>
  begin
    control := BUSY;
    frame_words := frame;
    fine_passes := passes;
    written := 0;
    frozen := false;
    passes_done := 0;
    reading := false;
  end;
end;

-- One clock edge. The scheduler may begin a pass on any edge once it is
-- allowed to (start), and res_ready is free (ready).
ruleset start: boolean; ready: boolean do
  rule "clock"
    control != IDLE
  ==>
  var
    write_enable: boolean;
    write_address: address_t;
    read_address: address_t;
    old: tag_t;
    was_frozen: boolean;
  begin
    -- ports this cycle
    was_frozen := frozen;
    write_enable := !frozen | !WRITE_STOP;
    if write_enable then
      write_address := written % HISTORY_WORDS;
    endif;
    if reading then
      read_address := (base + offset) % HISTORY_WORDS;
    endif;

    if write_enable & reading then
      assert bank_of(write_address) != bank_of(read_address)
        "bank read and written in one cycle";
    endif;

    -- replay read
    if reading then
      assert !isundefined(history[read_address])
        "replay reads a word not written in this frame";
      assert history[read_address] = (base + offset) % WORD_TAGS
        "replay reads a word other than the one it addressed";
    endif;

    -- capture write
    if write_enable then
      if !isundefined(history[write_address]) then
        old := history[write_address];
        assert !still_needed(old)
          "capture overwrites a word that a fine pass still has to replay";
      endif;
      history[write_address] := written;
      written := (written + 1) % WORD_TAGS;
      if written = frame_words then
        frozen := true;
      endif;
    endif;

    -- replay scheduler
    if reading then
      if offset = REPLAY_WORDS - 1 then
        reading := false;
        undefine offset;
        undefine base;
        passes_done := passes_done + 1;
        if passes_done = fine_passes then
          assert control = BUSY "pass ends outside an acquisition";
          control := RESULT;
        endif;
      else
        offset := offset + 1;
      endif;
    elsif control = BUSY & was_frozen & passes_done < fine_passes then
      if isundefined(waited) then
        waited := 0;
      endif;
      if start | waited = MAX_WAIT then
        reading := true;
        offset := 0;
        base := (written + WORD_TAGS - REPLAY_WORDS) % WORD_TAGS;
        if passes_done = 0 then
          window := base;
        else
          assert base = window "a later pass replays other words than the first";
        endif;
        undefine waited;
      else
        waited := waited + 1;
      endif;
    endif;

    -- result port
    if control = RESULT & ready then
      go_idle();
    endif;
  end;
end;

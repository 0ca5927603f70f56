-- Symbol accumulator: read-modify-write pipeline and set swap, scaled down

-- A symbol of 18 chips stands for 508: chips 0 to 14 in five banks of three
-- words, 15 to 17 in flip-flops, and 18 is 3 modulo 5 like 508. A chip comes
-- back every 3 or 4 words, the closest that the three-cycle read-modify-write
-- allows. Blocks of three symbols replayed in two passes of four words keep
-- the design's slack of about one symbol, and six blocks put a block boundary
-- at every lane. Words hold the block number modulo 4 and the count of
-- symbols summed instead of sample values.
const
  LANES: 5;
  BANKS: 5;
  BANK_WORDS: 3;
  FLOPS: 3;
  CHIPS: 18;
  PASS_WORDS: 4;
  PASSES: 2;
  BLOCK_SYMBOLS: 3;
  MAX_BLOCKS: 6;
  MAX_FRAME_WORDS: 65;
  BLOCK_TAGS: 4;
  MAX_DELAY: 1;

type
  set_t: 0..1;
  bank_t: 0..BANKS - 1;
  bank_address_t: 0..BANK_WORDS - 1;
  flop_t: 0..FLOPS - 1;
  lane_t: 0..LANES - 1;
  symbol_t: 0..BLOCK_SYMBOLS - 1;
  count_t: 1..BLOCK_SYMBOLS;
  tag_t: 0..BLOCK_TAGS - 1;
  blocks_t: 1..MAX_BLOCKS;
  block_count_t: 0..MAX_BLOCKS;
  word_t: 0..MAX_FRAME_WORDS;
  pass_t: 0..PASSES - 1;
  pass_word_t: 0..PASS_WORDS - 1;
  delay_t: 0..MAX_DELAY;

  entry_t: record
    tag: tag_t;
    count: count_t;
  end;

  -- one lane's update on its way through the pipeline
  update_t: record
    valid: boolean;
    address: bank_address_t;
    tag: tag_t;
    symbol: symbol_t;
    data: entry_t;
  end;

  stage_t: record
    bank: array [bank_t] of update_t;
    flop: array [flop_t] of update_t;
    last: boolean;
  end;

var
  busy: boolean;
  blocks: blocks_t;
  word: word_t;
  replayed: block_count_t;

  memory: array [set_t] of array [bank_t] of array [bank_address_t] of entry_t;
  flops: array [set_t] of array [flop_t] of entry_t;

  -- address registered, SRAM read done, read data registered
  address_stage: array [set_t] of stage_t;
  read_stage: array [set_t] of stage_t;
  data_stage: array [set_t] of stage_t;

  -- replay scheduler
  pending: boolean;
  pending_set: set_t;
  pending_tag: tag_t;
  delay: delay_t;
  replaying: boolean;
  replay_set: set_t;
  replay_tag: tag_t;
  replay_pass: pass_t;
  replay_word: pass_word_t;

procedure clear_update(var update: update_t);
begin
  update.valid := false;
  undefine update.address;
  undefine update.tag;
  undefine update.symbol;
  undefine update.data;
end;

procedure clear_stage(var stage: stage_t);
begin
  for b: bank_t do
    clear_update(stage.bank[b]);
  endfor;
  for f: flop_t do
    clear_update(stage.flop[f]);
  endfor;
  stage.last := false;
end;

function stage_empty(stage: stage_t): boolean;
begin
  for b: bank_t do
    if stage.bank[b].valid then
      return false;
    endif;
  endfor;
  for f: flop_t do
    if stage.flop[f].valid then
      return false;
    endif;
  endfor;
  return !stage.last;
end;

function frame_words(count: blocks_t): word_t;
begin
  return (count * BLOCK_SYMBOLS * CHIPS + LANES - 1) / LANES;
end;

procedure go_idle();
begin
  busy := false;
  undefine blocks;
  undefine word;
  undefine replayed;
  undefine memory;
  undefine flops;
  for s: set_t do
    clear_stage(address_stage[s]);
    clear_stage(read_stage[s]);
    clear_stage(data_stage[s]);
  endfor;
  pending := false;
  undefine pending_set;
  undefine pending_tag;
  undefine delay;
  replaying := false;
  undefine replay_set;
  undefine replay_tag;
  undefine replay_pass;
  undefine replay_word;
end;

startstate "reset"
begin
  go_idle();
end;

-- COARSE_BLOCKS arrives with the trigger
ruleset count: blocks_t do
  rule "trigger"
    !busy
  ==>
  begin
    busy := true;
    blocks := count;
    word := 0;
    replayed := 0;
  end;
end;

-- One clock edge. The scheduler may register the first replay address of a
-- completed block on this edge (start), and must within MAX_DELAY edges.
ruleset start: boolean do
  rule "clock"
    busy
  ==>
  var
    next_read: array [set_t] of stage_t;
    next_address: array [set_t] of stage_t;
    sample: 0..(MAX_FRAME_WORDS + 1) * LANES;
    symbol: 0..MAX_BLOCKS * BLOCK_SYMBOLS + 1;
    chip: 0..CHIPS - 1;
    block: 0..MAX_BLOCKS + 1;
    set: set_t;
    bank: bank_t;
    flop: flop_t;
    value: entry_t;
    done: boolean;
    done_set: set_t;
    done_tag: tag_t;
  begin
    -- replay read of the completed set
    if replaying then
      if replay_word < BANK_WORDS then
        for b: bank_t do
          assert !(address_stage[replay_set].bank[b].valid
                   & address_stage[replay_set].bank[b].symbol != 0)
            "replay and accumulation read one bank in one cycle";
          assert !(data_stage[replay_set].bank[b].valid
                   & data_stage[replay_set].bank[b].address = replay_word)
            "replay reads a word that is written in the same cycle";
          assert !isundefined(memory[replay_set][b][replay_word].tag)
            "replay reads a word that its block never wrote";
          value := memory[replay_set][b][replay_word];
          assert value.tag = replay_tag & value.count = BLOCK_SYMBOLS
            "replay reads a word that is not its completed block";
        endfor;
      else
        for f: flop_t do
          assert !isundefined(flops[replay_set][f].tag)
            "replay reads a flip-flop that its block never wrote";
          value := flops[replay_set][f];
          assert value.tag = replay_tag & value.count = BLOCK_SYMBOLS
            "replay reads a flip-flop that is not its completed block";
        endfor;
      endif;
    endif;

    -- accumulation reads; the first symbol of a block does not read
    for s: set_t do
      next_read[s] := address_stage[s];
      for b: bank_t do
        if address_stage[s].bank[b].valid & address_stage[s].bank[b].symbol != 0 then
          assert !(data_stage[s].bank[b].valid
                   & data_stage[s].bank[b].address = address_stage[s].bank[b].address)
            "read and write of one word in one cycle";
          assert !isundefined(memory[s][b][address_stage[s].bank[b].address].tag)
            "a later symbol reads a word that the first symbol never wrote";
          value := memory[s][b][address_stage[s].bank[b].address];
          assert value.tag = address_stage[s].bank[b].tag
                 & value.count = address_stage[s].bank[b].symbol
            "read-modify-write reads a stale word";
          next_read[s].bank[b].data := value;
        endif;
      endfor;
    endfor;

    -- accumulation writes
    done := false;
    for s: set_t do
      for b: bank_t do
        if data_stage[s].bank[b].valid then
          assert !(replaying & replay_set = s) "a set is written while it is replayed";
          if data_stage[s].bank[b].symbol = 0 then
            memory[s][b][data_stage[s].bank[b].address].tag := data_stage[s].bank[b].tag;
            memory[s][b][data_stage[s].bank[b].address].count := 1;
          else
            memory[s][b][data_stage[s].bank[b].address].tag := data_stage[s].bank[b].tag;
            memory[s][b][data_stage[s].bank[b].address].count := data_stage[s].bank[b].data.count + 1;
          endif;
        endif;
      endfor;
      for f: flop_t do
        if data_stage[s].flop[f].valid then
          assert !(replaying & replay_set = s) "a set is written while it is replayed";
          if data_stage[s].flop[f].symbol = 0 then
            flops[s][f].tag := data_stage[s].flop[f].tag;
            flops[s][f].count := 1;
          else
            assert !isundefined(flops[s][f].tag)
              "a later symbol adds to a flip-flop that the first symbol never wrote";
            assert flops[s][f].tag = data_stage[s].flop[f].tag
                   & flops[s][f].count = data_stage[s].flop[f].symbol
              "flip-flop update adds to a stale value";
            flops[s][f].count := flops[s][f].count + 1;
          endif;
        endif;
      endfor;
      if data_stage[s].last then
        done := true;
        done_set := s;
        done_tag := data_stage[s].flop[FLOPS - 1].tag;
      endif;
    endfor;

    -- replay scheduler
    if replaying then
      if replay_word = PASS_WORDS - 1 then
        replay_word := 0;
        if replay_pass = PASSES - 1 then
          replaying := false;
          undefine replay_set;
          undefine replay_tag;
          undefine replay_pass;
          undefine replay_word;
          replayed := replayed + 1;
        else
          replay_pass := replay_pass + 1;
        endif;
      else
        replay_word := replay_word + 1;
      endif;
    endif;

    if pending then
      if start | delay = MAX_DELAY then
        replaying := true;
        replay_set := pending_set;
        replay_tag := pending_tag;
        replay_pass := 0;
        replay_word := 0;
        pending := false;
        undefine pending_set;
        undefine pending_tag;
        undefine delay;
      else
        delay := delay + 1;
      endif;
    endif;

    if done then
      assert !replaying & !pending
        "a block completes before the previous block's replay has ended";
      pending := true;
      pending_set := done_set;
      pending_tag := done_tag;
      delay := 0;
    endif;

    -- lanes of the next word: chip, bank or flip-flop, set
    for s: set_t do
      clear_stage(next_address[s]);
    endfor;
    if word < frame_words(blocks) then
      for j: lane_t do
        sample := LANES * word + j;
        symbol := sample / CHIPS;
        chip := sample % CHIPS;
        block := symbol / BLOCK_SYMBOLS;
        if block < blocks then
          set := block % 2;
          if chip < BANKS * BANK_WORDS then
            bank := chip % BANKS;
            assert !next_address[set].bank[bank].valid "two lanes of one word in one bank";
            next_address[set].bank[bank].valid := true;
            next_address[set].bank[bank].address := chip / BANKS;
            next_address[set].bank[bank].tag := block % BLOCK_TAGS;
            next_address[set].bank[bank].symbol := symbol % BLOCK_SYMBOLS;
          else
            flop := chip - BANKS * BANK_WORDS;
            next_address[set].flop[flop].valid := true;
            next_address[set].flop[flop].tag := block % BLOCK_TAGS;
            next_address[set].flop[flop].symbol := symbol % BLOCK_SYMBOLS;
            if chip = CHIPS - 1 & symbol % BLOCK_SYMBOLS = BLOCK_SYMBOLS - 1 then
              next_address[set].last := true;
            endif;
          endif;
        endif;
      endfor;
      word := word + 1;
    endif;

    -- pipeline advance
    for s: set_t do
      data_stage[s] := read_stage[s];
      read_stage[s] := next_read[s];
      address_stage[s] := next_address[s];
    endfor;

    -- frame end
    if replayed = blocks then
      for s: set_t do
        assert stage_empty(address_stage[s]) & stage_empty(read_stage[s])
               & stage_empty(data_stage[s])
          "frame ends with updates in flight";
      endfor;
      assert !pending "frame ends with a block not replayed";
      go_idle();
    endif;
  end;
end;

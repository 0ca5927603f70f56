// Clock gates of both levels against the specification's table, on the RTL only (tb/clock_gates.sh)

// Each monitor compares, at every falling edge, the pulses that its gates passed on the rising edge
// before with the ones that the table asks for. The monitors are bound into the design, so this
// bench builds on the RTL and on no netlist. They report apart from the bench's own checks, whose
// verdict line stays as it is, and the top module gives their verdict once the bench has finished.
package clock_gate_report;

  localparam int MOST_REPORTED = 20;

  int     mismatches;
  longint expected_pulses [string];

  // the instance that a monitor is bound into, as in u_slice1
  function automatic string unit_of(string path);
    int last;
    last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    for (int first = last - 1; first >= 0; first--)
      if (path[first] == ".")
        return path.substr(first + 1, last - 1);
    return path.substr(0, last - 1);
  endfunction

  function automatic void compare(string unit, string gate, longint edge_number, int unsigned pulses, bit expected);
    if (!expected_pulses.exists(unit))
      expected_pulses[unit] = 0;
    expected_pulses[unit] += longint'(expected);
    if (pulses != int'(expected)) begin
      mismatches++;
      if (mismatches <= MOST_REPORTED)
        $display("BENCH FAIL clock gates, edge %0d: %s %s passed %0d pulses, the table asks for %0d",
                 edge_number, unit, gate, pulses, expected);
    end
  endfunction

endpackage

module clock_gate_tb;

  siena_acq_tb bench ();

  // Every unit runs in every bench run except the history, which is read only in a fine pass.
  final begin
    int units;
    int idle_units;
    units = 0;
    idle_units = 0;
    foreach (clock_gate_report::expected_pulses[unit]) begin
      units++;
      $display("clock gates: %s, %0d pulses as the table asks", unit, clock_gate_report::expected_pulses[unit]);
      if (clock_gate_report::expected_pulses[unit] == 0 && unit != "u_history") begin
        idle_units++;
        $display("BENCH FAIL clock gates: the table asks %s for no pulse in the whole run", unit);
      end
    end
    if (units != siena_pkg::SLICES + 2)
      $display("BENCH FAIL clock gates: %0d monitors reported, %0d are bound", units, siena_pkg::SLICES + 2);
    else if (clock_gate_report::mismatches != 0)
      $display("BENCH FAIL clock gates: %0d pulses against the table", clock_gate_report::mismatches);
    else if (idle_units == 0)
      $display("clock gates: PASS");
  end

endmodule

module slice_gate_monitor #(
  parameter int ENGINES = siena_pkg::ENGINES
) (
  input logic       clk,
  input logic       rst_n,
  input logic       word_valid,
  input logic       word_pass_start,
  input logic       word_pass_end,
  input logic       word_fine,
  input logic [4:0] word_boundary,
  input logic       config_write,
  input logic [7:0] config_address,
  input logic       command_valid,
  input logic [2:0] command_op,
  input logic       cand_valid,
  input logic [8:0] cand_lag
);

  localparam int PASSES = (siena_pkg::SLICE_LAGS + ENGINES - 1) / ENGINES;
  localparam int FILLS = (ENGINES + 8) / 5;
  localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  // pulse counts
  int unsigned code_count [8];
  int unsigned window_count;
  int unsigned stage_count [ENGINES];
  int unsigned total_count [ENGINES];
  int unsigned hold_count [ENGINES];
  int unsigned rotator_count;

  for (genvar w = 0; w < 8; w++) begin : gen_code
    int unsigned count;

    always @(posedge siena_slice.u_code.gen_word[w].word_clk)
      count++;

    assign code_count[w] = count;
  end

  always @(posedge siena_slice.u_code.window_clk)
    window_count++;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    int unsigned stage;
    int unsigned total;
    int unsigned hold;

    always @(posedge siena_slice.gen_engine[e].u_engine.stage_clk)
      stage++;

    always @(posedge siena_slice.gen_engine[e].u_engine.total_clk)
      total++;

    always @(posedge siena_slice.gen_engine[e].u_engine.hold_clk)
      hold++;

    assign stage_count[e] = stage;
    assign total_count[e] = total;
    assign hold_count[e] = hold;
  end

  always @(posedge siena_slice.u_rotator.gated_clk)
    rotator_count++;

  // counts at the last check
  int unsigned code_checked [8];
  int unsigned window_checked;
  int unsigned stage_checked [ENGINES];
  int unsigned total_checked [ENGINES];
  int unsigned hold_checked [ENGINES];
  int unsigned rotator_checked;

  // pulses the table asks for on the next rising edge
  logic [7:0]         code_expected;
  logic               window_expected;
  logic [ENGINES-1:0] total_expected;
  logic [ENGINES-1:0] hold_expected;

  // what the slice has taken, as the table counts it
  longint edge_number;
  bit     in_block;
  int     passes_done;
  bit     armed;
  bit     has_candidate;
  bit     search_waiting;
  bit     fine_waiting;
  longint fill_first;
  longint fill_last;
  longint stage_first [ENGINES];
  longint stage_last [ENGINES];
  bit     step [ENGINES];
  bit     close [ENGINES];
  longint rotator_first;
  longint rotator_last;
  string  unit;

  function automatic bit covers(longint at, longint first, longint last);
    return at >= first && at <= last;
  endfunction

  function automatic void forget();
    in_block = 1'b0;
    passes_done = 0;
    armed = 1'b0;
    has_candidate = 1'b0;
    search_waiting = 1'b0;
    fine_waiting = 1'b0;
    fill_first = OPEN;
    fill_last = 0;
    rotator_first = OPEN;
    rotator_last = 0;
    for (int e = 0; e < ENGINES; e++) begin
      stage_first[e] = OPEN;
      stage_last[e] = 0;
      step[e] = 1'b0;
      close[e] = 1'b0;
    end
    code_expected = '0;
    window_expected = 1'b0;
    total_expected = '0;
    hold_expected = '0;
  endfunction

  function automatic void compare(string gate, int unsigned pulses, bit expected);
    clock_gate_report::compare(unit, gate, edge_number, pulses, expected);
  endfunction

  initial begin
    unit = clock_gate_report::unit_of($sformatf("%m"));
    edge_number = 0;
    forget();
  end

  // A reset that falls and rises between two falling edges is sampled low by no
  // check, so its fall is held for the next one.
  bit reset_seen;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(negedge clk) begin
    bit taken;
    bit closing;
    bit live;

    edge_number++;
    live = rst_n && !reset_seen;
    reset_seen = 1'b0;

    // the edge just past
    for (int w = 0; w < 8; w++) begin
      compare($sformatf("code word %0d", w), code_count[w] - code_checked[w], live && code_expected[w]);
      code_checked[w] = code_count[w];
    end
    compare("code window", window_count - window_checked, live && window_expected);
    window_checked = window_count;
    for (int e = 0; e < ENGINES; e++) begin
      compare($sformatf("engine %0d input stage", e), stage_count[e] - stage_checked[e],
              live && covers(edge_number, stage_first[e], stage_last[e]));
      compare($sformatf("engine %0d running total", e), total_count[e] - total_checked[e], live && total_expected[e]);
      compare($sformatf("engine %0d hold", e), hold_count[e] - hold_checked[e], live && hold_expected[e]);
      stage_checked[e] = stage_count[e];
      total_checked[e] = total_count[e];
      hold_checked[e] = hold_count[e];
    end
    compare("rotator", rotator_count - rotator_checked, live && covers(edge_number, rotator_first, rotator_last));
    rotator_checked = rotator_count;

    if (!live) begin
      forget();
    end else begin
      // answers
      if (cand_valid) begin
        if (search_waiting)
          has_candidate = cand_lag != siena_pkg::NO_LAG;
        if (fine_waiting)
          rotator_last = edge_number + ((cand_lag != siena_pkg::NO_LAG) ? 1 : 0);
        search_waiting = 1'b0;
        fine_waiting = 1'b0;
      end

      // the word in the input register, for the next edge
      taken = word_valid && (word_fine ? armed : in_block);
      closing = word_fine ? (word_boundary != 0 && !word_pass_start) : word_pass_end;
      for (int w = 0; w < 8; w++)
        code_expected[w] = config_write && config_address == 8'(w);
      window_expected = (taken && !word_pass_end)
                     || (taken && !word_fine && word_pass_end && passes_done < PASSES - 1)
                     || covers(edge_number + 1, fill_first, fill_last);
      for (int e = 0; e < ENGINES; e++) begin
        total_expected[e] = covers(edge_number + 1, stage_first[e], stage_last[e]) && step[e];
        hold_expected[e] = total_expected[e] && close[e];
        if (covers(edge_number + 1, stage_first[e], stage_last[e])) begin
          step[e] = taken;
          close[e] = closing;
        end
      end

      // pass ends
      if (taken && word_pass_end && !word_fine) begin
        for (int e = 0; e < ENGINES; e++)
          if (passes_done * ENGINES + e < siena_pkg::SLICE_LAGS && (passes_done + 1) * ENGINES + e >= siena_pkg::SLICE_LAGS)
            stage_last[e] = edge_number + 4;
        passes_done++;
        if (passes_done == PASSES)
          in_block = 1'b0;
      end
      if (taken && word_pass_end && word_fine) begin
        for (int e = 0; e < 4; e++)
          stage_last[e] = edge_number + 4;
        armed = 1'b0;
      end

      // commands
      if (command_valid) begin
        case (command_op)
          siena_pkg::CMD_COARSE_BLOCK: begin
            in_block = 1'b1;
            passes_done = 0;
            fill_first = edge_number + 5;
            fill_last = edge_number + 4 + FILLS;
            for (int e = 0; e < ENGINES; e++) begin
              stage_first[e] = edge_number + 4;
              stage_last[e] = OPEN;
            end
          end
          siena_pkg::CMD_SEARCH: search_waiting = 1'b1;
          siena_pkg::CMD_FINE_FIRST, siena_pkg::CMD_FINE_NEXT: begin
            fine_waiting = 1'b1;
            rotator_first = edge_number + 2;
            rotator_last = OPEN;
            if (has_candidate) begin
              armed = 1'b1;
              fill_first = edge_number + 5;
              fill_last = edge_number + 4 + FILLS;
              for (int e = 0; e < 4; e++) begin
                stage_first[e] = edge_number + 4;
                stage_last[e] = OPEN;
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule

module history_gate_monitor (
  input logic clk,
  input logic rst_n
);

  localparam int BANKS = siena_pkg::HISTORY_WORDS / 1024;

  int unsigned row_count [BANKS];
  logic [BANKS-1:0] bank_read;

  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    int unsigned count;

    always @(posedge history.gen_bank[i].row_clk)
      count++;

    assign row_count[i] = count;
    assign bank_read[i] = history.gen_bank[i].u_ram.enable && !history.gen_bank[i].u_ram.write;
  end

  int unsigned row_checked [BANKS];
  logic [BANKS-1:0] read_before;
  logic [BANKS-1:0] read_two_before;
  longint edge_number;
  string  unit;

  initial begin
    unit = clock_gate_report::unit_of($sformatf("%m"));
    edge_number = 0;
    read_before = '0;
    read_two_before = '0;
  end

  // A reset that falls and rises between two falling edges is sampled low by no
  // check, so its fall is held for the next one.
  bit reset_seen;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // a row is clocked on the edge after its bank was read
  always @(negedge clk) begin
    bit live;

    edge_number++;
    live = rst_n && !reset_seen;
    reset_seen = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      clock_gate_report::compare(unit, $sformatf("row %0d", i), edge_number, row_count[i] - row_checked[i],
                                 live && read_two_before[i]);
      row_checked[i] = row_count[i];
    end
    read_two_before = live ? read_before : '0;
    read_before = live ? bank_read : '0;
  end

endmodule

module accumulator_gate_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] frame_blocks,
  input logic       word_valid,
  input logic [8:0] word_chip,
  input logic [3:0] word_symbol,
  input logic [3:0] word_block,
  input logic       replay_valid,
  input logic       replay_set,
  input logic       replay_tail
);

  localparam int CHIPS = siena_pkg::CHIPS;
  localparam int FIRST_TAIL = 5 * (CHIPS / 5);
  localparam logic [3:0] LAST_SYMBOL = 4'(siena_pkg::BLOCK_SYMBOLS - 1);

  int unsigned row_count [2];
  int unsigned write_count [2];
  logic [1:0] set_read;

  for (genvar s = 0; s < 2; s++) begin : gen_set
    int unsigned rows;
    int unsigned writes;
    logic [4:0] bank_read;

    always @(posedge symbol_accumulator.gen_set[s].row_clk)
      rows++;

    always @(posedge symbol_accumulator.gen_set[s].write_clk)
      writes++;

    for (genvar b = 0; b < 5; b++) begin : gen_bank
      assign bank_read[b] = symbol_accumulator.gen_set[s].gen_bank[b].u_ram.read_enable;
    end

    assign row_count[s] = rows;
    assign write_count[s] = writes;
    assign set_read[s] = (|bank_read) || (replay_valid && replay_tail && replay_set == 1'(s));
  end

  // lanes of the word at the accumulator's input: any lane of a set, and lanes that go to its banks
  logic [1:0] set_lanes;
  logic [1:0] bank_lanes;

  always_comb begin
    set_lanes = '0;
    bank_lanes = '0;
    for (int j = 0; j < 5; j++) begin
      int chip;
      bit wrap;
      bit next_block;
      bit lane_set;
      chip = int'(word_chip) + j;
      wrap = chip >= CHIPS;
      next_block = wrap && word_symbol == LAST_SYMBOL;
      lane_set = word_block[0] ^ next_block;
      if (word_valid && int'(word_block) + int'(next_block) < int'(frame_blocks)) begin
        set_lanes[lane_set] = 1'b1;
        if (wrap || chip < FIRST_TAIL)
          bank_lanes[lane_set] = 1'b1;
      end
    end
  end

  int unsigned row_checked [2];
  int unsigned write_checked [2];
  logic [1:0] read_history [2];
  logic [1:0] lane_history [5];
  logic [1:0] bank_history [5];
  longint edge_number;
  string  unit;

  initial begin
    unit = clock_gate_report::unit_of($sformatf("%m"));
    edge_number = 0;
    read_history = '{default: '0};
    lane_history = '{default: '0};
    bank_history = '{default: '0};
  end

  // A reset that falls and rises between two falling edges is sampled low by no
  // check, so its fall is held for the next one.
  bit reset_seen;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // The row is clocked on the edge after a read of its set. A lane's sum is registered on the
  // fourth edge after its word is sampled here, and the write stage is clocked once more to drop
  // the bank writes.
  always @(negedge clk) begin
    bit live;

    edge_number++;
    live = rst_n && !reset_seen;
    reset_seen = 1'b0;
    for (int s = 0; s < 2; s++) begin
      clock_gate_report::compare(unit, $sformatf("set %0d row", s), edge_number, row_count[s] - row_checked[s],
                                 live && read_history[1][s]);
      clock_gate_report::compare(unit, $sformatf("set %0d write stage", s), edge_number,
                                 write_count[s] - write_checked[s], live && (lane_history[3][s] || bank_history[4][s]));
      row_checked[s] = row_count[s];
      write_checked[s] = write_count[s];
    end
    for (int d = 4; d > 0; d--) begin
      lane_history[d] = live ? lane_history[d - 1] : '0;
      bank_history[d] = live ? bank_history[d - 1] : '0;
    end
    lane_history[0] = live ? set_lanes : '0;
    bank_history[0] = live ? bank_lanes : '0;
    read_history[1] = live ? read_history[0] : '0;
    read_history[0] = live ? set_read : '0;
  end

endmodule

bind siena_slice slice_gate_monitor #(
  .ENGINES(ENGINES)
) u_gate_monitor (
  .clk(clk),
  .rst_n(rst_sync_n),
  .word_valid(word_valid),
  .word_pass_start(word_pass_start),
  .word_pass_end(word_pass_end),
  .word_fine(word_fine),
  .word_boundary(word_boundary),
  .config_write(config_write),
  .config_address(config_address),
  .command_valid(command_valid),
  .command_op(command_op),
  .cand_valid(cand_valid),
  .cand_lag(cand_lag)
);

bind history history_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst_n(rst_n)
);

bind symbol_accumulator accumulator_gate_monitor u_gate_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .frame_blocks(frame_blocks),
  .word_valid(word_valid),
  .word_chip(word_chip),
  .word_symbol(word_symbol),
  .word_block(word_block),
  .replay_valid(replay_valid),
  .replay_set(replay_set),
  .replay_tail(replay_tail)
);

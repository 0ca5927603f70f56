// SIENA-ACQ top-level testbench
module siena_acq_tb;

  import siena_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COARSE_BLOCKS = 8'h02;
  localparam logic [7:0] REG_THRESHOLD_RATIO = 8'h03;
  localparam logic [7:0] REG_SEARCH_WINDOW = 8'h04;
  localparam logic [7:0] REG_PEAK_MIN = 8'h05;
  localparam logic [7:0] REG_DRIFT_CENTRE = 8'h06;
  localparam logic [7:0] REG_DRIFT_SPACING = 8'h07;
  localparam logic [7:0] REG_FINE_PASSES = 8'h08;
  localparam logic [7:0] REG_ADC_CONFIG = 8'h09;
  localparam logic [7:0] REG_FINE_CYCLES = 8'h10;
  localparam logic [7:0] REG_FRAME_CYCLES = 8'h11;
  localparam logic [7:0] REG_PEAK_SUM = 8'h12;
  localparam logic [7:0] REG_PEAK_LAG = 8'h13;
  localparam logic [7:0] REG_HW_INFO = 8'h14;
  localparam logic [7:0] REG_CODE0 = 8'h20;
  localparam logic [7:0] REG_CODE7 = 8'h27;

  // STATUS bits
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] PENDING = 32'h002;
  localparam logic [31:0] MISSED = 32'h100;
  localparam logic [31:0] REFUSED = 32'h200;
  localparam logic [31:0] SLICES_BUSY = 32'h0F0;
  localparam logic [31:0] FLAGS = BUSY | PENDING | MISSED | REFUSED;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // result fields
  localparam int RESULT_FOUND = 57;

  // schedule
  localparam int FINE_WORDS = 4877;
  localparam int PASS_WORDS = 102;
  localparam int CHIPS = 508;
  localparam int PASSES = siena_pkg::PASSES;
  localparam int BLOCK_SYMBOLS = siena_pkg::BLOCK_SYMBOLS;
  localparam int FINE_WINDOWS = 48;
  localparam longint SUM_LIMIT = 64'hFFFF_FFFF;
  localparam real PI = 3.14159265358979323846;

  // bench limits
  localparam int MAX_FRAMES = 16;
  localparam int MAX_REG_LINES = 256;
  localparam int EXPECT_WORDS = 12;
  localparam int ACK_TIMEOUT = 64;
  localparam int POLL_INTERVAL = 1000;
  localparam int RESULT_TIMEOUT = 80000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTED = 20;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_SPARSE} ready_policy_t;

  // pins
  logic clk;
  logic rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic trig_sof;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  siena_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .trig_sof(trig_sof),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_vin_i_p(1'b0),
    .adc_vin_i_n(1'b0),
    .adc_vin_q_p(1'b0),
    .adc_vin_q_n(1'b0)
  );

  // run state
  string test_name;
  string case_root;
  real period_ns;
  int errors;
  longint cycle;
  bit reset_seen;

  // register master
  bit request_held;
  longint release_cycle;
  longint ack_sampled_edge;
  logic [31:0] shadow [256];

  // case files
  logic [39:0] frame_regs [MAX_REG_LINES];
  logic [63:0] frame_expect [EXPECT_WORDS];

  // trigger and ADC stream
  bit adc_arm_request;
  bit transfer_trigger_request;
  bit double_trigger;
  bit trigger_next;
  bit extra_trigger_request;
  longint trigger_cycle;
  int accepted_triggers;
  int ignored_triggers;

  // result port
  ready_policy_t ready_policy;
  int ready_pulses;
  logic [15:0] ready_lfsr;
  int results_outstanding;
  int abandoned_results;
  int transfers;
  longint raise_cycle;
  longint transfer_cycle;
  logic [63:0] taken_result;

  // monitor state from the previous edge
  int edges_since_release;
  logic take_now;
  logic take_previous;
  logic take_before_previous;
  logic ack_due;
  logic valid_last;
  logic ready_last;
  logic rst_last;
  logic [63:0] data_last;

  // frame figures
  logic [31:0] fine_cycles_expected;
  int found_frames;
  logic [31:0] slices_busy_seen;

  function automatic void conclude();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d check(s) failed", test_name, errors);
    $finish;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
  endfunction

  function automatic void note(string text);
    $display("%s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // register map rules

  function automatic bit is_config(logic [7:0] addr);
    return addr == REG_CTRL || (addr >= REG_COARSE_BLOCKS && addr <= REG_ADC_CONFIG) ||
           (addr >= REG_CODE0 && addr <= REG_CODE7);
  endfunction

  function automatic logic [31:0] hw_info_value();
    return {8'd0, 8'(BLOCK_SYMBOLS), 8'(PASSES), 8'(siena_pkg::ENGINES)};
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] addr);
    case (addr)
      REG_CTRL: return 32'd1;
      REG_COARSE_BLOCKS: return 32'd4;
      REG_THRESHOLD_RATIO: return 32'd64;
      REG_SEARCH_WINDOW: return 32'd64;
      REG_DRIFT_SPACING: return 32'd64;
      REG_FINE_PASSES: return 32'd1;
      REG_ADC_CONFIG: return 32'd1;
      REG_HW_INFO: return hw_info_value();
      default: return 32'd0;
    endcase
  endfunction

  // a limit applies to the field's own bits
  function automatic logic [31:0] stored_value(logic [7:0] addr, logic [31:0] data);
    case (addr)
      REG_CTRL: return {31'd0, data[0]};
      REG_COARSE_BLOCKS: return (data[3:0] == 4'd0) ? 32'd1 : {28'd0, data[3:0]};
      REG_THRESHOLD_RATIO: return {24'd0, data[7:0]};
      REG_SEARCH_WINDOW: return (data[8:0] > 9'd507) ? 32'd507 : {23'd0, data[8:0]};
      REG_PEAK_MIN: return data;
      REG_DRIFT_CENTRE: return {16'd0, data[15:0]};
      REG_DRIFT_SPACING: return {16'd0, data[15:0]};
      REG_FINE_PASSES: begin
        if (data[2:0] == 3'd0)
          return 32'd1;
        if (data[2:0] > 3'd4)
          return 32'd4;
        return {29'd0, data[2:0]};
      end
      REG_ADC_CONFIG: return {24'd0, data[7:0]};
      REG_CODE7: return {2'd0, data[29:0]};
      default: return (addr >= REG_CODE0 && addr <= REG_CODE7) ? data : 32'd0;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int addr = 0; addr < 256; addr++)
      shadow[addr] = reset_value(8'(addr));
  endfunction

  // frame arithmetic

  function automatic longint coarse_words(int blocks);
    return (longint'(blocks) * BLOCK_SYMBOLS * CHIPS + 4) / 5;
  endfunction

  function automatic longint history_words(int blocks);
    longint words = coarse_words(blocks);
    return (words > longint'(FINE_WORDS)) ? words : longint'(FINE_WORDS);
  endfunction

  // last block complete, then its coarse passes
  function automatic longint coarse_cycles(int blocks);
    return (longint'(blocks) * BLOCK_SYMBOLS * CHIPS - 1) / 5 + PASSES * PASS_WORDS;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 10.016;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns, using %f ns", period_ns);
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  // port monitor, on values as the block samples them
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
      conclude();
    end

    // The block takes a request on an edge with reg_req high, reg_ack low and no
    // take on the edge before, from the second edge after rst_n rises, and
    // raises reg_ack on the next edge.
    if (!rst_n)
      edges_since_release = 0;
    else
      edges_since_release++;
    take_now = rst_n && edges_since_release >= 3 && reg_req && !reg_ack && !take_previous;
    ack_due = rst_n && take_before_previous;

    if (reset_seen) begin
      if (!rst_n) begin
        if (reg_ack)
          fail("reg_ack high in reset");
        if (res_valid)
          fail("res_valid high in reset");
        if (reg_rdata !== '0)
          fail($sformatf("reg_rdata %h in reset", reg_rdata));
        if (res_data !== '0)
          fail($sformatf("res_data %h in reset", res_data));
      end else begin
        if (reg_ack !== ack_due)
          fail($sformatf("reg_ack %b, expected %b from the request timing", reg_ack, ack_due));
        if (!reg_ack && reg_rdata !== '0)
          fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));

        if (rst_last) begin
          if (valid_last && !ready_last) begin
            if (!res_valid)
              fail("res_valid fell without a transfer");
            else if (res_data !== data_last)
              fail($sformatf("res_data changed while waiting: %h to %h", data_last, res_data));
          end
          if (valid_last && ready_last && res_valid)
            fail("res_valid still high after its transfer");
          if (!res_valid && res_data !== data_last)
            fail($sformatf("res_data changed while res_valid is low: %h to %h", data_last, res_data));
        end
        if (res_valid && !valid_last) begin
          raise_cycle = cycle - 1;
          if (results_outstanding <= 0)
            fail("res_valid raised with no accepted trigger outstanding");
        end
        if (res_valid && res_ready) begin
          transfers++;
          results_outstanding--;
          taken_result = res_data;
          transfer_cycle = cycle;
        end
      end
    end

    take_before_previous = rst_n && take_previous;
    take_previous = take_now;
    valid_last = res_valid;
    ready_last = res_ready;
    rst_last = rst_n;
    data_last = res_data;
  end

  // A reset may fall and rise between two edges, where no edge samples it low.
  // The monitor then starts over as if an edge had seen it.
  always @(negedge rst_n) begin
    edges_since_release = 0;
    take_previous = 1'b0;
    take_before_previous = 1'b0;
    valid_last = 1'b0;
    rst_last = 1'b0;
  end

  // Result ready, ADC stream and trigger. They change an eighth of a period after
  // the falling edge, so that a request set by the main sequence on that edge is
  // served in the same cycle.
  always @(negedge clk) begin
    #(period_ns / 8.0 * 1ns);

    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (ready_pulses > 0) begin
      res_ready = 1'b1;
      ready_pulses--;
    end else begin
      case (ready_policy)
        READY_HIGH: res_ready = 1'b1;
        READY_LOW: res_ready = 1'b0;
        READY_RANDOM: res_ready = ready_lfsr[0];
        default: res_ready = ready_lfsr[0] & ready_lfsr[3] & ready_lfsr[7];
      endcase
    end

    if (adc_enable && adc_index < ADC_DEPTH)
      adc_index++;
    trig_sof = 1'b0;
    if (trigger_next) begin
      trigger_next = 1'b0;
      trig_sof = 1'b1;
      trigger_cycle = cycle + 1;
      accepted_triggers++;
      results_outstanding++;
      if (double_trigger) begin
        double_trigger = 1'b0;
        extra_trigger_request = 1'b1;
      end
    end else if (extra_trigger_request) begin
      extra_trigger_request = 1'b0;
      trig_sof = 1'b1;
      ignored_triggers++;
    end

    // Word 0 must leave the ADC on the edge before the trigger edge, so the
    // stream restarts one cycle ahead of the accepted pulse. For a trigger on the
    // transfer edge the pulse starts a cycle early, on an edge that is still busy,
    // and res_ready rises with its second cycle.
    if (transfer_trigger_request && res_valid) begin
      transfer_trigger_request = 1'b0;
      trig_sof = 1'b1;
      ignored_triggers++;
      ready_pulses = 1;
      adc_arm_request = 1'b1;
    end
    if (adc_arm_request) begin
      adc_arm_request = 1'b0;
      adc_index = 0;
      adc_enable = 1'b1;
      trigger_next = 1'b1;
    end
  end

  // register master

  task automatic idle_register_port();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  // The request stays up until the edge that samples reg_ack high. An ack that a
  // reset clears before that edge does not count, and the request is held on.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit hold = 1'b0);
    int waited;
    if (!request_held)
      @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    rdata = '0;
    waited = 0;
    forever begin
      if (rst_n && reg_ack) begin
        rdata = reg_rdata;
        @(posedge clk);
        if (rst_n)
          break;
      end else begin
        @(posedge clk);
      end
      @(negedge clk);
      if (rst_n)
        waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
        break;
      end
    end
    @(negedge clk);
    ack_sampled_edge = cycle;
    request_held = hold;
    if (!hold)
      idle_register_port();
    if (write && rdata !== '0)
      fail($sformatf("write of address %h returned read data %h", addr, rdata));
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input bit hold = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, hold);
    if (is_config(addr) && results_outstanding == 0)
      shadow[addr] = stored_value(addr, data);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data, input bit hold = 1'b0);
    reg_access(1'b0, addr, '0, data, hold);
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected)
      fail($sformatf("%s: address %h read %h, expected %h", label, addr, data, expected));
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", label, data, expected, mask));
  endtask

  task automatic check_configuration(input string label);
    for (int addr = 0; addr < 256; addr++)
      if (is_config(8'(addr)))
        check_register(8'(addr), shadow[addr], label);
  endtask

  task automatic restore_reset_values();
    for (int addr = 0; addr < 256; addr++)
      if (is_config(8'(addr)))
        write_register(8'(addr), reset_value(8'(addr)));
    check_configuration("configuration restored");
  endtask

  task automatic check_reset_values(input string label);
    for (int addr = 0; addr < 256; addr++)
      check_register(8'(addr), reset_value(8'(addr)), label);
  endtask

  // reset

  task automatic start_reset();
    @(negedge clk);
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    abandoned_results += results_outstanding;
    results_outstanding = 0;
    adc_arm_request = 1'b0;
    transfer_trigger_request = 1'b0;
    double_trigger = 1'b0;
    trigger_next = 1'b0;
    adc_enable = 1'b0;
    fine_cycles_expected = 0;
    reset_shadow();
  endtask

  // Release on a falling edge; the caller may drive a request in the same cycle.
  task automatic end_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic apply_reset(input int cycles_low);
    start_reset();
    repeat (cycles_low)
      @(negedge clk);
    end_reset();
  endtask

  // rst_n falls three quarters into a cycle. It rises three quarters into the
  // next cycle, so that one edge sees it low, or an eighth of a period after the
  // fall, so that no edge does.
  task automatic short_reset(input bit over_edge);
    start_reset();
    if (over_edge)
      @(negedge clk);
    #((over_edge ? period_ns / 4.0 : period_ns / 8.0) * 1ns);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // case files

  // A frame is present when its expectation file opens; the folder has no other index.
  task automatic load_frame(input string run, input int frame, output bit present);
    string base;
    int handle;
    base = $sformatf("%s/%s/f%0d", case_root, run, frame);
    handle = $fopen({base, "_expect.hex"}, "r");
    present = handle != 0;
    if (!present)
      return;
    $fclose(handle);
    for (int i = 0; i < EXPECT_WORDS; i++)
      frame_expect[i] = '0;
    $readmemh({base, "_expect.hex"}, frame_expect);
    for (int i = 0; i < MAX_REG_LINES; i++)
      frame_regs[i] = '1;
    $readmemh({base, "_regs.hex"}, frame_regs);
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_words[i] = '0;
    $readmemh({base, "_adc.hex"}, adc_words);
  endtask

  task automatic load_first_frame(input string run);
    bit present;
    load_frame(run, 0, present);
    if (!present) begin
      fail($sformatf("no frame 0 in %s/%s", case_root, run));
      conclude();
    end
  endtask

  task automatic apply_frame_regs(input bit verify);
    for (int i = 0; i < MAX_REG_LINES && frame_regs[i] !== 40'hFF_FFFF_FFFF; i++)
      write_register(frame_regs[i][39:32], frame_regs[i][31:0]);
    if (verify)
      check_configuration("configuration after the frame's writes");
  endtask

  // The expectation must agree with the register settings and with itself.
  task automatic check_expectation(input int frame);
    logic [63:0] result;
    logic [31:0] best_sum;
    logic [8:0] best_lag;
    longint words;
    longint threshold;
    int first_distance;
    int first_lag;

    result = frame_expect[0];
    words = history_words(int'(shadow[REG_COARSE_BLOCKS]));
    if (frame_expect[3] != 64'(words))
      fail($sformatf("frame %0d case: F is %0d, the settings give %0d", frame, frame_expect[3], words));
    if (result[63:58] != 0)
      fail($sformatf("frame %0d case: result %h has bits above found", frame, result));
    if (result[RESULT_FOUND]) begin
      if (result[56:48] >= 9'(CHIPS))
        fail($sformatf("frame %0d case: result lag %0d out of range", frame, result[56:48]));
    end else if (result[56:32] != 0 || 64'(result[31:0]) != frame_expect[1]) begin
      fail($sformatf("frame %0d case: not-found result %h is not the peak sum %h", frame, result, frame_expect[1]));
    end

    // slice peaks
    best_sum = frame_expect[4][31:0];
    best_lag = frame_expect[4][40:32];
    for (int slice = 0; slice < 4; slice++) begin
      if (frame_expect[4 + slice][40:32] < 9'(127 * slice) || frame_expect[4 + slice][40:32] > 9'(127 * slice + 126))
        fail($sformatf("frame %0d case: slice %0d peak lag %0d outside the slice", frame, slice, frame_expect[4 + slice][40:32]));
      if (frame_expect[4 + slice][31:0] > best_sum) begin
        best_sum = frame_expect[4 + slice][31:0];
        best_lag = frame_expect[4 + slice][40:32];
      end
    end
    if (64'(best_sum) != frame_expect[1] || 64'(best_lag) != frame_expect[2])
      fail($sformatf("frame %0d case: PEAK_SUM %h and PEAK_LAG %0d do not match the slice peaks", frame, frame_expect[1], frame_expect[2]));
    if (!result[RESULT_FOUND])
      return;

    // candidates and the first path
    threshold = (64'(frame_expect[1][31:0]) * shadow[REG_THRESHOLD_RATIO][7:0]) >> 8;
    first_distance = -1;
    first_lag = 0;
    for (int slice = 0; slice < 4; slice++) begin
      int lag;
      int distance;
      lag = int'(frame_expect[8 + slice][40:32]);
      if (lag == 511) begin
        if (64'(frame_expect[4 + slice][40:32]) == frame_expect[2])
          fail($sformatf("frame %0d case: the peak's slice %0d has no candidate", frame, slice));
        continue;
      end
      distance = (int'(frame_expect[2][8:0]) - lag + CHIPS) % CHIPS;
      if (lag < 127 * slice || lag > 127 * slice + 126 || distance > int'(shadow[REG_SEARCH_WINDOW]) ||
          64'(frame_expect[8 + slice][31:0]) < threshold)
        fail($sformatf("frame %0d case: slice %0d candidate %0d with sum %h breaks the search rules",
                       frame, slice, lag, frame_expect[8 + slice][31:0]));
      if (distance > first_distance) begin
        first_distance = distance;
        first_lag = lag;
      end
    end
    if (first_distance >= 0 && ((int'(result[56:48]) - first_lag + 1 + CHIPS) % CHIPS) > 3)
      fail($sformatf("frame %0d case: result lag %0d is not within the fine lags of candidate %0d",
                     frame, result[56:48], first_lag));
  endtask

  // frames

  task automatic start_frame();
    int sent;
    sent = accepted_triggers;
    adc_arm_request = 1'b1;
    while (accepted_triggers == sent)
      @(negedge clk);
  endtask

  // STATUS is read now and then while the frame runs: BUSY must hold until the
  // result is taken, and the slices' busy bits seen are collected.
  task automatic wait_result(input string label);
    logic [31:0] status;
    int taken;
    longint start;
    taken = transfers;
    start = cycle;
    slices_busy_seen = 0;
    while (transfers == taken) begin
      @(negedge clk);
      if ((cycle - start) % POLL_INTERVAL == 0 && !res_valid) begin
        read_register(REG_STATUS, status);
        if (transfers == taken && !status[0])
          fail($sformatf("%s: STATUS %h during the frame, BUSY low", label, status));
        slices_busy_seen |= status & SLICES_BUSY;
      end
      if (cycle - start > longint'(RESULT_TIMEOUT)) begin
        fail($sformatf("%s: no result within %0d cycles", label, RESULT_TIMEOUT));
        conclude();
      end
    end
  endtask

  task automatic wait_valid(input string label);
    longint start;
    start = cycle;
    while (!res_valid) begin
      @(negedge clk);
      if (cycle - start > longint'(RESULT_TIMEOUT)) begin
        fail($sformatf("%s: res_valid not raised within %0d cycles", label, RESULT_TIMEOUT));
        conclude();
      end
    end
  endtask

  // FRAME_CYCLES against the bench's own count, and both against the schedule
  task automatic check_frame_cycles(input int frame, input bit found, input string label);
    logic [31:0] frame_cycles;
    longint measured;
    longint lowest;
    longint highest;
    int blocks;
    int passes;

    blocks = int'(shadow[REG_COARSE_BLOCKS]);
    passes = int'(shadow[REG_FINE_PASSES]);
    measured = raise_cycle - trigger_cycle;
    read_register(REG_FRAME_CYCLES, frame_cycles);
    if (64'(frame_cycles) != 64'(measured))
      fail($sformatf("%s frame %0d: FRAME_CYCLES %0d, bench measured %0d", label, frame, frame_cycles, measured));

    // A fine pass starts after the history's last write, word F - 1.
    lowest = coarse_cycles(blocks);
    if (found && history_words(blocks) - 1 > lowest)
      lowest = history_words(blocks) - 1;
    if (found)
      lowest += longint'(passes * FINE_WORDS);
    highest = lowest + 2000 + longint'(found ? passes * 1000 : 0);
    if (measured < lowest || measured > highest)
      fail($sformatf("%s frame %0d: %0d cycles from trigger to result, outside %0d to %0d",
                     label, frame, measured, lowest, highest));
  endtask

  // Checks a taken result against the frame's expectation and the cycle registers.
  task automatic check_frame(input int frame, input string label);
    bit found;

    found = frame_expect[0][RESULT_FOUND];
    note($sformatf("%s frame %0d: result %h, expected %h, %0d cycles from trigger to result",
                   label, frame, taken_result, frame_expect[0], raise_cycle - trigger_cycle));
    if (taken_result !== frame_expect[0])
      fail($sformatf("%s frame %0d: result %h, expected %h", label, frame, taken_result, frame_expect[0]));
    check_register(REG_PEAK_SUM, frame_expect[1][31:0], $sformatf("%s frame %0d PEAK_SUM", label, frame));
    check_register(REG_PEAK_LAG, {23'd0, frame_expect[2][8:0]}, $sformatf("%s frame %0d PEAK_LAG", label, frame));
    check_frame_cycles(frame, found, label);
    if (found) begin
      fine_cycles_expected = FINE_WORDS;
      found_frames++;
    end
    check_register(REG_FINE_CYCLES, fine_cycles_expected, $sformatf("%s frame %0d FINE_CYCLES", label, frame));
    check_status(32'd0, BUSY | PENDING | SLICES_BUSY, $sformatf("%s frame %0d STATUS after the result", label, frame));
  endtask

  task automatic run_frame(input string run, input int frame, input ready_policy_t policy, input bit verify);
    apply_frame_regs(verify);
    check_expectation(frame);
    ready_policy = policy;
    start_frame();
    wait_result(run);
    ready_policy = READY_HIGH;
    check_frame(frame, run);

    // Every slice works through a fine pass, with or without a candidate.
    if (frame_expect[0][RESULT_FOUND] && slices_busy_seen !== SLICES_BUSY)
      fail($sformatf("%s frame %0d: slice busy bits seen during the frame %h, expected all four",
                     run, frame, slices_busy_seen[7:4]));
  endtask

  // Runs the frames of a case folder from first_frame on; a folder without frame 0 fails.
  // With two frames or more, the first one runs again at the end, so that no state
  // may carry over from the last frame.
  task automatic run_case_folder(input string run, input int first_frame, input bit vary_ready);
    bit present;
    int frame;
    for (frame = first_frame; frame < MAX_FRAMES; frame++) begin
      load_frame(run, frame, present);
      if (!present)
        break;
      run_frame(run, frame, (vary_ready && frame[0]) ? READY_RANDOM : READY_HIGH, 1'b1);
    end
    if (frame == 0)
      fail($sformatf("no frames in %s/%s", case_root, run));
    if (frame - first_frame >= 2) begin
      load_frame(run, first_frame, present);
      run_frame(run, first_frame, READY_HIGH, 1'b1);
    end
  endtask

  // runs

  task automatic test_workload();
    logic [31:0] fine_cycles;
    bit present;
    int frame;

    found_frames = 0;
    for (frame = 0; frame < MAX_FRAMES; frame++) begin
      load_frame("workload", frame, present);
      if (!present)
        break;
      run_frame("workload", frame, READY_HIGH, 1'b0);
      if (frame == 0)
        $display("FIGURE frame_cycles %0d", raise_cycle - trigger_cycle);
    end
    if (frame == 0)
      fail($sformatf("no frames in %s/workload", case_root));
    if (frame >= 2) begin
      load_frame("workload", 0, present);
      run_frame("workload", 0, READY_HIGH, 1'b0);
    end
    read_register(REG_FINE_CYCLES, fine_cycles);
    if (found_frames == 0)
      fail("workload: no frame reached a fine pass, so FINE_CYCLES was never measured");
    else
      $display("FIGURE fine_pass_cycles %0d", fine_cycles);
  endtask

  // Stimulus for the frames of the register run: chip 300 carries 31 + 31j and every
  // other chip 1 + 1j, so with only code entry 0 set each lag sum is the sample at its own chip.
  task automatic make_register_frame();
    for (int word = 0; word < ADC_DEPTH; word++)
      for (int lane = 0; lane < 5; lane++) begin
        int sample;
        logic [5:0] value;
        sample = 5 * word + lane;
        value = (sample % CHIPS == 300) ? 6'd31 : 6'd1;
        adc_words[word][12 * lane +: 12] = {value, value};
      end
  endtask

  // not found: the result is the peak sum at lag 300
  task automatic check_register_frame(input longint blocks, input string label);
    longint peak_sum;
    peak_sum = blocks * ((2 * (31 * BLOCK_SYMBOLS) * (31 * BLOCK_SYMBOLS)) >> 8);
    note($sformatf("%s: result %h, expected %h", label, taken_result, peak_sum));
    if (taken_result !== 64'(peak_sum))
      fail($sformatf("%s: result %h, expected %h", label, taken_result, peak_sum));
    check_register(REG_PEAK_SUM, 32'(peak_sum), {label, " PEAK_SUM"});
    check_register(REG_PEAK_LAG, 32'd300, {label, " PEAK_LAG"});
    check_frame_cycles(0, 1'b0, label);
  endtask

  // bench-made frames

  function automatic int sample_part(longint sample, bit quadrature);
    logic [11:0] lane;
    if (sample < 0 || sample / 5 >= ADC_DEPTH)
      return 0;
    lane = adc_words[sample / 5][12 * (sample % 5) +: 12];
    return quadrature ? int'($signed(lane[11:6])) : int'($signed(lane[5:0]));
  endfunction

  function automatic void set_sample(longint sample, int in_phase, int quadrature);
    adc_words[sample / 5][12 * (sample % 5) +: 12] = {6'(quadrature), 6'(in_phase)};
  endfunction

  function automatic int round_away(real value);
    return (value < 0.0) ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
  endfunction

  function automatic int phasor(int index, bit sine);
    real angle;
    angle = 2.0 * PI * index / 256.0;
    return round_away(511.0 * (sine ? $sin(angle) : $cos(angle)));
  endfunction

  // Expected result of a frame whose code has entry 0 alone, at +1. The correlation
  // at lag L is then the sample at chip L, so the specification's arithmetic can be
  // followed here directly, from the lag sums to the last fine pass.
  task automatic single_tap_expectation();
    longint sums [CHIPS];
    longint power [4][4];
    longint accum_i;
    longint accum_q;
    longint peak_sum;
    longint threshold;
    longint best;
    longint words;
    longint base;
    int blocks;
    int ratio;
    int peak_lag;
    int candidate;
    int distance;
    int first_chip;
    int centre;
    int spacing;
    int step [4];
    int best_h;
    int chosen_k;
    int rotated_i;
    int rotated_q;

    blocks = int'(shadow[REG_COARSE_BLOCKS]);
    ratio = int'(shadow[REG_THRESHOLD_RATIO]);
    words = history_words(blocks);

    // coarse lag sums and the global peak
    for (int block = 0; block < blocks; block++)
      for (int lag = 0; lag < CHIPS; lag++) begin
        accum_i = 0;
        accum_q = 0;
        for (int symbol = block * BLOCK_SYMBOLS; symbol < (block + 1) * BLOCK_SYMBOLS; symbol++) begin
          accum_i += sample_part(longint'(symbol) * CHIPS + lag, 1'b0);
          accum_q += sample_part(longint'(symbol) * CHIPS + lag, 1'b1);
        end
        accum_i = (accum_i > 2047) ? 2047 : (accum_i < -2048) ? -2048 : accum_i;
        accum_q = (accum_q > 2047) ? 2047 : (accum_q < -2048) ? -2048 : accum_q;
        best = (accum_i * accum_i + accum_q * accum_q) >> 8;
        sums[lag] = (block == 0) ? best : ((sums[lag] + best > SUM_LIMIT) ? SUM_LIMIT : sums[lag] + best);
      end
    peak_lag = 0;
    for (int lag = 1; lag < CHIPS; lag++)
      if (sums[lag] > sums[peak_lag])
        peak_lag = lag;
    peak_sum = sums[peak_lag];
    for (int i = 0; i < EXPECT_WORDS; i++)
      frame_expect[i] = '0;
    frame_expect[1] = 64'(peak_sum);
    frame_expect[2] = 64'(peak_lag);
    frame_expect[3] = 64'(words);
    if (peak_sum <= longint'(shadow[REG_PEAK_MIN])) begin
      frame_expect[0] = 64'(peak_sum);
      return;
    end

    // first path: the largest distance back from the peak within the window
    threshold = (peak_sum * ratio) >> 8;
    candidate = peak_lag;
    for (int lag = 0; lag < CHIPS; lag++) begin
      distance = (peak_lag - lag + CHIPS) % CHIPS;
      if (sums[lag] >= threshold && distance <= int'(shadow[REG_SEARCH_WINDOW]) &&
          distance > (peak_lag - candidate + CHIPS) % CHIPS)
        candidate = lag;
    end

    // fine passes over the replayed words
    base = 5 * (words - FINE_WORDS);
    first_chip = int'(base % CHIPS);
    centre = int'(shadow[REG_DRIFT_CENTRE]);
    spacing = int'(shadow[REG_DRIFT_SPACING]);
    for (int pass = 0; pass < int'(shadow[REG_FINE_PASSES]); pass++) begin
      for (int h = 0; h < 4; h++)
        step[h] = (centre + (2 * h - 3) * spacing) & 16'hFFFF;
      for (int k = 0; k < 4; k++)
        for (int h = 0; h < 4; h++) begin
          int offset;
          int sum_i;
          int sum_q;
          offset = ((candidate - 1 + k + CHIPS) % CHIPS - first_chip + CHIPS) % CHIPS;
          accum_i = 0;
          accum_q = 0;
          for (int n = 0; n < FINE_WINDOWS; n++) begin
            int index;
            sum_i = sample_part(base + CHIPS * n + offset, 1'b0);
            sum_q = sample_part(base + CHIPS * n + offset, 1'b1);
            index = ((n * step[h]) & 16'hFFFF) >> 8;
            accum_i += sum_i * phasor(index, 1'b0) - sum_q * phasor(index, 1'b1);
            accum_q += sum_i * phasor(index, 1'b1) + sum_q * phasor(index, 1'b0);
          end
          rotated_i = int'(accum_i) >>> 12;
          rotated_q = int'(accum_q) >>> 12;
          power[k][h] = longint'(rotated_i) * rotated_i + longint'(rotated_q) * rotated_q;
          if (power[k][h] > SUM_LIMIT)
            power[k][h] = SUM_LIMIT;
        end
      best = -1;
      best_h = 0;
      for (int h = 0; h < 4; h++)
        for (int k = 0; k < 4; k++)
          if (power[k][h] > best) begin
            best = power[k][h];
            best_h = h;
          end
      threshold = (best * ratio) >> 8;
      chosen_k = 3;
      for (int k = 3; k >= 0; k--)
        if (power[k][best_h] >= threshold)
          chosen_k = k;
      frame_expect[0] = {6'd0, 1'b1, 9'((candidate - 1 + chosen_k + CHIPS) % CHIPS), 16'(step[best_h]),
                         32'(power[chosen_k][best_h])};
      centre = step[best_h];
      spacing = spacing >> 1;
    end
  endtask

  // A first path at first_lag that is there in the first block only, and a steady
  // path `later` chips after it turning by drift_step per symbol. With more blocks than
  // the replay holds, the coarse search picks the first path and the fine pass finds it
  // gone, so the result is the later path, on fine lag 2 or 3.
  task automatic make_fading_frame(input int first_lag, input int later, input int drift_step, input int blocks);
    longint samples;
    real angle;
    samples = 5 * (history_words(blocks) + 64);
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_words[i] = '0;
    for (longint sample = 0; sample < samples; sample++) begin
      int symbol;
      int chip;
      symbol = int'(sample / CHIPS);
      chip = int'(sample % CHIPS);
      angle = 2.0 * PI * symbol * drift_step / 65536.0;
      if (chip == first_lag && symbol < BLOCK_SYMBOLS)
        set_sample(sample, 31, -24);
      if (chip == (first_lag + later) % CHIPS)
        set_sample(sample, round_away(20.0 * $cos(angle)), round_away(20.0 * $sin(angle)));
    end
  endtask

  task automatic test_fading_paths();
    int blocks;
    blocks = 1;
    while (coarse_words(blocks) - FINE_WORDS < coarse_words(1))
      blocks++;
    restore_reset_values();
    write_register(REG_CODE0, 32'd1);
    write_register(REG_COARSE_BLOCKS, blocks);
    write_register(REG_THRESHOLD_RATIO, 32'd16);
    for (int slice = 0; slice < 4; slice++) begin
      write_register(REG_FINE_PASSES, slice[0] ? 32'd2 : 32'd1);
      write_register(REG_DRIFT_CENTRE, slice[0] ? 32'hFF00 : 32'd0);
      make_fading_frame(127 * slice + 60, slice[0] ? 1 : 2, slice[0] ? 300 : -150, blocks);
      single_tap_expectation();
      start_frame();
      wait_result("fading first path");
      check_frame(4 + slice, "fading first path");
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    int sent;

    // a request in the first cycle after reset
    start_reset();
    repeat (4)
      @(negedge clk);
    end_reset();
    request_held = 1'b1;
    read_register(REG_CTRL, data);
    if (data !== 32'd1)
      fail($sformatf("read in the first cycle after reset: CTRL %h", data));

    // reset values and unmapped reads
    check_reset_values("reset value");
    if (siena_pkg::ENGINES < 12 || siena_pkg::ENGINES > 20)
      fail($sformatf("ENGINES %0d outside 12 to 20", siena_pkg::ENGINES));

    // every configuration register written and read back
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    for (int addr = 0; addr < 256; addr++) begin
      if (!is_config(8'(addr)))
        continue;
      for (int p = 0; p < 4; p++) begin
        write_register(8'(addr), patterns[p] ^ 32'(addr));
        check_register(8'(addr), shadow[addr], "write and read back");
      end
    end

    // limits on the field's bits
    for (int value = 0; value < 18; value++) begin
      write_register(REG_COARSE_BLOCKS, 32'hFFFF_FF00 | value);
      check_register(REG_COARSE_BLOCKS, shadow[REG_COARSE_BLOCKS], "COARSE_BLOCKS limit");
    end
    for (int value = 0; value < 10; value++) begin
      write_register(REG_FINE_PASSES, 32'hFFFF_FF00 | value);
      check_register(REG_FINE_PASSES, shadow[REG_FINE_PASSES], "FINE_PASSES limit");
    end
    for (int value = 504; value < 516; value++) begin
      write_register(REG_SEARCH_WINDOW, value);
      check_register(REG_SEARCH_WINDOW, shadow[REG_SEARCH_WINDOW], "SEARCH_WINDOW limit");
    end
    write_register(REG_SEARCH_WINDOW, 32'hFFFF_FC01);
    check_register(REG_SEARCH_WINDOW, 32'd1, "SEARCH_WINDOW bits above the field");
    write_register(REG_SEARCH_WINDOW, 32'd0);
    check_register(REG_SEARCH_WINDOW, 32'd0, "SEARCH_WINDOW zero");

    // read-only and unmapped addresses ignore writes
    for (int addr = 0; addr < 256; addr++)
      if (!is_config(8'(addr)))
        write_register(8'(addr), 32'hFFFF_FFFF);
    for (int addr = 0; addr < 256; addr++)
      check_register(8'(addr), is_config(8'(addr)) ? shadow[addr] : reset_value(8'(addr)),
                     "after writes to read-only and unmapped addresses");

    // request held high across acks
    write_register(REG_PEAK_MIN, 32'h1234_5678, 1'b1);
    read_register(REG_HW_INFO, data, 1'b1);
    if (data !== hw_info_value())
      fail($sformatf("held request: HW_INFO %h", data));
    read_register(REG_PEAK_MIN, data, 1'b1);
    if (data !== 32'h1234_5678)
      fail($sformatf("held request: PEAK_MIN %h", data));
    write_register(REG_DRIFT_CENTRE, 32'h0000_0101, 1'b1);
    write_register(REG_DRIFT_CENTRE, 32'h0000_0202, 1'b1);
    read_register(REG_DRIFT_CENTRE, data, 1'b1);
    if (data !== 32'h0000_0202)
      fail($sformatf("held request: DRIFT_CENTRE %h", data));
    for (int addr = 0; addr < 24; addr++) begin
      read_register(8'(addr), data, 1'b1);
      if (data !== (is_config(8'(addr)) ? shadow[addr] : reset_value(8'(addr))))
        fail($sformatf("held request: address %h read %h", addr, data));
    end
    read_register(REG_CTRL, data);

    // back to reset values for the frames
    restore_reset_values();

    // trigger ignored while disabled
    write_register(REG_CTRL, 32'd0);
    extra_trigger_request = 1'b1;
    repeat (300)
      @(negedge clk);
    check_status(32'd0, ALL, "trigger with ENABLE low");
    write_register(REG_CTRL, 32'd1);

    // frame with the ADC output disabled: every lag sum is 0, so the peak is lag 0
    make_register_frame();
    write_register(REG_COARSE_BLOCKS, 32'd1);
    write_register(REG_CODE0, 32'd1);
    write_register(REG_PEAK_MIN, 32'hFFFF_FFFF);
    write_register(REG_ADC_CONFIG, 32'd0);
    ready_policy = READY_LOW;
    start_frame();
    repeat (10)
      @(negedge clk);
    check_status(BUSY, FLAGS, "busy after the trigger");

    // refused writes while busy
    for (int addr = 0; addr < 256; addr++)
      if (is_config(8'(addr)))
        write_register(8'(addr), ~shadow[addr]);
    check_configuration("refused writes while busy");
    check_status(BUSY | REFUSED, FLAGS, "WRITE_REFUSED after refused writes");

    // retrigger while busy and W1C
    extra_trigger_request = 1'b1;
    repeat (4)
      @(negedge clk);
    check_status(BUSY | MISSED | REFUSED, FLAGS, "TRIG_MISSED after a trigger while busy");
    write_register(REG_STATUS, ~(MISSED | REFUSED));
    check_status(BUSY | MISSED | REFUSED, FLAGS, "STATUS write of zero to the flags");
    write_register(REG_STATUS, MISSED);
    check_status(BUSY | REFUSED, FLAGS, "TRIG_MISSED cleared");
    write_register(REG_STATUS, REFUSED);
    check_status(BUSY, FLAGS, "WRITE_REFUSED cleared");

    // result held back, then taken
    wait_valid("register frame, ADC disabled");
    repeat (20)
      @(negedge clk);
    check_status(BUSY | PENDING, FLAGS, "result pending");
    ready_policy = READY_HIGH;
    wait_result("register frame, ADC disabled");
    note($sformatf("register frame, ADC disabled: result %h", taken_result));
    if (taken_result !== 64'd0)
      fail($sformatf("frame with the ADC disabled: result %h, expected 0", taken_result));
    check_register(REG_PEAK_SUM, 32'd0, "ADC disabled PEAK_SUM");
    check_register(REG_PEAK_LAG, 32'd0, "ADC disabled PEAK_LAG");
    check_frame_cycles(0, 1'b0, "ADC disabled");
    check_register(REG_FINE_CYCLES, 32'd0, "FINE_CYCLES with no fine pass");
    check_status(32'd0, ALL, "STATUS after the result");

    // With the ADC on, a write acknowledged on the trigger edge is applied. Writes
    // refused during the frame would change the result if they reached the slices.
    write_register(REG_ADC_CONFIG, 32'd1);
    sent = accepted_triggers;
    adc_arm_request = 1'b1;
    request_held = 1'b1;
    write_register(REG_COARSE_BLOCKS, 32'd2);
    shadow[REG_COARSE_BLOCKS] = 32'd2;
    if (accepted_triggers != sent + 1 || ack_sampled_edge - 1 != trigger_cycle)
      fail($sformatf("write acknowledged on the trigger edge: trigger at %0d, reg_ack raised at %0d",
                     trigger_cycle, ack_sampled_edge - 1));
    write_register(REG_CODE0, 32'd0);
    write_register(REG_PEAK_MIN, 32'd0);
    write_register(REG_COARSE_BLOCKS, 32'd15);
    write_register(REG_ADC_CONFIG, 32'd0);
    wait_result("register frame, write on the trigger edge");
    check_register_frame(2, "register frame, write on the trigger edge");
    check_status(REFUSED, FLAGS, "after writes refused in the frame");
    write_register(REG_STATUS, REFUSED);
    check_configuration("after the frame with the ADC on");

    // a write taken on the trigger edge is refused
    sent = accepted_triggers;
    adc_arm_request = 1'b1;
    write_register(REG_COARSE_BLOCKS, 32'd3);
    if (accepted_triggers != sent + 1 || ack_sampled_edge - 2 != trigger_cycle)
      fail($sformatf("write taken on the trigger edge: trigger at %0d, taken at %0d",
                     trigger_cycle, ack_sampled_edge - 2));
    wait_result("register frame, write taken on the trigger edge");
    check_register_frame(2, "register frame, write taken on the trigger edge");
    check_status(REFUSED, FLAGS, "after a write taken on the trigger edge");
    write_register(REG_STATUS, REFUSED);
    check_configuration("after the write taken on the trigger edge");

    // the same for a code word, which the slices hold
    sent = accepted_triggers;
    adc_arm_request = 1'b1;
    write_register(REG_CODE0, 32'd0);
    if (accepted_triggers != sent + 1 || ack_sampled_edge - 2 != trigger_cycle)
      fail($sformatf("code write taken on the trigger edge: trigger at %0d, taken at %0d",
                     trigger_cycle, ack_sampled_edge - 2));
    wait_result("register frame, code write taken on the trigger edge");
    check_register_frame(2, "register frame, code write taken on the trigger edge");
    check_status(REFUSED, FLAGS, "after a code write taken on the trigger edge");
    write_register(REG_STATUS, REFUSED);
    check_configuration("after the code write taken on the trigger edge");

    // the case frames start from the reset values
    restore_reset_values();
    run_case_folder("registers", 0, 1'b0);
  endtask

  task automatic test_backpressure();
    bit present;
    logic [31:0] ratio;
    longint raised;
    int taken;

    load_first_frame("backpressure");
    apply_frame_regs(1'b1);
    check_expectation(0);
    ready_policy = READY_LOW;
    start_frame();
    wait_valid("backpressure");
    raised = cycle;

    // held for a long time: busy, pending, writes refused, triggers missed
    check_status(BUSY | PENDING, FLAGS, "result pending under backpressure");
    ratio = shadow[REG_THRESHOLD_RATIO];
    write_register(REG_THRESHOLD_RATIO, ratio ^ 32'h55);
    check_register(REG_THRESHOLD_RATIO, ratio, "write while the result waits");
    extra_trigger_request = 1'b1;
    while (cycle - raised < 3000)
      @(negedge clk);
    check_status(FLAGS, FLAGS, "after a trigger while the result waits");
    write_register(REG_STATUS, MISSED | REFUSED);

    // ready for one cycle only
    taken = transfers;
    ready_pulses = 1;
    repeat (400)
      @(negedge clk);
    if (transfers != taken + 1)
      fail($sformatf("one cycle of res_ready gave %0d transfers", transfers - taken));
    if (res_valid)
      fail("res_valid still high after the transfer");
    ready_policy = READY_HIGH;
    check_frame(0, "backpressure");

    // sparse ready on every frame of the folder, frame 0 again first
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      load_frame("backpressure", frame, present);
      if (!present)
        break;
      run_frame("backpressure", frame, READY_SPARSE, 1'b1);
    end
  endtask

  task automatic test_retrigger();
    logic [31:0] data;
    logic [63:0] expected;
    longint coarse;
    longint started;

    load_first_frame("retrigger");
    apply_frame_regs(1'b1);
    check_expectation(0);
    expected = frame_expect[0];
    coarse = coarse_cycles(int'(shadow[REG_COARSE_BLOCKS]));

    // a two-cycle pulse: the second edge is already busy
    ready_policy = READY_LOW;
    double_trigger = 1'b1;
    start_frame();
    started = cycle;
    repeat (4)
      @(negedge clk);
    check_status(BUSY | MISSED, BUSY | PENDING | MISSED, "TRIG_MISSED after a two-cycle pulse");
    write_register(REG_STATUS, MISSED);
    check_status(BUSY, BUSY | PENDING | MISSED, "TRIG_MISSED cleared");

    // triggers early and late in the coarse phase and in the fine phase
    repeat (200)
      @(negedge clk);
    extra_trigger_request = 1'b1;
    repeat (4)
      @(negedge clk);
    check_status(BUSY | MISSED, BUSY | PENDING | MISSED, "TRIG_MISSED in the coarse phase");
    write_register(REG_STATUS, MISSED);
    while (cycle - started < coarse - 50 && !res_valid)
      @(negedge clk);
    extra_trigger_request = 1'b1;
    while (cycle - started < coarse + 2000 && !res_valid)
      @(negedge clk);
    extra_trigger_request = 1'b1;
    repeat (4)
      @(negedge clk);
    check_status(MISSED, MISSED, "TRIG_MISSED later in the frame");

    // one while the result waits
    wait_valid("retrigger");
    extra_trigger_request = 1'b1;
    read_register(REG_FRAME_CYCLES, data);
    if (64'(data) != raise_cycle - trigger_cycle)
      fail($sformatf("retrigger: FRAME_CYCLES %0d, bench measured %0d", data, raise_cycle - trigger_cycle));
    check_register(REG_PEAK_SUM, frame_expect[1][31:0], "retrigger PEAK_SUM");
    check_register(REG_PEAK_LAG, {23'd0, frame_expect[2][8:0]}, "retrigger PEAK_LAG");
    check_status(BUSY | PENDING | MISSED, BUSY | PENDING | MISSED, "TRIG_MISSED with the result pending");
    write_register(REG_STATUS, MISSED);

    // triggers on the edge before the transfer (missed) and on the transfer edge (accepted)
    transfer_trigger_request = 1'b1;
    wait_result("retrigger");
    ready_policy = READY_HIGH;
    note($sformatf("retrigger frame 0 with ignored triggers: result %h, expected %h", taken_result, expected));
    if (taken_result !== expected)
      fail($sformatf("retrigger frame 0: result %h, expected %h", taken_result, expected));
    if (accepted_triggers != 2 || trigger_cycle != transfer_cycle)
      fail($sformatf("retrigger: trigger at %0d, transfer at %0d", trigger_cycle, transfer_cycle));
    check_status(BUSY | MISSED, BUSY | PENDING | MISSED, "after triggers on the edges before and at the transfer");
    write_register(REG_STATUS, MISSED);

    // the frame started on the transfer edge
    wait_result("retrigger, second frame");
    check_frame(0, "retrigger, second frame");
    check_status(32'd0, FLAGS, "STATUS after the retrigger frames");

    run_case_folder("retrigger", 1, 1'b0);
  endtask

  task automatic test_reset();
    logic [31:0] data;
    longint coarse;
    longint started;
    longint write_cycle;
    bit found;
    bit present;

    // The first frame is only ever cut by a reset, so its expectation is not compared.
    load_first_frame("reset");

    // mid-frame in the coarse phase
    apply_frame_regs(1'b1);
    check_expectation(0);
    coarse = coarse_cycles(int'(shadow[REG_COARSE_BLOCKS]));
    found = frame_expect[0][RESULT_FOUND];
    start_frame();
    repeat (int'(coarse / 2))
      @(negedge clk);
    start_reset();
    ready_policy = READY_HIGH;
    extra_trigger_request = 1'b1;
    repeat (6)
      @(negedge clk);
    end_reset();
    request_held = 1'b1;
    read_register(REG_COARSE_BLOCKS, data);
    if (data !== 32'd4)
      fail($sformatf("read in the first cycle after reset: COARSE_BLOCKS %h", data));
    check_reset_values("reset value after a reset in the coarse phase");

    // mid-frame in the fine phase, or just before the result
    apply_frame_regs(1'b1);
    start_frame();
    started = cycle;
    while (cycle - started < coarse + (found ? 2000 : -20) && !res_valid)
      @(negedge clk);
    if (res_valid)
      fail("reset: result came before the reset point");
    apply_reset(3);
    check_reset_values("reset value after a reset in the fine phase");

    // with the result pending
    apply_frame_regs(1'b1);
    ready_policy = READY_LOW;
    start_frame();
    wait_valid("reset, result pending");
    repeat (5)
      @(negedge clk);
    apply_reset(2);
    ready_policy = READY_HIGH;
    repeat (200)
      @(negedge clk);
    check_reset_values("reset value after a reset with the result pending");

    // in mid-register-access, at each offset from the request
    for (int offset = 0; offset < 4; offset++) begin
      fork
        write_register(REG_THRESHOLD_RATIO, 32'h55 + offset);
        begin
          @(negedge clk);
          repeat (offset)
            @(negedge clk);
          apply_reset(3);
        end
      join
      write_cycle = ack_sampled_edge;
      read_register(REG_THRESHOLD_RATIO, data);
      if (data !== ((write_cycle > release_cycle) ? 32'h55 + offset : 32'd64))
        fail($sformatf("write %0d cycles before reset: THRESHOLD_RATIO %h, write completed at %0d, reset released at %0d",
                       offset, data, write_cycle, release_cycle));
      note($sformatf("write %0d cycles before reset completed %0s the reset", offset,
                     (write_cycle > release_cycle) ? "after" : "before"));
    end

    // a request held through reset is served once, on the third edge after release
    fork
      read_register(REG_HW_INFO, data);
      apply_reset(5);
    join
    if (data !== hw_info_value())
      fail($sformatf("read held through reset: HW_INFO %h", data));

    // A trigger pulse over the first three edges after release starts a frame on the
    // third. With the code at reset every lag sum is 0, so the result is 0.
    apply_reset(4);
    extra_trigger_request = 1'b1;
    @(negedge clk);
    extra_trigger_request = 1'b1;
    adc_arm_request = 1'b1;
    wait_result("frame triggered right after reset");
    note($sformatf("frame triggered right after reset: result %h", taken_result));
    if (trigger_cycle != release_cycle + 3)
      fail($sformatf("trigger after reset counted at %0d, release before edge %0d", trigger_cycle, release_cycle + 1));
    if (taken_result !== 64'd0)
      fail($sformatf("frame triggered right after reset: result %h, expected 0", taken_result));
    check_register(REG_PEAK_SUM, 32'd0, "frame triggered right after reset PEAK_SUM");
    check_register(REG_PEAK_LAG, 32'd0, "frame triggered right after reset PEAK_LAG");
    check_frame_cycles(0, 1'b0, "frame triggered right after reset");
    check_status(32'd0, ALL, "STATUS after the frame triggered right after reset");

    // then a full frame passes, the folder's second frame where there is one
    load_frame("reset", 1, present);
    if (!present)
      load_first_frame("reset");
    apply_reset(4);
    request_held = 1'b1;
    run_frame("reset", present ? 1 : 0, READY_HIGH, 1'b1);

    // Resets over one edge or none, with scan_mode at 0 and at 1, each in a
    // coarse replay of block 0 and in a fine pass, then a full frame.
    for (int kind = 0; kind < 4; kind++) begin
      bit over_edge;
      bit scan;
      string label;

      over_edge = kind[0];
      scan = kind[1];
      label = {over_edge ? "reset over one edge" : "reset between two edges", scan ? " in scan mode" : ""};

      for (int cut = 0; cut < 2; cut++) begin
        longint point;

        load_first_frame("reset");
        apply_frame_regs(1'b0);
        coarse = coarse_cycles(int'(shadow[REG_COARSE_BLOCKS]));
        point = cut ? coarse + FINE_WORDS / 2 : coarse_words(1) + PASSES * PASS_WORDS / 2;
        start_frame();
        while (cycle - trigger_cycle < point && !res_valid)
          @(negedge clk);
        if (res_valid)
          fail($sformatf("%s: result came before the reset point", label));
        scan_mode = scan;
        short_reset(over_edge);

        // Bypassed synchronizers release the logic on edge A, so the first access
        // waits until the synchronizers have refilled and scan_mode is back at 0.
        if (scan) begin
          repeat (4)
            @(negedge clk);
          scan_mode = 1'b0;
        end else begin
          request_held = 1'b1;
        end
        check_status(32'd0, ALL, $sformatf("STATUS in the first access after a %s in %0s", label,
                                          cut ? "a fine pass" : "a coarse replay"));
      end

      load_frame("reset", 1, present);
      if (!present)
        load_first_frame("reset");
      run_frame("reset", present ? 1 : 0, READY_HIGH, 1'b1);
    end
  endtask

  // main sequence
  initial begin
    // rst_n starts high and falls 1 ns later, before the first clock edge. A start
    // that is already low has no falling edge, so no asynchronous reset would act
    // until that clock edge.
    rst_n = 1'b1;
    fork
      #1ns rst_n = 1'b0;
    join_none
    trig_sof = 1'b0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    errors = 0;
    cycle = 0;
    reset_seen = 1'b0;
    request_held = 1'b0;
    release_cycle = 0;
    ack_sampled_edge = 0;
    adc_arm_request = 1'b0;
    transfer_trigger_request = 1'b0;
    double_trigger = 1'b0;
    trigger_next = 1'b0;
    extra_trigger_request = 1'b0;
    trigger_cycle = 0;
    accepted_triggers = 0;
    ignored_triggers = 0;
    ready_policy = READY_HIGH;
    ready_pulses = 0;
    ready_lfsr = 16'hACE1;
    results_outstanding = 0;
    abandoned_results = 0;
    transfers = 0;
    raise_cycle = 0;
    transfer_cycle = 0;
    taken_result = '0;
    edges_since_release = 0;
    take_now = 1'b0;
    take_previous = 1'b0;
    take_before_previous = 1'b0;
    ack_due = 1'b0;
    valid_last = 1'b0;
    ready_last = 1'b0;
    rst_last = 1'b0;
    data_last = '0;
    fine_cycles_expected = 0;
    found_frames = 0;
    slices_busy_seen = 0;
    adc_index = 0;
    adc_enable = 1'b0;
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_words[i] = '0;
    reset_shadow();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";

    apply_reset(5);
    repeat (3)
      @(negedge clk);
    $display("test %s, period %f ns, ENGINES %0d", test_name, period_ns, siena_pkg::ENGINES);

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "retrigger": test_retrigger();
      "reset": test_reset();
      "later_path": begin
        run_case_folder(test_name, 0, 1'b1);
        test_fading_paths();
      end
      "boundary", "wrap", "full_scale", "phases", "no_signal", "skirt":
        run_case_folder(test_name, 0, 1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // no stray result may follow
    ready_policy = READY_HIGH;
    repeat (200)
      @(negedge clk);
    if (results_outstanding != 0)
      fail($sformatf("%0d accepted trigger(s) without a result", results_outstanding));
    if (transfers + abandoned_results != accepted_triggers)
      fail($sformatf("%0d transfers and %0d results lost to reset for %0d accepted triggers",
                     transfers, abandoned_results, accepted_triggers));
    note($sformatf("%0d frames, %0d ignored triggers", accepted_triggers, ignored_triggers));
    conclude();
  end

endmodule

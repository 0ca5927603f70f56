// Correlator slice: input registers, engines and the units around them
module siena_slice #(
  parameter int ENGINES = siena_pkg::ENGINES
) (
  input  logic         clk,
  input  logic         rst_n,

  // broadcast
  input  logic         bc_valid,
  input  logic [119:0] bc_data,
  input  logic [8:0]   bc_chip,
  input  logic         bc_pass_start,
  input  logic         bc_pass_end,
  input  logic         bc_mode,
  input  logic [4:0]   bc_boundary,

  // configuration
  input  logic         cfg_select,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  // commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [31:0]  cmd_arg,

  // candidate
  output logic         cand_valid,
  output logic [8:0]   cand_lag,
  output logic [15:0]  cand_drift,
  output logic [31:0]  cand_mag,
  output logic         cand_busy,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  // chains are stitched in the flow
  assign scan_out = 4'b0000;

  // input registers
  logic         word_valid;
  logic [119:0] word_data;
  logic [8:0]   word_chip;
  logic         word_pass_start;
  logic         word_pass_end;
  logic         word_fine;
  logic [4:0]   word_boundary;
  logic         config_write;
  logic [7:0]   config_address;
  logic [31:0]  config_data;
  logic         command_valid;
  logic [2:0]   command_op;
  logic [31:0]  command_arg;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_chip <= '0;
      word_pass_start <= 1'b0;
      word_pass_end <= 1'b0;
      word_fine <= 1'b0;
      word_boundary <= '0;
      config_write <= 1'b0;
      config_address <= '0;
      config_data <= '0;
      command_valid <= 1'b0;
      command_op <= '0;
      command_arg <= '0;
    end else begin
      word_valid <= bc_valid;
      word_data <= bc_data;
      word_chip <= bc_chip;
      word_pass_start <= bc_pass_start;
      word_pass_end <= bc_pass_end;
      word_fine <= bc_mode;
      word_boundary <= bc_boundary;
      config_write <= cfg_select && cfg_write;
      config_address <= cfg_addr;
      config_data <= cfg_wdata;
      command_valid <= cmd_valid;
      command_op <= cmd_op;
      command_arg <= cmd_arg;
    end
  end

  // control
  logic                 code_write;
  logic                 window_load;
  logic [8:0]           window_position;
  logic                 window_shift;
  logic                 window_jump;
  logic                 window_loading;
  logic [15:0]          lane_select;
  logic [2*ENGINES-1:0] code_first;
  logic [2*ENGINES-1:0] code_second;
  logic [ENGINES-1:0]   engine_enable;
  logic [3:0]           first_low;
  logic                 second_low;
  logic                 word_step;
  logic                 word_restart;
  logic                 word_close;
  logic [40*ENGINES-1:0] holds;

  logic                 pass_ready;
  logic [6:0]           pass_index;
  logic [4:0]           pass_count;
  logic                 first_block;
  logic                 block_start;
  logic                 updating;
  logic [6:0]           peak_index;
  logic [31:0]          peak_sum;
  logic                 search_start;
  logic [31:0]          threshold;
  logic [8:0]           peak_lag;
  logic [8:0]           search_window;
  logic [8:0]           lag_base;
  logic                 search_done;
  logic                 search_found;
  logic [6:0]           search_index;
  logic [31:0]          search_sum;
  logic                 fine_start;
  logic [7:0]           ratio;
  logic                 fine_done;
  logic [1:0]           fine_lag;
  logic [1:0]           fine_hypothesis;
  logic [31:0]          fine_power;

  logic                 rotator_enable;
  logic                 rotator_setup;
  logic                 use_config;
  logic [15:0]          drift_centre;
  logic [15:0]          drift_spacing;
  logic                 drift_update;
  logic                 window_ready;
  logic                 window_last;
  logic                 rotator_busy;
  logic                 rotator_done;
  logic [63:0]          steps;

  logic                 sum_request;
  logic                 sum_write;
  logic [7:0]           sum_address;
  logic [31:0]          sum_write_data;
  logic                 rotator_request;
  logic                 rotator_write;
  logic [7:0]           rotator_address;
  logic [31:0]          rotator_write_data;
  logic [31:0]          read_data;

  slice_control #(
    .ENGINES(ENGINES)
  ) u_control (
    .clk(clk),
    .rst_n(rst_sync_n),
    .word_valid(word_valid),
    .word_pass_start(word_pass_start),
    .word_pass_end(word_pass_end),
    .word_fine(word_fine),
    .word_boundary(word_boundary),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .command_valid(command_valid),
    .command_op(command_op),
    .command_arg(command_arg),
    .code_write(code_write),
    .window_load(window_load),
    .window_position(window_position),
    .window_shift(window_shift),
    .window_jump(window_jump),
    .window_loading(window_loading),
    .lane_select(lane_select),
    .engine_enable(engine_enable),
    .first_low(first_low),
    .second_low(second_low),
    .word_step(word_step),
    .word_restart(word_restart),
    .word_close(word_close),
    .pass_ready(pass_ready),
    .pass_index(pass_index),
    .pass_count(pass_count),
    .first_block(first_block),
    .block_start(block_start),
    .updating(updating),
    .peak_index(peak_index),
    .peak_sum(peak_sum),
    .search_start(search_start),
    .threshold(threshold),
    .peak_lag(peak_lag),
    .search_window(search_window),
    .lag_base(lag_base),
    .search_done(search_done),
    .search_found(search_found),
    .search_index(search_index),
    .search_sum(search_sum),
    .fine_start(fine_start),
    .ratio(ratio),
    .fine_done(fine_done),
    .fine_lag(fine_lag),
    .fine_hypothesis(fine_hypothesis),
    .fine_power(fine_power),
    .rotator_enable(rotator_enable),
    .rotator_setup(rotator_setup),
    .use_config(use_config),
    .drift_centre(drift_centre),
    .drift_spacing(drift_spacing),
    .drift_update(drift_update),
    .window_ready(window_ready),
    .window_last(window_last),
    .rotator_done(rotator_done),
    .steps(steps),
    .cand_valid(cand_valid),
    .cand_lag(cand_lag),
    .cand_drift(cand_drift),
    .cand_mag(cand_mag),
    .cand_busy(cand_busy)
  );

  // the window must be in place before the first word of a pass
  assert property (@(posedge clk) disable iff (!rst_sync_n) !((window_shift || window_jump) && window_loading));

  // coarse passes start at chip 0
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(word_valid && word_pass_start && !word_fine) || word_chip == 9'd0);

  code_window #(
    .ENGINES(ENGINES)
  ) u_code (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .code_write(code_write),
    .code_word(config_address[2:0]),
    .code_data(config_data),
    .load(window_load),
    .load_position(window_position),
    .shift(window_shift),
    .jump(window_jump),
    .loading(window_loading),
    .code_first(code_first),
    .code_second(code_second),
    .lane_select(lane_select)
  );

  // samples of each group's first code lane
  logic [23:0] group_sample [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_sample[g] = '0;
      for (int l = 0; l < 4; l++) begin
        group_sample[g] = group_sample[g] | (lane_select[4*g + l] ? word_data[24*l +: 24] : 24'd0);
      end
    end
  end

  // lanes 0 and 4 are the only pair that can both meet code chips
  logic [25:0] pair_sum;
  logic [25:0] pair_difference;

  assign pair_sum[12:0] = 13'(signed'(word_data[11:0])) + 13'(signed'(word_data[107:96]));
  assign pair_sum[25:13] = 13'(signed'(word_data[23:12])) + 13'(signed'(word_data[119:108]));
  assign pair_difference[12:0] = 13'(signed'(word_data[11:0])) - 13'(signed'(word_data[107:96]));
  assign pair_difference[25:13] = 13'(signed'(word_data[23:12])) - 13'(signed'(word_data[119:108]));

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    lag_engine #(
      .FINE(e < 4)
    ) u_engine (
      .clk(clk),
      .rst_n(rst_sync_n),
      .scan_en(scan_en),
      .enable(engine_enable[e]),
      .sample_first(group_sample[e % 4]),
      .sample_second(word_data[96 +: 24]),
      .pair_sum(pair_sum),
      .pair_difference(pair_difference),
      .code_first(code_first[2*e +: 2]),
      .code_second(code_second[2*e +: 2]),
      .first_low(first_low[e % 4]),
      .second_low(second_low),
      .word_step(word_step),
      .word_restart(word_restart),
      .word_close(word_close),
      .hold_i(holds[40*e +: 20]),
      .hold_q(holds[40*e + 20 +: 20])
    );
  end

  symbol_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .enable(rotator_enable),
    .setup(rotator_setup),
    .use_config(use_config),
    .config_centre(drift_centre),
    .config_spacing(drift_spacing),
    .drift_update(drift_update),
    .drift_best(fine_hypothesis),
    .steps(steps),
    .window_ready(window_ready),
    .window_last(window_last),
    .holds(holds[159:0]),
    .busy(rotator_busy),
    .done(rotator_done),
    .ram_request(rotator_request),
    .ram_write(rotator_write),
    .ram_address(rotator_address),
    .ram_write_data(rotator_write_data),
    .ram_read_data(read_data)
  );

  lag_sum_unit #(
    .ENGINES(ENGINES)
  ) u_lag_sum (
    .clk(clk),
    .rst_n(rst_sync_n),
    .holds(holds),
    .pass_ready(pass_ready),
    .pass_index(pass_index),
    .pass_count(pass_count),
    .first_block(first_block),
    .block_start(block_start),
    .updating(updating),
    .peak_index(peak_index),
    .peak_sum(peak_sum),
    .search_start(search_start),
    .threshold(threshold),
    .peak_lag(peak_lag),
    .window(search_window),
    .lag_base(lag_base),
    .search_done(search_done),
    .search_found(search_found),
    .search_index(search_index),
    .search_sum(search_sum),
    .fine_start(fine_start),
    .ratio(ratio),
    .fine_done(fine_done),
    .fine_lag(fine_lag),
    .fine_hypothesis(fine_hypothesis),
    .fine_power(fine_power),
    .ram_request(sum_request),
    .ram_write(sum_write),
    .ram_address(sum_address),
    .ram_write_data(sum_write_data),
    .ram_read_data(read_data)
  );

  // the lag sum unit never works while the rotator does
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(rotator_busy && (pass_ready || search_start)));

  slice_ram u_ram (
    .clk(clk),
    .rst_n(rst_sync_n),
    .sum_request(sum_request),
    .sum_write(sum_write),
    .sum_address(sum_address),
    .sum_write_data(sum_write_data),
    .rotator_request(rotator_request),
    .rotator_write(rotator_write),
    .rotator_address(rotator_address),
    .rotator_write_data(rotator_write_data),
    .read_data(read_data)
  );

endmodule

// Slice control: commands, pass sequencing and the candidate port.
// A coarse block arms the engines for its passes; the code window is filled before the first pass
// and jumps between passes, and each pass end hands the held sums to the lag sum unit. A fine
// command fills the window for the candidate's four lags, starts the rotator and answers once the
// lag sum unit has chosen the drift and lag.
module slice_control #(
  parameter int ENGINES = siena_pkg::ENGINES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // input registers
  input  logic                 word_valid,
  input  logic                 word_pass_start,
  input  logic                 word_pass_end,
  input  logic                 word_fine,
  input  logic [4:0]           word_boundary,
  input  logic                 config_write,
  input  logic [7:0]           config_address,
  input  logic [31:0]          config_data,
  input  logic                 command_valid,
  input  logic [2:0]           command_op,
  input  logic [31:0]          command_arg,

  // code window
  output logic                 code_write,
  output logic                 window_load,
  output logic [8:0]           window_position,
  output logic                 window_shift,
  output logic                 window_jump,
  input  logic                 window_loading,
  input  logic [15:0]          lane_select,

  // engines
  output logic [ENGINES-1:0]   engine_enable,
  output logic [3:0]           first_low,
  output logic                 second_low,
  output logic                 word_step,
  output logic                 word_restart,
  output logic                 word_close,

  // lag sum unit
  output logic                 pass_ready,
  output logic [6:0]           pass_index,
  output logic [4:0]           pass_count,
  output logic                 first_block,
  output logic                 block_start,
  input  logic                 updating,
  input  logic [6:0]           peak_index,
  input  logic [31:0]          peak_sum,
  output logic                 search_start,
  output logic [31:0]          threshold,
  output logic [8:0]           peak_lag,
  output logic [8:0]           search_window,
  output logic [8:0]           lag_base,
  input  logic                 search_done,
  input  logic                 search_found,
  input  logic [6:0]           search_index,
  input  logic [31:0]          search_sum,
  output logic                 fine_start,
  output logic [7:0]           ratio,
  input  logic                 fine_done,
  input  logic [1:0]           fine_lag,
  input  logic [1:0]           fine_hypothesis,
  input  logic [31:0]          fine_power,

  // rotator
  output logic                 rotator_enable,
  output logic                 rotator_setup,
  output logic                 use_config,
  output logic [15:0]          drift_centre,
  output logic [15:0]          drift_spacing,
  output logic                 drift_update,
  output logic                 window_ready,
  output logic                 window_last,
  input  logic                 rotator_done,
  input  logic [63:0]          steps,

  // candidate port
  output logic                 cand_valid,
  output logic [8:0]           cand_lag,
  output logic [15:0]          cand_drift,
  output logic [31:0]          cand_mag,
  output logic                 cand_busy
);

  localparam int PASSES = (siena_pkg::SLICE_LAGS + ENGINES - 1) / ENGINES;
  localparam logic [8:0] CHIPS = 9'(siena_pkg::CHIPS);
  localparam logic [8:0] LAST_CHIP = 9'(siena_pkg::CHIPS - 1);

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_window <= 9'd64;
      ratio <= 8'd64;
      drift_centre <= 16'd0;
      drift_spacing <= 16'd64;
    end else if (config_write) begin
      case (config_address)
        siena_pkg::CFG_WINDOW: begin
          search_window <= (config_data > 32'(LAST_CHIP)) ? LAST_CHIP : config_data[8:0];
        end
        siena_pkg::CFG_RATIO: ratio <= config_data[7:0];
        siena_pkg::CFG_DRIFT_CENTRE: drift_centre <= config_data[15:0];
        siena_pkg::CFG_DRIFT_SPACING: drift_spacing <= config_data[15:0];
        default: ;
      endcase
    end
  end

  assign code_write = config_write && config_address[7:3] == siena_pkg::CFG_CODE[7:3];

  // commands
  logic take_coarse;
  logic take_peak;
  logic take_set_peak;
  logic take_search;
  logic take_fine;

  assign take_coarse = command_valid && command_op == siena_pkg::CMD_COARSE_BLOCK;
  assign take_peak = command_valid && command_op == siena_pkg::CMD_PEAK;
  assign take_set_peak = command_valid && command_op == siena_pkg::CMD_SET_PEAK;
  assign take_search = command_valid && command_op == siena_pkg::CMD_SEARCH;
  assign take_fine = command_valid
                   && (command_op == siena_pkg::CMD_FINE_FIRST || command_op == siena_pkg::CMD_FINE_NEXT);

  // words
  logic block_active;
  logic fine_armed;
  logic coarse_word;
  logic fine_word;
  logic accept;
  logic [4:0] pass_number;
  logic last_pass;
  logic more_passes;
  logic [3:0] before_boundary;

  assign coarse_word = word_valid && !word_fine && block_active;
  assign fine_word = word_valid && word_fine && fine_armed;
  assign accept = word_valid && (word_fine ? fine_armed : block_active);
  assign last_pass = pass_number == 5'(PASSES - 1);
  assign window_shift = word_valid && !word_pass_end && (word_fine ? fine_armed : block_active);
  assign window_jump = word_valid && word_pass_end && !word_fine && more_passes;

  // the first code lane of a group goes to the closing window when it lies before the boundary
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      before_boundary[l] = |(word_boundary >> (l + 1));
    end
    for (int g = 0; g < 4; g++) begin
      first_low[g] = word_fine ? |(lane_select[4*g +: 4] & before_boundary) : word_pass_end;
    end
  end

  assign second_low = !word_fine && word_pass_end;

  // stage controls, then the cycle in which the held sums are valid
  logic step;
  logic close;
  logic stage_fine;
  logic stage_last;
  logic closed;
  logic closed_fine;
  logic closed_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      close <= 1'b0;
      stage_fine <= 1'b0;
      stage_last <= 1'b0;
      closed <= 1'b0;
      closed_fine <= 1'b0;
      closed_last <= 1'b0;
    end else begin
      step <= word_step;
      close <= word_close;
      stage_fine <= word_fine;
      stage_last <= word_pass_end;
      closed <= step && close;
      closed_fine <= stage_fine;
      closed_last <= stage_last;
    end
  end

  assign word_step = accept;
  assign word_restart = word_fine ? (|word_boundary && !word_pass_end) : word_pass_start;
  assign word_close = word_fine ? (|word_boundary && !word_pass_start) : word_pass_end;
  assign window_ready = closed && closed_fine;
  assign window_last = closed_last;

  // coarse blocks
  logic block_pending;
  logic pending_first;
  logic block_first;
  logic [6:0] lag_index;
  logic finished_first;
  logic finished_start;
  logic coarse_busy;
  logic coarse_idle;
  logic [6:0] lags_left;

  assign lags_left = 7'(siena_pkg::SLICE_LAGS) - lag_index;
  assign coarse_idle = !block_pending && !block_active && !(step && close && !stage_fine)
                    && !(closed && !closed_fine) && !updating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pending <= 1'b0;
      pending_first <= 1'b0;
      block_active <= 1'b0;
      block_first <= 1'b0;
      lag_base <= '0;
      pass_number <= '0;
      lag_index <= '0;
      pass_index <= '0;
      pass_count <= '0;
      finished_first <= 1'b0;
      finished_start <= 1'b0;
      coarse_busy <= 1'b0;
      more_passes <= 1'b0;
    end else begin
      if (take_coarse) begin
        block_pending <= 1'b1;
        pending_first <= command_arg[0];
        lag_base <= command_arg[24:16];
        coarse_busy <= 1'b1;
      end else if (coarse_busy && coarse_idle) begin
        coarse_busy <= 1'b0;
      end
      if (block_pending && !block_active && !window_loading && !window_load && !fine_armed) begin
        block_pending <= 1'b0;
        block_active <= 1'b1;
        block_first <= pending_first;
        pass_number <= '0;
        lag_index <= '0;
        more_passes <= PASSES > 1;
      end else if (coarse_word && word_pass_end) begin
        pass_index <= lag_index;
        pass_count <= (lags_left < 7'(ENGINES)) ? 5'(lags_left) : 5'(ENGINES);
        finished_first <= block_first;
        finished_start <= pass_number == 5'd0;
        if (last_pass) begin
          block_active <= 1'b0;
        end else begin
          pass_number <= pass_number + 5'd1;
          lag_index <= lag_index + 7'(ENGINES);
          more_passes <= pass_number != 5'(PASSES - 2);
        end
      end
    end
  end

  assign pass_ready = closed && !closed_fine;
  assign first_block = finished_first;
  assign block_start = finished_start;

  // engine clocks: on while the engine has a lag in the current pass and for two cycles after a pass
  logic [ENGINES-1:0] engine_active;
  logic [ENGINES-1:0] tail_mask;
  logic [1:0] tail_count;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_active[e] = (block_active && 32'(lag_index) + e < siena_pkg::SLICE_LAGS)
                      || (fine_armed && e < 4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= '0;
      tail_mask <= '0;
      tail_count <= '0;
    end else begin
      engine_enable <= engine_active | (tail_count != 2'd0 ? tail_mask : '0);
      if (accept && word_pass_end) begin
        tail_mask <= engine_active;
        tail_count <= 2'd2;
      end else if (tail_count != 2'd0) begin
        tail_count <= tail_count - 2'd1;
      end
    end
  end

  // window fill
  logic fine_setup;
  logic fine_first;
  logic [8:0] fine_chip;
  logic [8:0] fine_base;
  logic has_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      window_position <= '0;
    end else begin
      window_load <= 1'b0;
      if (block_pending && !block_active && !window_loading && !window_load && !fine_armed) begin
        window_load <= 1'b1;
        window_position <= (lag_base == 9'd0) ? 9'd0 : CHIPS - lag_base;
      end else if (fine_setup && has_candidate && !window_loading && !block_active) begin
        window_load <= 1'b1;
        window_position <= (fine_chip >= fine_base) ? fine_chip - fine_base : fine_chip + CHIPS - fine_base;
      end
    end
  end

  // peak, search and fine commands
  logic peak_waiting;
  logic search_waiting;
  logic fine_busy;
  logic fine_waiting;
  logic fine_empty;
  logic [8:0] fine_result_lag;

  assign fine_result_lag = (10'(fine_base) + 10'(fine_lag) >= 10'(CHIPS))
                         ? 9'(10'(fine_base) + 10'(fine_lag) - 10'(CHIPS))
                         : fine_base + 9'(fine_lag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_lag <= '0;
      threshold <= '0;
      peak_waiting <= 1'b0;
      search_waiting <= 1'b0;
      search_start <= 1'b0;
      has_candidate <= 1'b0;
      fine_base <= '0;
      fine_busy <= 1'b0;
      fine_setup <= 1'b0;
      fine_first <= 1'b0;
      fine_chip <= '0;
      fine_armed <= 1'b0;
      fine_waiting <= 1'b0;
      fine_empty <= 1'b0;
      fine_start <= 1'b0;
      rotator_setup <= 1'b0;
      use_config <= 1'b0;
      drift_update <= 1'b0;
      cand_valid <= 1'b0;
      cand_lag <= '0;
      cand_drift <= '0;
      cand_mag <= '0;
      cand_busy <= 1'b0;
    end else begin
      cand_valid <= 1'b0;
      search_start <= 1'b0;
      fine_start <= 1'b0;
      rotator_setup <= 1'b0;
      drift_update <= 1'b0;

      if (take_set_peak) begin
        peak_lag <= command_arg[8:0];
      end

      // peak: answered once the block's lag sums are written
      if (take_peak) begin
        peak_waiting <= 1'b1;
      end else if (peak_waiting && coarse_idle) begin
        peak_waiting <= 1'b0;
        cand_valid <= 1'b1;
        cand_lag <= lag_base + 9'(peak_index);
        cand_drift <= '0;
        cand_mag <= peak_sum;
      end

      // search
      if (take_search) begin
        threshold <= command_arg;
        search_waiting <= 1'b1;
        search_start <= 1'b1;
      end else if (search_waiting && search_done) begin
        search_waiting <= 1'b0;
        has_candidate <= search_found;
        fine_base <= (lag_base + 9'(search_index) == 9'd0) ? LAST_CHIP : lag_base + 9'(search_index) - 9'd1;
        cand_valid <= 1'b1;
        cand_lag <= search_found ? lag_base + 9'(search_index) : siena_pkg::NO_LAG;
        cand_drift <= '0;
        cand_mag <= search_found ? search_sum : 32'd0;
      end

      // fine pass
      if (take_fine) begin
        fine_busy <= 1'b1;
        fine_setup <= 1'b1;
        fine_first <= command_op == siena_pkg::CMD_FINE_FIRST;
        fine_chip <= command_arg[8:0];
      end else if (fine_setup && !has_candidate) begin
        fine_setup <= 1'b0;
        fine_empty <= 1'b1;
      end else if (fine_setup && !window_loading && !block_active) begin
        fine_setup <= 1'b0;
        fine_armed <= 1'b1;
        fine_waiting <= 1'b1;
        rotator_setup <= 1'b1;
        use_config <= fine_first;
      end

      if (fine_word && word_pass_end) begin
        fine_armed <= 1'b0;
      end

      if (fine_waiting && rotator_done) begin
        fine_start <= 1'b1;
      end

      if (fine_waiting && fine_done) begin
        fine_waiting <= 1'b0;
        fine_busy <= 1'b0;
        drift_update <= 1'b1;
        cand_valid <= 1'b1;
        cand_lag <= fine_result_lag;
        cand_drift <= steps[16*fine_hypothesis +: 16];
        cand_mag <= fine_power;
      end else if (fine_empty && word_valid && word_fine && word_pass_end) begin
        fine_empty <= 1'b0;
        fine_busy <= 1'b0;
        cand_valid <= 1'b1;
        cand_lag <= siena_pkg::NO_LAG;
        cand_drift <= '0;
        cand_mag <= '0;
      end

      cand_busy <= (take_coarse || (coarse_busy && !coarse_idle))
                || (take_peak || (peak_waiting && !coarse_idle))
                || (take_search || (search_waiting && !search_done))
                || (take_fine || (fine_busy && !(fine_waiting && fine_done)
                                  && !(fine_empty && word_valid && word_fine && word_pass_end)));
    end
  end

  assign rotator_enable = fine_busy || drift_update;

endmodule

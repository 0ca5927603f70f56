// Frame control: from an accepted trigger through the coarse blocks, the search and the fine
// passes to the result. After every command the slices are given a few cycles to raise
// cand_busy, and the next command waits until all four have dropped it again. A fine pass
// starts at least 160 cycles after its command and only once the history is frozen.
module acquisition_control
  import siena_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // trigger and settings
  input  logic                  trig_sof,
  input  logic                  enable,
  input  logic [3:0]            frame_blocks,
  input  logic [2:0]            fine_passes,
  output logic                  start,
  output logic                  busy,
  output logic                  trigger_missed,

  // capture and accumulator
  input  logic                  block_done,
  input  logic                  frozen,
  input  logic [8:0]            fine_chip,
  input  logic [12:0]           fine_address,

  // replay scheduler
  output logic                  coarse_start,
  output logic                  coarse_set,
  output logic                  fine_start,
  output logic [12:0]           fine_start_address,
  output logic [8:0]            fine_start_chip,
  input  logic                  replay_done,

  // slice commands
  output logic                  cmd_valid,
  output logic [2:0]            cmd_op,
  output logic [3:0][31:0]      cmd_arg,
  input  logic [3:0]            cand_busy,
  output logic [3:0]            slice_busy,

  // candidate merge
  output logic                  clear_responses,
  input  logic                  responses_complete,
  output logic                  peak_start,
  input  logic                  peak_done,
  input  logic                  found,
  input  logic [8:0]            peak_lag,
  input  logic [31:0]           threshold,
  output logic                  first_start,
  input  logic                  first_done,
  output logic                  result_load,
  output logic                  result_found,
  input  logic                  result_taken
);

  localparam logic [3:0] COMMAND_GAP = 4'd8;
  localparam logic [7:0] FINE_LEAD = 8'd168;

  typedef enum logic [3:0] {
    IDLE,
    BLOCK_WAIT,
    BLOCK_LEAD,
    BLOCK_REPLAY,
    PEAK_COMMAND,
    PEAK_COLLECT,
    PEAK_MERGE,
    SET_PEAK_COMMAND,
    SEARCH_COMMAND,
    SEARCH_COLLECT,
    FIRST_MERGE,
    FINE_COMMAND,
    FINE_LEAD_WAIT,
    FINE_COLLECT,
    RESULT_WAIT
  } state_t;

  state_t     state;
  logic       trigger;
  logic [3:0] blocks_done;
  logic [3:0] block_index;
  logic [2:0] fine_pass;
  logic [3:0] gap;
  logic [7:0] lead;
  logic       slices_idle;

  // trigger, registered on the same edge as the ADC word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      slice_busy <= '0;
    end else begin
      trigger <= trig_sof;
      slice_busy <= cand_busy;
    end
  end

  assign start = trigger && enable && !busy;
  assign trigger_missed = trigger && busy;
  assign slices_idle = (gap == 4'd0) && (slice_busy == 4'd0);

  // finished blocks waiting for their passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= '0;
    end else if (start) begin
      blocks_done <= '0;
    end else if (block_done) begin
      blocks_done <= blocks_done + 4'd1;
    end
  end

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      block_index <= '0;
      fine_pass <= '0;
      gap <= '0;
      lead <= '0;
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cmd_arg <= '0;
      coarse_start <= 1'b0;
      coarse_set <= 1'b0;
      fine_start <= 1'b0;
      fine_start_address <= '0;
      fine_start_chip <= '0;
      clear_responses <= 1'b0;
      peak_start <= 1'b0;
      first_start <= 1'b0;
      result_load <= 1'b0;
      result_found <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      coarse_start <= 1'b0;
      fine_start <= 1'b0;
      clear_responses <= 1'b0;
      peak_start <= 1'b0;
      first_start <= 1'b0;
      result_load <= 1'b0;
      if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            block_index <= '0;
            fine_pass <= '0;
            state <= BLOCK_WAIT;
          end
        end

        BLOCK_WAIT: begin
          if ((blocks_done != block_index) && slices_idle) begin
            cmd_valid <= 1'b1;
            cmd_op <= CMD_COARSE_BLOCK;
            for (int s = 0; s < SLICES; s++) begin
              cmd_arg[s] <= {7'd0, 9'(SLICE_LAGS * s), 15'd0, block_index == 4'd0};
            end
            gap <= COMMAND_GAP;
            state <= BLOCK_LEAD;
          end
        end

        BLOCK_LEAD: begin
          if (gap == 4'd1) begin
            coarse_start <= 1'b1;
            coarse_set <= block_index[0];
            state <= BLOCK_REPLAY;
          end
        end

        BLOCK_REPLAY: begin
          if (replay_done) begin
            block_index <= block_index + 4'd1;
            if (block_index + 4'd1 == frame_blocks) begin
              state <= PEAK_COMMAND;
            end else begin
              state <= BLOCK_WAIT;
            end
          end
        end

        PEAK_COMMAND: begin
          if (slices_idle) begin
            cmd_valid <= 1'b1;
            cmd_op <= CMD_PEAK;
            cmd_arg <= '0;
            clear_responses <= 1'b1;
            gap <= COMMAND_GAP;
            state <= PEAK_COLLECT;
          end
        end

        PEAK_COLLECT: begin
          if (responses_complete && !clear_responses) begin
            peak_start <= 1'b1;
            state <= PEAK_MERGE;
          end
        end

        PEAK_MERGE: begin
          if (peak_done) begin
            if (found) begin
              state <= SET_PEAK_COMMAND;
            end else begin
              result_load <= 1'b1;
              result_found <= 1'b0;
              state <= RESULT_WAIT;
            end
          end
        end

        SET_PEAK_COMMAND: begin
          if (slices_idle) begin
            cmd_valid <= 1'b1;
            cmd_op <= CMD_SET_PEAK;
            for (int s = 0; s < SLICES; s++) begin
              cmd_arg[s] <= {23'd0, peak_lag};
            end
            gap <= COMMAND_GAP;
            state <= SEARCH_COMMAND;
          end
        end

        SEARCH_COMMAND: begin
          if (slices_idle) begin
            cmd_valid <= 1'b1;
            cmd_op <= CMD_SEARCH;
            for (int s = 0; s < SLICES; s++) begin
              cmd_arg[s] <= threshold;
            end
            clear_responses <= 1'b1;
            gap <= COMMAND_GAP;
            state <= SEARCH_COLLECT;
          end
        end

        SEARCH_COLLECT: begin
          if (responses_complete && !clear_responses) begin
            first_start <= 1'b1;
            state <= FIRST_MERGE;
          end
        end

        FIRST_MERGE: begin
          if (first_done) begin
            state <= FINE_COMMAND;
          end
        end

        FINE_COMMAND: begin
          if (frozen && slices_idle) begin
            cmd_valid <= 1'b1;
            cmd_op <= (fine_pass == 3'd0) ? CMD_FINE_FIRST : CMD_FINE_NEXT;
            for (int s = 0; s < SLICES; s++) begin
              cmd_arg[s] <= {23'd0, fine_chip};
            end
            fine_start_address <= fine_address;
            fine_start_chip <= fine_chip;
            clear_responses <= 1'b1;
            gap <= COMMAND_GAP;
            lead <= FINE_LEAD;
            state <= FINE_LEAD_WAIT;
          end
        end

        // The slices need at least 160 cycles between the command and the first word.
        FINE_LEAD_WAIT: begin
          lead <= lead - 8'd1;
          if (lead == 8'd1) begin
            fine_start <= 1'b1;
            state <= FINE_COLLECT;
          end
        end

        FINE_COLLECT: begin
          if (responses_complete) begin
            fine_pass <= fine_pass + 3'd1;
            if (fine_pass + 3'd1 == fine_passes) begin
              result_load <= 1'b1;
              result_found <= 1'b1;
              state <= RESULT_WAIT;
            end else begin
              state <= FINE_COMMAND;
            end
          end
        end

        RESULT_WAIT: begin
          if (result_taken) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

// Replay scheduler: issues the coarse and fine passes and drives the broadcast pipeline.
// A coarse pass reads the 102 words of a finished accumulator set and a fine pass reads the
// 4877 newest history words, one word a cycle without a stall. The read address is registered
// at edge 0, the SRAM is clocked at edge 1, the bank row at edge 2, the source select and central
// register at edge 3 and the wing registers at edge 4, so every slice takes the word at edge 5.
module replay_scheduler
  import siena_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // requests
  input  logic                  coarse_start,
  input  logic                  coarse_set,
  input  logic                  fine_start,
  input  logic [12:0]           fine_address,
  input  logic [8:0]            fine_chip,
  output logic                  replay_done,
  output logic [12:0]           fine_cycles,

  // history read
  output logic                  history_read,
  output logic [12:0]           history_address,
  input  logic [5:0][59:0]      history_row,

  // accumulator read
  output logic                  accum_read,
  output logic                  accum_set,
  output logic [6:0]            accum_address,
  output logic                  accum_tail,
  input  logic [1:0][4:0][31:0] accum_row,

  // west wing, slices 0 and 1
  output logic                  west_valid,
  output logic [119:0]          west_data,
  output logic [8:0]            west_chip,
  output logic                  west_pass_start,
  output logic                  west_pass_end,
  output logic                  west_mode,
  output logic [4:0]            west_boundary,

  // east wing, slices 2 and 3
  output logic                  east_valid,
  output logic [119:0]          east_data,
  output logic [8:0]            east_chip,
  output logic                  east_pass_start,
  output logic                  east_pass_end,
  output logic                  east_mode,
  output logic [4:0]            east_boundary
);

  localparam logic [6:0] LAST_PASS_WORD = 7'(PASS_WORDS - 1);
  localparam logic [12:0] LAST_FINE_WORD = 13'(FINE_WORDS - 1);
  localparam logic [12:0] LAST_ADDRESS = 13'(HISTORY_WORDS - 1);
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);

  logic in_reset;

  assign in_reset = !rst_n;

  // pass sequencing
  logic        coarse_running;
  logic        fine_running;
  logic        sequence_set;
  logic [4:0]  pass_count;
  logic [6:0]  pass_word;
  logic [12:0] fine_word;
  logic [12:0] read_address;
  logic [8:0]  chip;
  logic [8:0]  window_offset;
  logic [8:0]  chip_next;
  logic [8:0]  offset_next;
  logic        coarse_last;
  logic        fine_last;

  assign coarse_last = (pass_word == LAST_PASS_WORD) && (pass_count == LAST_PASS);
  assign fine_last = fine_word == LAST_FINE_WORD;
  assign chip_next = (chip >= 9'(CHIPS - LANES)) ? chip - 9'(CHIPS - LANES) : chip + 9'(LANES);
  assign offset_next = (window_offset >= 9'(CHIPS - LANES)) ? window_offset - 9'(CHIPS - LANES) : window_offset + 9'(LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_running <= 1'b0;
      fine_running <= 1'b0;
      sequence_set <= 1'b0;
      pass_count <= '0;
      pass_word <= '0;
      fine_word <= '0;
      read_address <= '0;
      chip <= '0;
      window_offset <= '0;
    end else if (coarse_start) begin
      coarse_running <= 1'b1;
      sequence_set <= coarse_set;
      pass_count <= '0;
      pass_word <= '0;
      chip <= '0;
    end else if (fine_start) begin
      fine_running <= 1'b1;
      fine_word <= '0;
      read_address <= fine_address;
      chip <= fine_chip;
      window_offset <= '0;
    end else if (coarse_running) begin
      if (pass_word == LAST_PASS_WORD) begin
        pass_word <= '0;
        chip <= '0;
        pass_count <= pass_count + 5'd1;
        if (coarse_last) begin
          coarse_running <= 1'b0;
        end
      end else begin
        pass_word <= pass_word + 7'd1;
        chip <= chip + 9'(LANES);
      end
    end else if (fine_running) begin
      fine_word <= fine_word + 13'd1;
      read_address <= (read_address == LAST_ADDRESS) ? 13'd0 : read_address + 13'd1;
      chip <= chip_next;
      window_offset <= offset_next;
      if (fine_last) begin
        fine_running <= 1'b0;
      end
    end
  end

  // A window starts at lane j when the replay sample index 5i + j is a multiple of 508.
  logic [4:0] boundary;

  always_comb begin
    boundary = '0;
    if (window_offset == 9'd0) begin
      boundary[0] = 1'b1;
    end
    for (int j = 1; j < LANES; j++) begin
      if (window_offset == 9'(CHIPS - j)) begin
        boundary[j] = 1'b1;
      end
    end
  end

  // edge 0: read address and tags
  logic        issue_valid;
  logic        issue_history;
  logic        issue_set;
  logic [12:0] issue_address;
  logic        issue_tail;
  logic [8:0]  issue_chip;
  logic        issue_start;
  logic        issue_end;
  logic [4:0]  issue_boundary;
  logic        issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_history <= 1'b0;
      issue_set <= 1'b0;
      issue_address <= '0;
      issue_tail <= 1'b0;
      issue_chip <= '0;
      issue_start <= 1'b0;
      issue_end <= 1'b0;
      issue_boundary <= '0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= coarse_running || fine_running;
      issue_history <= fine_running;
      issue_chip <= chip;
      if (coarse_running) begin
        issue_set <= sequence_set;
        issue_address <= {6'd0, pass_word};
        issue_tail <= pass_word == LAST_PASS_WORD;
        issue_start <= pass_word == 7'd0;
        issue_end <= pass_word == LAST_PASS_WORD;
        issue_boundary <= '0;
        issue_last <= coarse_last;
      end else begin
        issue_set <= 1'b0;
        issue_address <= read_address;
        issue_tail <= 1'b0;
        issue_start <= fine_word == 13'd0;
        issue_end <= fine_last;
        issue_boundary <= fine_running ? boundary : 5'd0;
        issue_last <= fine_running && fine_last;
      end
    end
  end

  assign history_read = issue_valid && issue_history;
  assign history_address = issue_address;
  assign accum_read = issue_valid && !issue_history;
  assign accum_set = issue_set;
  assign accum_address = issue_address[6:0];
  assign accum_tail = issue_tail;

  // fine pass length, first to last word inclusive
  logic fine_counting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_counting <= 1'b0;
      fine_cycles <= '0;
    end else if (issue_valid && issue_history && issue_start) begin
      fine_counting <= !issue_end;
      fine_cycles <= 13'd1;
    end else if (fine_counting) begin
      fine_counting <= !(issue_valid && issue_end);
      fine_cycles <= fine_cycles + 13'd1;
    end
  end

  // edges 1 and 2: tags follow the SRAM and the bank row
  localparam int TAG_BITS = 1 + 1 + 1 + 3 + 9 + 1 + 1 + 5 + 1;

  logic [TAG_BITS-1:0] issue_tag;
  logic [TAG_BITS-1:0] sram_tag;
  logic [TAG_BITS-1:0] row_tag;

  assign issue_tag = {issue_valid, issue_history, issue_set, issue_address[12:10], issue_chip, issue_start, issue_end, issue_boundary, issue_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_tag <= '0;
      row_tag <= '0;
    end else begin
      sram_tag <= issue_tag;
      row_tag <= sram_tag;
    end
  end

  logic       row_valid;
  logic       row_history;
  logic       row_set;
  logic [2:0] row_bank;
  logic [8:0] row_chip;
  logic       row_start;
  logic       row_end;
  logic [4:0] row_boundary;
  logic       row_last;

  assign {row_valid, row_history, row_set, row_bank, row_chip, row_start, row_end, row_boundary, row_last} = row_tag;

  // source select: history samples are sign-extended, accumulated ones saturate
  function automatic logic [11:0] saturate(input logic [15:0] value);
    if (!value[15] && (value[14:11] != 4'b0000)) begin
      return 12'h7FF;
    end else if (value[15] && (value[14:11] != 4'b1111)) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  logic [59:0]      history_word;
  logic [4:0][31:0] accum_word;
  logic [119:0]     select_data;

  assign history_word = history_row[row_bank];
  assign accum_word = accum_row[row_set];

  for (genvar j = 0; j < LANES; j++) begin : gen_select
    logic [5:0]  raw_i;
    logic [5:0]  raw_q;
    logic [11:0] sum_i;
    logic [11:0] sum_q;

    assign raw_i = history_word[12*j+5:12*j];
    assign raw_q = history_word[12*j+11:12*j+6];

    assign sum_i = saturate(accum_word[j][15:0]);
    assign sum_q = saturate(accum_word[j][31:16]);

    assign select_data[24*j+11:24*j] = row_history ? {{6{raw_i[5]}}, raw_i} : sum_i;
    assign select_data[24*j+23:24*j+12] = row_history ? {{6{raw_q[5]}}, raw_q} : sum_q;
  end

  // edge 3: central register
  logic         central_valid;
  logic [119:0] central_data;
  logic [8:0]   central_chip;
  logic         central_start;
  logic         central_end;
  logic         central_mode;
  logic [4:0]   central_boundary;
  logic         central_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      central_valid <= 1'b0;
      central_data <= '0;
      central_chip <= '0;
      central_start <= 1'b0;
      central_end <= 1'b0;
      central_mode <= 1'b0;
      central_boundary <= '0;
      central_last <= 1'b0;
    end else begin
      central_valid <= row_valid;
      central_chip <= row_chip;
      central_start <= row_valid && row_start;
      central_end <= row_valid && row_end;
      central_mode <= row_history;
      central_boundary <= row_valid ? row_boundary : 5'd0;
      central_last <= row_valid && row_last;
      if (row_valid) begin
        central_data <= select_data;
      end
    end
  end

  // edge 4: one wing register per half of the strip
  // Both wings hold the same word but sit in different halves, so synthesis must keep them apart.
  localparam int WORD_BITS = 1 + 120 + 9 + 1 + 1 + 1 + 5;

  logic [WORD_BITS-1:0] central_word;
  logic [WORD_BITS-1:0] west_word;
  logic [WORD_BITS-1:0] east_word;

  assign central_word = {central_valid, central_data, central_chip, central_start, central_end, central_mode, central_boundary};

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_word <= '0;
    end else begin
      west_word <= central_word;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_word <= '0;
    end else begin
      east_word <= central_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_done <= 1'b0;
    end else begin
      replay_done <= central_last;
    end
  end

  assign {west_valid, west_data, west_chip, west_pass_start, west_pass_end, west_mode, west_boundary} = west_word;
  assign {east_valid, east_data, east_chip, east_pass_start, east_pass_end, east_mode, east_boundary} = east_word;

  // the same word on both wings, one pass at a time
  assert property (@(posedge clk) disable iff (in_reset) west_word == east_word);
  assert property (@(posedge clk) disable iff (in_reset) !(coarse_running && fine_running));

  // a word issued at edge 0 is on every slice input at edge 5
  // The $past terms are sampled on every edge, in reset or not, and a reset that
  // falls and rises between two edges is sampled low on none. The checks therefore
  // wait four edges after any reset, counted by a line that the same reset clears.
`ifndef SYNTHESIS
  logic [3:0] released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= {released[2:0], 1'b1};
    end
  end

  assert property (@(posedge clk) disable iff (in_reset) !released[3] || (west_valid == $past(issue_valid, 4)));
  assert property (@(posedge clk) disable iff (in_reset) !released[3] || !west_valid || ((west_chip == $past(issue_chip, 4)) && (west_pass_start == $past(issue_start, 4)) && (west_pass_end == $past(issue_end, 4))));
`endif

endmodule

// Symbol accumulator: sums the samples of each block by chip position.
// Chip q below 505 sits in bank q mod 5 at address q div 5 and chips 505 to 507 in flops, so even
// a word that wraps into the next symbol asks each bank for one access. Every lane takes a
// three-cycle read-modify-write, and the first symbol of a block writes instead of adding. Blocks
// alternate between the two sets, and the replay scheduler reads a finished set through the same
// register row.
module symbol_accumulator
  import siena_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            frame_blocks,

  // word stream from capture
  input  logic                  word_valid,
  input  logic [59:0]           word_data,
  input  logic [8:0]            word_chip,
  input  logic [2:0]            word_chip_mod,
  input  logic [6:0]            word_chip_div,
  input  logic [3:0]            word_symbol,
  input  logic [3:0]            word_block,

  // replay read
  input  logic                  replay_valid,
  input  logic                  replay_set,
  input  logic [6:0]            replay_address,
  input  logic                  replay_tail,
  output logic [1:0][4:0][31:0] replay_row,

  output logic                  block_done
);

  localparam int BANKS = LANES;
  localparam int TAILS = CHIPS - 5 * (CHIPS / 5);
  localparam int FIRST_TAIL = CHIPS - TAILS;
  localparam logic [3:0] LAST_SYMBOL = 4'(BLOCK_SYMBOLS - 1);

  logic in_reset;

  assign in_reset = !rst_n;

  // lane mapping
  logic [4:0][9:0]  lane_chip;
  logic [4:0]       lane_wrap;
  logic [4:0]       lane_tail;
  logic [4:0][3:0]  lane_mod;
  logic [4:0][2:0]  lane_bank;
  logic [4:0][6:0]  lane_address;
  logic [4:0][1:0]  lane_tail_index;
  logic [4:0]       lane_next_block;
  logic [4:0]       lane_first;
  logic [4:0]       lane_last;
  logic [4:0]       lane_set;
  logic [4:0]       lane_active;
  logic [4:0][11:0] lane_sample;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    assign lane_chip[j] = {1'b0, word_chip} + 10'(j);
    assign lane_wrap[j] = lane_chip[j] >= 10'(CHIPS);
    assign lane_tail[j] = !lane_wrap[j] && (lane_chip[j] >= 10'(FIRST_TAIL));
    assign lane_mod[j] = {1'b0, word_chip_mod} + 4'(j);
    assign lane_tail_index[j] = 2'(lane_chip[j] - 10'(FIRST_TAIL));
    assign lane_sample[j] = word_data[12*j+11:12*j];

    logic       lane_carry;
    logic [2:0] lane_bank_wrap;
    logic [2:0] lane_bank_plain;

    assign lane_carry = lane_mod[j] >= 4'd5;
    assign lane_bank_wrap = 3'(lane_chip[j] - 10'(CHIPS));
    assign lane_bank_plain = lane_carry ? 3'(lane_mod[j] - 4'd5) : lane_mod[j][2:0];
    assign lane_bank[j] = lane_wrap[j] ? lane_bank_wrap : lane_bank_plain;
    assign lane_address[j] = lane_wrap[j] ? 7'd0 : word_chip_div + 7'(lane_carry);

    // A lane past the symbol wrap belongs to the next symbol, and maybe to the next block.
    assign lane_next_block[j] = lane_wrap[j] && (word_symbol == LAST_SYMBOL);
    assign lane_first[j] = lane_wrap[j] ? (word_symbol == LAST_SYMBOL) : (word_symbol == 4'd0);
    assign lane_last[j] = lane_wrap[j] ? (word_symbol == LAST_SYMBOL - 4'd1) : (word_symbol == LAST_SYMBOL);
    assign lane_set[j] = word_block[0] ^ lane_next_block[j];
    assign lane_active[j] = word_valid && (({1'b0, word_block} + 5'(lane_next_block[j])) < {1'b0, frame_blocks});
  end

  // bank and tail selection
  logic [4:0]       map_valid;
  logic [4:0]       map_first;
  logic [4:0]       map_set;
  logic [4:0][6:0]  map_address;
  logic [4:0][11:0] map_sample;
  logic [2:0]       map_tail_valid;
  logic [2:0]       map_tail_first;
  logic [2:0]       map_tail_last;
  logic [2:0]       map_tail_set;
  logic [2:0][11:0] map_tail_sample;

  always_comb begin
    map_valid = '0;
    map_first = '0;
    map_set = '0;
    map_address = '0;
    map_sample = '0;
    map_tail_valid = '0;
    map_tail_first = '0;
    map_tail_last = '0;
    map_tail_set = '0;
    map_tail_sample = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (lane_active[j] && !lane_tail[j] && (lane_bank[j] == 3'(b))) begin
          map_valid[b] = 1'b1;
          map_first[b] = lane_first[j];
          map_set[b] = lane_set[j];
          map_address[b] = lane_address[j];
          map_sample[b] = lane_sample[j];
        end
      end
      for (int f = 0; f < TAILS; f++) begin
        if (lane_active[j] && lane_tail[j] && (lane_tail_index[j] == 2'(f))) begin
          map_tail_valid[f] = 1'b1;
          map_tail_first[f] = lane_first[j];
          map_tail_last[f] = lane_last[j];
          map_tail_set[f] = lane_set[j];
          map_tail_sample[f] = lane_sample[j];
        end
      end
    end
  end

  // pipeline stages 0 to 2
  logic [2:0][4:0]       stage_valid;
  logic [2:0][4:0]       stage_first;
  logic [2:0][4:0]       stage_set;
  logic [2:0][4:0][6:0]  stage_address;
  logic [2:0][4:0][11:0] stage_sample;
  logic [2:0][2:0]       stage_tail_valid;
  logic [2:0][2:0]       stage_tail_first;
  logic [2:0][2:0]       stage_tail_last;
  logic [2:0][2:0]       stage_tail_set;
  logic [2:0][2:0][11:0] stage_tail_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_set <= '0;
      stage_address <= '0;
      stage_sample <= '0;
      stage_tail_valid <= '0;
      stage_tail_first <= '0;
      stage_tail_last <= '0;
      stage_tail_set <= '0;
      stage_tail_sample <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], map_valid};
      stage_first <= {stage_first[1:0], map_first};
      stage_set <= {stage_set[1:0], map_set};
      stage_address <= {stage_address[1:0], map_address};
      stage_sample <= {stage_sample[1:0], map_sample};
      stage_tail_valid <= {stage_tail_valid[1:0], map_tail_valid};
      stage_tail_first <= {stage_tail_first[1:0], map_tail_first};
      stage_tail_last <= {stage_tail_last[1:0], map_tail_last};
      stage_tail_set <= {stage_tail_set[1:0], map_tail_set};
      stage_tail_sample <= {stage_tail_sample[1:0], map_tail_sample};
    end
  end

  // accumulator sets
  for (genvar s = 0; s < 2; s++) begin : gen_set
    logic             replay_bank_read;
    logic             replay_tail_read;
    logic [4:0]       read_done;
    logic             tail_read_done;
    logic             row_clk;
    logic             write_clk;
    logic [4:0]       write_valid;
    logic [4:0][6:0]  write_address;
    logic [4:0][31:0] write_data;
    logic [4:0][31:0] read_data;
    logic [4:0]       accumulate;
    logic [2:0]       tail_accumulate;
    logic [4:0][31:0] row;
    logic [2:0][31:0] tails;

    assign replay_row[s] = row;

    // replay word 101 carries chips 505 to 507 and two zero lanes
    logic [4:0][31:0] tail_row;

    assign tail_row = {64'd0, tails};

    assign replay_bank_read = replay_valid && !replay_tail && (replay_set == 1'(s));
    assign replay_tail_read = replay_valid && replay_tail && (replay_set == 1'(s));

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      logic       rmw_read;
      logic       read_enable;
      logic [6:0] read_address;

      assign rmw_read = stage_valid[0][b] && !stage_first[0][b] && (stage_set[0][b] == 1'(s));
      assign read_enable = rmw_read || replay_bank_read;
      assign read_address = replay_bank_read ? replay_address : stage_address[0][b];
      assign accumulate[b] = stage_valid[2][b] && (stage_set[2][b] == 1'(s));

      accum_ram u_ram (
        .clk(clk),
        .read_enable(read_enable),
        .read_address({1'b0, read_address}),
        .read_data(read_data[b]),
        .write_enable(write_valid[b]),
        .write_address({1'b0, write_address[b]}),
        .write_data(write_data[b])
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_done[b] <= 1'b0;
        end else begin
          read_done[b] <= read_enable;
        end
      end

      // the replay of a set must end before the next block on that set starts
      assert property (@(posedge clk) disable iff (in_reset) !(rmw_read && replay_bank_read));
      assert property (@(posedge clk) disable iff (in_reset) !(stage_valid[0][b] && (stage_set[0][b] == 1'(s)) && replay_valid && (replay_set == 1'(s))));
    end

    for (genvar f = 0; f < TAILS; f++) begin : gen_tail_flag
      assign tail_accumulate[f] = stage_tail_valid[2][f] && (stage_tail_set[2][f] == 1'(s));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_read_done <= 1'b0;
      end else begin
        tail_read_done <= replay_tail_read;
      end
    end

    // register row, clocked only after a read of this set
    clock_gate u_row_gate (
      .clk(clk),
      .enable((|read_done) || tail_read_done),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        // A bank that was not read still holds its last read data, so it can be taken again.
        row <= tail_read_done ? tail_row : read_data;
      end
    end

    // add stage
    // Each set has its own adders, next to its own banks. An adder shared by
    // both sets pulled every row and write bit across the centre column.
    logic [4:0][31:0] bank_sum;
    logic [2:0][31:0] tail_sum;

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank_sum
      logic [31:0] base;
      logic [11:0] sample;

      assign base = stage_first[2][b] ? 32'd0 : row[b];
      assign sample = stage_sample[2][b];
      assign bank_sum[b][15:0] = base[15:0] + {{10{sample[5]}}, sample[5:0]};
      assign bank_sum[b][31:16] = base[31:16] + {{10{sample[11]}}, sample[11:6]};
    end

    for (genvar f = 0; f < TAILS; f++) begin : gen_tail_sum
      logic [31:0] base;
      logic [11:0] sample;

      assign base = stage_tail_first[2][f] ? 32'd0 : tails[f];
      assign sample = stage_tail_sample[2][f];
      assign tail_sum[f][15:0] = base[15:0] + {{10{sample[5]}}, sample[5:0]};
      assign tail_sum[f][31:16] = base[31:16] + {{10{sample[11]}}, sample[11:6]};
    end

    // write stage and tail flops, clocked only while this set accumulates
    clock_gate u_write_gate (
      .clk(clk),
      .enable((|accumulate) || (|tail_accumulate) || (|write_valid)),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= '0;
        write_address <= '0;
        write_data <= '0;
        tails <= '0;
      end else begin
        write_valid <= accumulate;
        write_address <= stage_address[2];
        write_data <= bank_sum;
        for (int f = 0; f < TAILS; f++) begin
          if (tail_accumulate[f]) begin
            tails[f] <= tail_sum[f];
          end
        end
      end
    end
  end

  // The block is complete once the write of its chip 507 is done.
  logic block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
      block_done <= 1'b0;
    end else begin
      block_end <= stage_tail_valid[2][TAILS-1] && stage_tail_last[2][TAILS-1];
      block_done <= block_end;
    end
  end

endmodule

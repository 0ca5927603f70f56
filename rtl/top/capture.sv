// ADC capture, sample numbering from the trigger and the history write port.
// The ADC word is registered on every edge. Once a trigger is accepted each word is numbered,
// tagged with the chip, symbol and block of its lane 0 and handed to the history and the
// accumulator together. Writing stops after word F-1, the first word at or after 4876 that
// also holds the last chip of the last coarse block, so a fine pass always sees a frozen history.
module capture
  import siena_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ADC
  input  logic [59:0] adc_dout,
  input  logic [7:0]  adc_config,
  output logic [7:0]  adc_cfg,

  // frame
  input  logic        start,
  input  logic [3:0]  coarse_blocks,
  output logic [3:0]  frame_blocks,

  // word stream to history and accumulator
  output logic        word_valid,
  output logic [59:0] word_data,
  output logic [12:0] word_address,
  output logic [8:0]  word_chip,
  output logic [2:0]  word_chip_mod,
  output logic [6:0]  word_chip_div,
  output logic [3:0]  word_symbol,
  output logic [3:0]  word_block,

  // frozen history
  output logic        frozen,
  output logic [12:0] fine_address,
  output logic [8:0]  fine_chip
);

  localparam logic [12:0] LAST_ADDRESS = 13'(HISTORY_WORDS - 1);
  localparam logic [12:0] MIN_LAST_WORD = 13'(FINE_WORDS - 1);
  localparam logic [12:0] FINE_OFFSET = 13'(HISTORY_WORDS - FINE_WORDS);
  localparam logic [3:0] LAST_SYMBOL = 4'(BLOCK_SYMBOLS - 1);

  logic [59:0] adc_word;
  logic [12:0] word_count;
  logic        coarse_end_seen;
  logic        symbol_wrap;
  logic        holds_coarse_end;
  logic        last_word;
  logic [13:0] fine_address_sum;

  // ADC capture and configuration launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_word <= '0;
      adc_cfg <= 8'h01;
    end else begin
      adc_word <= adc_dout;
      adc_cfg <= adc_config;
    end
  end

  // The block count is taken at the trigger, so a write after a frame cannot reach words still in flight.

  // freeze condition
  assign symbol_wrap = word_chip >= 9'(CHIPS - LANES);
  assign holds_coarse_end = symbol_wrap && (word_symbol == LAST_SYMBOL) && ({1'b0, word_block} + 5'd1 == {1'b0, frame_blocks});
  assign last_word = word_valid && (word_count == MIN_LAST_WORD) && (coarse_end_seen || holds_coarse_end);

  // word numbering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_address <= '0;
      word_chip <= '0;
      word_chip_mod <= '0;
      word_chip_div <= '0;
      word_symbol <= '0;
      word_block <= '0;
      word_count <= '0;
      coarse_end_seen <= 1'b0;
      frozen <= 1'b0;
      frame_blocks <= 4'd4;
    end else if (start) begin
      frame_blocks <= coarse_blocks;
      word_valid <= 1'b1;
      word_data <= adc_word;
      word_address <= '0;
      word_chip <= '0;
      word_chip_mod <= '0;
      word_chip_div <= '0;
      word_symbol <= '0;
      word_block <= '0;
      word_count <= '0;
      coarse_end_seen <= 1'b0;
      frozen <= 1'b0;
    end else if (word_valid) begin
      word_data <= adc_word;

      if (word_address == LAST_ADDRESS) begin
        word_address <= '0;
      end else begin
        word_address <= word_address + 13'd1;
      end

      if (word_count != MIN_LAST_WORD) begin
        word_count <= word_count + 13'd1;
      end

      // The next word starts a new symbol when this one reaches chip 503 or later.
      if (symbol_wrap) begin
        word_chip <= word_chip - 9'(CHIPS - LANES);
        word_chip_mod <= 3'(word_chip - 9'(CHIPS - LANES));
        word_chip_div <= '0;
        if (word_symbol == LAST_SYMBOL) begin
          word_symbol <= '0;
          if (word_block != 4'hF) begin
            word_block <= word_block + 4'd1;
          end
        end else begin
          word_symbol <= word_symbol + 4'd1;
        end
      end else begin
        word_chip <= word_chip + 9'(LANES);
        word_chip_div <= word_chip_div + 7'd1;
      end

      if (holds_coarse_end) begin
        coarse_end_seen <= 1'b1;
      end

      if (last_word) begin
        word_valid <= 1'b0;
        frozen <= 1'b1;
      end
    end
  end

  // first replayed word, 4877 words back from word F
  assign fine_address_sum = {1'b0, word_address} + {1'b0, FINE_OFFSET};
  assign fine_address = (fine_address_sum >= 14'(HISTORY_WORDS)) ? 13'(fine_address_sum - 14'(HISTORY_WORDS)) : fine_address_sum[12:0];
  assign fine_chip = (word_chip == 9'd0) ? 9'(CHIPS - 1) : word_chip - 9'd1;

endmodule

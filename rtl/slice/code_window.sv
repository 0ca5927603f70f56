// Code table copy and the code window shared by the lag engines.
// The window holds the expanded reference (three zero chips after every code chip) around the word
// in the engines' input stage. Each consumed word shifts it by five chips, and the two code entries
// for the new chips are read from the table at a feed pointer that steps with the word. Before a
// pass the window is filled from the pass's first position; between coarse passes of one block it
// jumps back by ENGINES - 3 chips, which is why it is kept 2 * ENGINES + 1 chips long.
module code_window #(
  parameter int ENGINES = siena_pkg::ENGINES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // code table writes
  input  logic                     code_write,
  input  logic [2:0]               code_word,
  input  logic [31:0]              code_data,

  // alignment
  input  logic                     load,
  input  logic [8:0]               load_position,
  input  logic                     shift,
  input  logic                     jump,
  output logic                     loading,

  // per engine {negative, nonzero}, per engine group the lane of the first code chip
  output logic [2*ENGINES-1:0]     code_first,
  output logic [2*ENGINES-1:0]     code_second,
  output logic [15:0]              lane_select
);

  localparam int CHIPS = siena_pkg::CHIPS;
  localparam int ENTRIES = siena_pkg::CODE_LENGTH;
  localparam int LENGTH = 2 * ENGINES + 1;
  localparam int FILLS = (ENGINES + 4 + 4) / 5;
  localparam int JUMP_CHIPS = 3 - ENGINES;

  // table index change for a jump, by the feed offset
  function automatic int wrap(input int value, input int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  function automatic int jump_offset(input int offset);
    return wrap(offset - JUMP_CHIPS, 4);
  endfunction

  function automatic logic [6:0] jump_entries(input int offset);
    return 7'(wrap((JUMP_CHIPS + jump_offset(offset) - offset) / 4, ENTRIES));
  endfunction

  localparam logic [27:0] JUMP_FIRST = {
    jump_entries(3), jump_entries(2), jump_entries(1), jump_entries(0)
  };
  localparam logic [7:0] JUMP_OFFSET = {
    2'(jump_offset(3)), 2'(jump_offset(2)), 2'(jump_offset(1)), 2'(jump_offset(0))
  };
  localparam logic [9:0] FILL_BACK = 10'(CHIPS - 5 * (FILLS - 1));

  function automatic logic [6:0] add_entries(input logic [6:0] base, input logic [6:0] step);
    logic [7:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    if (sum >= 8'(ENTRIES)) begin
      sum = sum - 8'(ENTRIES);
    end
    return sum[6:0];
  endfunction

  // half the entry after base + step, where entry 127 stands for entry 0
  function automatic logic [5:0] add_entries_next(input logic [6:0] base, input logic [6:0] step);
    logic [7:0] sum;
    sum = {1'b0, base} + {1'b0, step} + 8'd1;
    if (sum > 8'(ENTRIES)) begin
      sum = sum - 8'(ENTRIES);
    end
    return sum[6:1];
  endfunction

  logic [2*ENTRIES-1:0] table_bits;
  logic [1:0] window [LENGTH];
  logic [1:0] phase;

  // feed pointer: first table entry m, (m + 1) / 2, and the chip offset of entry m
  logic [6:0] feed_first;
  logic [5:0] feed_pair;
  logic [1:0] feed_offset;

  logic [1:0] fill_state;
  logic [2:0] fill_count;
  logic [8:0] fill_position;
  logic [6:0] fill_entry;

  logic [1:0] first_entry;
  logic [1:0] second_entry;
  logic [1:0] feed [5];
  logic       advance;

  // code table, one clock gate a code word in place of load enables
  for (genvar w = 0; w < 8; w++) begin : gen_word
    logic word_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(code_write && code_word == 3'(w)),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    for (genvar i = 0; i < 16 && 16 * w + i < ENTRIES; i++) begin : gen_entry
      logic [1:0] entry;

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= 2'b00;
        end else begin
          entry <= {code_data[2*i+1] & code_data[2*i], code_data[2*i]};
        end
      end

      assign table_bits[2*(16*w + i) +: 2] = entry;
    end
  end

  // The table is read as even and odd entries, so each read port is a 64-way selection. Entry 127
  // of the odd half is entry 0, which keeps the pair (m, m + 1) one even and one odd entry.
  logic [1:0] even_entry [64];
  logic [1:0] odd_entry [64];
  logic [5:0] even_index;
  logic [5:0] odd_index;
  logic [1:0] even_value;
  logic [1:0] odd_value;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      even_entry[i] = table_bits[4*i +: 2];
      odd_entry[i] = (i == 63) ? table_bits[1:0] : table_bits[4*i + 2 +: 2];
    end
  end

  assign even_index = feed_first[0] ? feed_pair : feed_first[6:1];
  assign odd_index = feed_first[0] ? feed_first[6:1] : feed_pair;
  assign even_value = even_entry[even_index];
  assign odd_value = odd_entry[odd_index];
  assign first_entry = feed_first[0] ? odd_value : even_value;
  assign second_entry = feed_first[0] ? even_value : odd_value;

  // new chips for one shift
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      feed[o] = (feed_offset == 2'(o)) ? first_entry : 2'b00;
    end
    feed[4] = (feed_offset == 2'd0) ? second_entry : 2'b00;
  end

  // window fill before a pass
  assign loading = fill_state != 2'd0;
  assign fill_entry = 7'((10'(fill_position) + 10'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= 2'd0;
      fill_count <= 3'd0;
      fill_position <= 9'd0;
    end else begin
      case (fill_state)
        2'd0: begin
          if (load) begin
            fill_position <= (10'(load_position) + FILL_BACK >= 10'(CHIPS))
                           ? 9'(10'(load_position) + FILL_BACK - 10'(CHIPS))
                           : 9'(10'(load_position) + FILL_BACK);
            fill_count <= 3'(FILLS);
            fill_state <= 2'd1;
          end
        end
        2'd1: begin
          fill_state <= 2'd2;
        end
        default: begin
          fill_count <= fill_count - 3'd1;
          if (fill_count == 3'd1) begin
            fill_state <= 2'd0;
          end
        end
      endcase
    end
  end

  assign advance = shift || (fill_state == 2'd2);

  // feed pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_first <= 7'd0;
      feed_pair <= 6'd0;
      feed_offset <= 2'd0;
    end else if (fill_state == 2'd1) begin
      feed_first <= (fill_entry == 7'(ENTRIES)) ? 7'd0 : fill_entry;
      feed_pair <= (fill_entry == 7'(ENTRIES)) ? 6'd0 : 6'((fill_entry + 7'd1) >> 1);
      feed_offset <= 2'(3'd4 - 3'(fill_position[1:0]));
    end else if (jump) begin
      feed_first <= add_entries(feed_first, JUMP_FIRST[7*feed_offset +: 7]);
      feed_pair <= add_entries_next(feed_first, JUMP_FIRST[7*feed_offset +: 7]);
      feed_offset <= JUMP_OFFSET[2*feed_offset +: 2];
    end else if (advance) begin
      if (feed_offset == 2'd0) begin
        feed_first <= add_entries(feed_first, 7'd2);
        feed_pair <= add_entries_next(feed_first, 7'd2);
        feed_offset <= 2'd3;
      end else begin
        feed_first <= add_entries(feed_first, 7'd1);
        feed_pair <= add_entries_next(feed_first, 7'd1);
        feed_offset <= feed_offset - 2'd1;
      end
    end
  end

  // window, clocked only when it moves
  logic window_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(jump || advance),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LENGTH; i++) begin
        window[i] <= 2'b00;
      end
      phase <= 2'd0;
    end else if (jump) begin
      for (int i = 0; i < LENGTH; i++) begin
        if (i >= ENGINES - 3) begin
          window[i] <= window[i - (ENGINES - 3)];
        end else begin
          window[i] <= window[i + 5];
        end
      end
      phase <= phase + 2'(ENGINES + 1);
    end else begin
      for (int i = 0; i < LENGTH - 5; i++) begin
        window[i] <= window[i + 5];
      end
      for (int o = 0; o < 5; o++) begin
        window[LENGTH - 5 + o] <= feed[o];
      end
      phase <= feed_offset;
    end
  end

  // engine e sees chips (b - e) to (b - e + 4), where window[LENGTH - 5] holds chip b
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      code_first[2*e +: 2] = window[LENGTH - 5 - e] | window[LENGTH - 4 - e]
                           | window[LENGTH - 3 - e] | window[LENGTH - 2 - e];
      code_second[2*e +: 2] = window[LENGTH - 1 - e];
    end
    for (int g = 0; g < 4; g++) begin
      lane_select[4*g +: 4] = 4'b0001 << (2'(g) + phase);
    end
  end

endmodule

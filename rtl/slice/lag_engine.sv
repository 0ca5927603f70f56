// Lag engine: correlates one lag over a pass (coarse) or over each fine window.
// Only two of a word's five lanes can meet a code chip (one every four chips), the group's first
// code lane and, when that is lane 0, lane 4. The first stage applies the codes and registers the
// word's sum, so the loop holds only the 20-bit adders into the running totals. Coarse engines pick
// the sum among shared lane sums; engines that take part in fine passes (FINE) build it from the two
// terms, because they also split the word at a window boundary: the lanes before it close the
// running window into the hold register and the rest open the next one.
module lag_engine #(
  parameter bit FINE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // input stage: samples {Q, I} and codes {negative, nonzero}
  input  logic [23:0] sample_first,
  input  logic [23:0] sample_second,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0] pair_sum,
  input  logic [25:0] pair_difference,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  code_first,
  input  logic [1:0]  code_second,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        first_low,
  input  logic        second_low,
  /* verilator lint_on UNUSEDSIGNAL */

  // word in the input stage: taken, opens a window, closes one
  input  logic        word_step,
  input  logic        word_restart,
  input  logic        word_close,

  output logic signed [19:0] hold_i,
  output logic signed [19:0] hold_q
);

  // Separate gates for the running totals and the hold register replace their load enables.
  logic stage_clk;
  logic total_clk;
  logic hold_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  // Each engine keeps its own copy of the stage controls, on its own gated clock so that the copies
  // stay separate and their fan-out stays out of the loop. A value left over from a gated period can
  // only disturb the totals before a pass, whose first word restarts them.
  logic step;
  logic restart;
  logic close;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      restart <= 1'b0;
      close <= 1'b0;
    end else begin
      step <= word_step;
      restart <= word_restart;
      close <= word_close;
    end
  end

  clock_gate u_total_gate (
    .clk(clk),
    .enable(enable & step),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(enable & step & close),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  logic signed [19:0] total_i;
  logic signed [19:0] total_q;

  if (FINE) begin : gen_split
    // code select: a negative code inverts the sample and adds one through a carry input
    logic [12:0] first_i;
    logic [12:0] first_q;
    logic [12:0] second_i;
    logic [12:0] second_q;
    logic        first_carry;
    logic        second_carry;

    assign first_i = (13'(signed'(sample_first[11:0])) ^ {13{code_first[1]}}) & {13{code_first[0]}};
    assign first_q = (13'(signed'(sample_first[23:12])) ^ {13{code_first[1]}}) & {13{code_first[0]}};
    assign second_i = (13'(signed'(sample_second[11:0])) ^ {13{code_second[1]}}) & {13{code_second[0]}};
    assign second_q = (13'(signed'(sample_second[23:12])) ^ {13{code_second[1]}}) & {13{code_second[0]}};
    assign first_carry = code_first[1] & code_first[0];
    assign second_carry = code_second[1] & code_second[0];

    logic signed [13:0] word_i;
    logic signed [13:0] word_q;
    logic signed [13:0] low_i;
    logic signed [13:0] low_q;
    logic signed [13:0] high_i;
    logic signed [13:0] high_q;
    logic signed [13:0] first_whole_i;
    logic signed [13:0] first_whole_q;
    logic signed [13:0] second_whole_i;
    logic signed [13:0] second_whole_q;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;

    // Each lane lies wholly before or after the boundary, so low and high are chosen among the
    // two terms and their sum.
    assign first_whole_i = 14'(signed'(first_i)) + 14'(first_carry);
    assign first_whole_q = 14'(signed'(first_q)) + 14'(first_carry);
    assign second_whole_i = 14'(signed'(second_i)) + 14'(second_carry);
    assign second_whole_q = 14'(signed'(second_q)) + 14'(second_carry);
    assign word_i = first_whole_i + second_whole_i;
    assign word_q = first_whole_q + second_whole_q;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_i <= '0;
        low_q <= '0;
        high_i <= '0;
        high_q <= '0;
      end else begin
        low_i <= first_low ? (second_low ? word_i : first_whole_i) : 14'sd0;
        low_q <= first_low ? (second_low ? word_q : first_whole_q) : 14'sd0;
        high_i <= first_low ? (second_low ? 14'sd0 : second_whole_i) : word_i;
        high_q <= first_low ? (second_low ? 14'sd0 : second_whole_q) : word_q;
      end
    end

    // A closing word adds its low part for the hold register and reloads the total with its high part.
    assign sum_i = total_i + 20'(close ? low_i : high_i);
    assign sum_q = total_q + 20'(close ? low_q : high_q);

    always_ff @(posedge total_clk or negedge rst_n) begin
      if (!rst_n) begin
        total_i <= '0;
        total_q <= '0;
      end else begin
        total_i <= restart ? 20'(high_i) : sum_i;
        total_q <= restart ? 20'(high_q) : sum_q;
      end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_i <= '0;
        hold_q <= '0;
      end else begin
        hold_i <= sum_i;
        hold_q <= sum_q;
      end
    end
  end else begin : gen_whole
    logic [12:0] base_i;
    logic [12:0] base_q;
    logic        negative;
    logic signed [13:0] word_i;
    logic signed [13:0] word_q;
    logic               word_carry;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;

    // code select: c1 * x(a) + c2 * x(4) is one of 0, x(a), x(4), x(0) + x(4) or x(0) - x(4),
    // negated by inverting it and adding one through the accumulator's carry input
    always_comb begin
      negative = code_first[0] ? code_first[1] : code_second[1];
      if (!code_second[0]) begin
        base_i = code_first[0] ? 13'(signed'(sample_first[11:0])) : 13'd0;
        base_q = code_first[0] ? 13'(signed'(sample_first[23:12])) : 13'd0;
      end else if (!code_first[0]) begin
        base_i = 13'(signed'(sample_second[11:0]));
        base_q = 13'(signed'(sample_second[23:12]));
      end else if (code_first[1] == code_second[1]) begin
        base_i = pair_sum[12:0];
        base_q = pair_sum[25:13];
      end else begin
        base_i = pair_difference[12:0];
        base_q = pair_difference[25:13];
      end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_i <= '0;
        word_q <= '0;
        word_carry <= 1'b0;
      end else begin
        word_i <= 14'(signed'(base_i)) ^ {14{negative}};
        word_q <= 14'(signed'(base_q)) ^ {14{negative}};
        word_carry <= negative;
      end
    end

    assign sum_i = (restart ? 20'sd0 : total_i) + 20'(word_i) + 20'(word_carry);
    assign sum_q = (restart ? 20'sd0 : total_q) + 20'(word_q) + 20'(word_carry);

    always_ff @(posedge total_clk or negedge rst_n) begin
      if (!rst_n) begin
        total_i <= '0;
        total_q <= '0;
      end else begin
        total_i <= sum_i;
        total_q <= sum_q;
      end
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_i <= '0;
        hold_q <= '0;
      end else begin
        hold_i <= sum_i;
        hold_q <= sum_q;
      end
    end
  end

endmodule

// Lag sum unit: noncoherent lag sums, peak and candidate search, fine power and best drift.
// After each coarse pass it squares the held engine sums, two cycles a lag, and adds the power
// into the lag sums in the slice SRAM while tracking the block's peak. A search reads the 127 sums
// once; after a fine pass it reads the 32 accumulators twice, first for the best hypothesis and then
// for the earliest lag at that drift that reaches the threshold. One pipelined squarer serves all
// three jobs.
module lag_sum_unit #(
  parameter int ENGINES = siena_pkg::ENGINES
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // engine results {Q, I}
  input  logic [40*ENGINES-1:0]   holds,

  // coarse update
  input  logic                    pass_ready,
  input  logic [6:0]              pass_index,
  input  logic [4:0]              pass_count,
  input  logic                    first_block,
  input  logic                    block_start,
  output logic                    updating,
  output logic [6:0]              peak_index,
  output logic [31:0]             peak_sum,

  // candidate search
  input  logic                    search_start,
  input  logic [31:0]             threshold,
  input  logic [8:0]              peak_lag,
  input  logic [8:0]              window,
  input  logic [8:0]              lag_base,
  output logic                    search_done,
  output logic                    search_found,
  output logic [6:0]              search_index,
  output logic [31:0]             search_sum,

  // fine selection
  input  logic                    fine_start,
  input  logic [7:0]              ratio,
  output logic                    fine_done,
  output logic [1:0]              fine_lag,
  output logic [1:0]              fine_hypothesis,
  output logic [31:0]             fine_power,

  // SRAM
  output logic                    ram_request,
  output logic                    ram_write,
  output logic [7:0]              ram_address,
  output logic [31:0]             ram_write_data,
  input  logic [31:0]             ram_read_data
);

  localparam int DEPTH = 8;
  localparam logic [8:0] CHIPS = 9'(siena_pkg::CHIPS);

  typedef enum logic [1:0] {
    TOKEN_COARSE,
    TOKEN_SEARCH,
    TOKEN_SCAN,
    TOKEN_RESCAN
  } token_t;

  typedef enum logic [2:0] {
    IDLE,
    COARSE,
    SEARCH,
    FINE_SCAN,
    FINE_THRESHOLD,
    FINE_RESCAN,
    DRAIN
  } job_t;

  job_t        job;
  job_t        after_drain;
  logic [6:0]  count;
  logic        second_half;
  logic [6:0]  coarse_base;
  logic [4:0]  coarse_count;
  logic        coarse_first;

  logic        token_valid [1:DEPTH];
  token_t      token_kind [1:DEPTH];
  logic [7:0]  token_address [1:DEPTH];
  logic [8:0]  token_distance [1:3];
  logic        issue_valid;
  token_t      issue_kind;
  logic [7:0]  issue_address;
  logic [8:0]  scan_distance;
  logic        pipeline_busy;
  logic        coarse_read;
  logic        coarse_write;
  logic        coarse_compare;
  logic        search_compare;
  logic        fine_compare;

  logic [19:0] square_input;
  logic signed [19:0] square_source;
  logic [19:0] engine_sum [64];
  logic [19:0] selected_sum;
  logic [38:0] first_rows;
  logic [38:0] second_rows;
  logic [38:0] first_part;
  logic [38:0] second_part;
  logic [38:0] square;
  logic [38:0] first_square;
  logic [39:0] power;
  logic [31:0] coarse_power;
  logic [31:0] fine_value;
  logic [32:0] added;

  logic        peak_valid;
  logic [8:0]  best_distance;
  logic        best_valid;
  logic [31:0] best_power;
  logic [39:0] product;
  logic [2:0]  product_bit;
  logic [7:0]  ratio_left;
  logic [31:0] fine_threshold;
  logic        chosen;

  // the slice starts one job at a time, and only when the unit is idle
  assert property (@(posedge clk) disable iff (!rst_n) !((pass_ready || search_start || fine_start) && job != IDLE));

  // job sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= IDLE;
      after_drain <= IDLE;
      count <= '0;
      second_half <= 1'b0;
      coarse_base <= '0;
      coarse_count <= '0;
      coarse_first <= 1'b0;
      scan_distance <= '0;
      search_done <= 1'b0;
      fine_done <= 1'b0;
      product <= '0;
      product_bit <= '0;
      ratio_left <= '0;
    end else begin
      search_done <= 1'b0;
      fine_done <= 1'b0;
      case (job)
        IDLE: begin
          count <= '0;
          second_half <= 1'b0;
          if (pass_ready) begin
            coarse_base <= pass_index;
            coarse_count <= pass_count;
            coarse_first <= first_block;
            job <= COARSE;
          end else if (search_start) begin
            scan_distance <= (peak_lag >= lag_base) ? peak_lag - lag_base : peak_lag + CHIPS - lag_base;
            job <= SEARCH;
          end else if (fine_start) begin
            job <= FINE_SCAN;
          end
        end
        COARSE: begin
          second_half <= !second_half;
          if (second_half) begin
            count <= count + 7'd1;
            if (count + 7'd1 == 7'(coarse_count)) begin
              job <= DRAIN;
              after_drain <= IDLE;
            end
          end
        end
        SEARCH: begin
          count <= count + 7'd1;
          scan_distance <= (scan_distance == 9'd0) ? CHIPS - 9'd1 : scan_distance - 9'd1;
          if (count == 7'(siena_pkg::SLICE_LAGS - 1)) begin
            job <= DRAIN;
            after_drain <= SEARCH;
          end
        end
        FINE_SCAN: begin
          count <= count + 7'd1;
          if (count == 7'd31) begin
            job <= DRAIN;
            after_drain <= FINE_THRESHOLD;
          end
        end
        FINE_THRESHOLD: begin
          // threshold = (best power * ratio) >> 8, one ratio bit a cycle from the top
          product_bit <= product_bit - 3'd1;
          ratio_left <= ratio_left << 1;
          product <= (product << 1) + (ratio_left[7] ? 40'(best_power) : 40'd0);
          if (product_bit == 3'd0) begin
            job <= FINE_RESCAN;
            count <= '0;
          end
        end
        FINE_RESCAN: begin
          count <= count + 7'd1;
          if (count == 7'd7) begin
            job <= DRAIN;
            after_drain <= FINE_RESCAN;
          end
        end
        default: begin
          if (!pipeline_busy) begin
            job <= IDLE;
            case (after_drain)
              SEARCH: search_done <= 1'b1;
              FINE_THRESHOLD: begin
                job <= FINE_THRESHOLD;
                product <= '0;
                product_bit <= 3'd7;
                ratio_left <= ratio;
              end
              FINE_RESCAN: fine_done <= 1'b1;
              default: ;
            endcase
          end
        end
      endcase
    end
  end

  assign updating = (job == COARSE) || (job == DRAIN && after_drain == IDLE);

  // issue: one token a lag (coarse), a sum (search) or a hypothesis (fine)
  always_comb begin
    issue_valid = 1'b0;
    issue_kind = TOKEN_COARSE;
    issue_address = '0;
    case (job)
      COARSE: begin
        issue_valid = !second_half;
        issue_address = {1'b0, coarse_base + count};
      end
      SEARCH: begin
        issue_valid = 1'b1;
        issue_kind = TOKEN_SEARCH;
        issue_address = {1'b0, count};
      end
      FINE_SCAN: begin
        issue_valid = !count[0];
        issue_kind = TOKEN_SCAN;
        issue_address = {3'b100, count[2:1], count[4:3], 1'b0};
      end
      FINE_RESCAN: begin
        issue_valid = !count[0];
        issue_kind = TOKEN_RESCAN;
        issue_address = {3'b100, count[2:1], fine_hypothesis, 1'b0};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= 3; d++) begin
        token_distance[d] <= '0;
      end
      for (int d = 1; d <= DEPTH; d++) begin
        token_valid[d] <= 1'b0;
        token_kind[d] <= TOKEN_COARSE;
        token_address[d] <= '0;
      end
    end else begin
      token_valid[1] <= issue_valid;
      token_kind[1] <= issue_kind;
      token_address[1] <= issue_address;
      token_distance[1] <= scan_distance;
      token_distance[2] <= token_distance[1];
      token_distance[3] <= token_distance[2];
      for (int d = 2; d <= DEPTH; d++) begin
        token_valid[d] <= token_valid[d-1];
        token_kind[d] <= token_kind[d-1];
        token_address[d] <= token_address[d-1];
      end
    end
  end

  assign coarse_read = token_valid[2] && token_kind[2] == TOKEN_COARSE && !coarse_first;
  assign coarse_write = token_valid[5] && token_kind[5] == TOKEN_COARSE;
  assign coarse_compare = token_valid[6] && token_kind[6] == TOKEN_COARSE;
  assign search_compare = token_valid[3] && token_kind[3] == TOKEN_SEARCH;
  assign fine_compare = token_valid[8] && token_kind[8][1];

  always_comb begin
    pipeline_busy = 1'b0;
    for (int d = 1; d <= DEPTH; d++) begin
      pipeline_busy = pipeline_busy | token_valid[d];
    end
  end

  // squarer input: held engine sums (coarse) or accumulator words >>> 12 (fine)
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      engine_sum[i] = (i < 2 * ENGINES) ? holds[20*i +: 20] : 20'd0;
    end
  end

  assign selected_sum = engine_sum[{count[4:0], second_half}];
  assign square_source = (job == COARSE) ? signed'(selected_sum) : signed'(ram_read_data[31:12]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_input <= '0;
    end else begin
      square_input <= square_source[19] ? 20'(-square_source) : 20'(square_source);
    end
  end

  // squarer on the magnitude: each cross product m[i] * m[j] appears once, doubled, and the rows
  // are summed in two registered halves
  always_comb begin
    first_rows = '0;
    second_rows = '0;
    for (int i = 0; i < 20; i++) begin
      if (i < 6) begin
        first_rows = first_rows + (square_input[i] ? 39'(square_input >> (i + 1)) << (2 * i + 2) : 39'd0);
      end else begin
        second_rows = second_rows + (square_input[i] ? 39'(square_input >> (i + 1)) << (2 * i + 2) : 39'd0);
      end
      second_rows = second_rows + (39'(square_input[i]) << (2 * i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_part <= '0;
      second_part <= '0;
      square <= '0;
    end else begin
      first_part <= first_rows;
      second_part <= second_rows;
      square <= first_part + second_part;
    end
  end

  // The I square is followed by the Q square, so the power of each pair is valid the cycle after its Q square.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_square <= '0;
      power <= '0;
    end else begin
      first_square <= square;
      power <= 40'(first_square) + 40'(square);
    end
  end

  assign coarse_power = power[39:8];
  assign fine_threshold = product[39:8];
  assign fine_value = (power[39:32] != 8'd0) ? 32'hFFFF_FFFF : power[31:0];
  assign added = 33'(ram_read_data) + 33'(coarse_power);

  // SRAM: coarse read at stage 2 and write at stage 5, search and fine reads at issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_request <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
    end else begin
      ram_request <= 1'b0;
      ram_write <= 1'b0;
      if (job == SEARCH || job == FINE_SCAN || job == FINE_RESCAN) begin
        ram_request <= 1'b1;
        ram_address <= (job == SEARCH) ? issue_address : {issue_address[7:1], count[0]};
      end else if (coarse_write) begin
        ram_request <= 1'b1;
        ram_write <= 1'b1;
        ram_address <= token_address[5];
        if (coarse_first) begin
          ram_write_data <= coarse_power;
        end else begin
          ram_write_data <= added[32] ? 32'hFFFF_FFFF : added[31:0];
        end
      end else if (coarse_read) begin
        ram_request <= 1'b1;
        ram_address <= token_address[2];
      end
    end
  end

  // peak of the block, ties to the lowest lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_index <= '0;
      peak_sum <= '0;
    end else if (pass_ready && block_start) begin
      peak_valid <= 1'b0;
    end else if (coarse_compare) begin
      if (!peak_valid || ram_write_data > peak_sum) begin
        peak_valid <= 1'b1;
        peak_index <= token_address[6][6:0];
        peak_sum <= ram_write_data;
      end
    end
  end

  // candidate: largest distance to the peak within the window among sums at the threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_found <= 1'b0;
      search_index <= '0;
      search_sum <= '0;
      best_distance <= '0;
    end else if (search_start) begin
      search_found <= 1'b0;
      search_index <= '0;
      search_sum <= '0;
    end else if (search_compare && ram_read_data >= threshold && token_distance[3] <= window
                 && (!search_found || token_distance[3] > best_distance)) begin
      search_found <= 1'b1;
      search_index <= token_address[3][6:0];
      search_sum <= ram_read_data;
      best_distance <= token_distance[3];
    end
  end

  // fine: best hypothesis (h outer, k inner, first strictly larger), then earliest lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_power <= '0;
      fine_hypothesis <= '0;
      chosen <= 1'b0;
      fine_lag <= '0;
      fine_power <= '0;
    end else if (fine_start) begin
      best_valid <= 1'b0;
      chosen <= 1'b0;
    end else if (fine_compare) begin
      if (token_kind[8] == TOKEN_SCAN) begin
        if (!best_valid || fine_value > best_power) begin
          best_valid <= 1'b1;
          best_power <= fine_value;
          fine_hypothesis <= token_address[8][2:1];
        end
      end else if (!chosen && fine_value >= fine_threshold) begin
        chosen <= 1'b1;
        fine_lag <= token_address[8][4:3];
        fine_power <= fine_value;
      end
    end
  end

endmodule

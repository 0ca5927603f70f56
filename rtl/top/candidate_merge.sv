// Candidate merge: global peak, search threshold, first-path slice and the result register.
// Each slice response is held until the next command that asks for one. The peak and the
// first path are found by a two-level compare over a few cycles, and the threshold product is
// built by shift and add, since none of this is in a hurry.
module candidate_merge
  import siena_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // slice responses
  input  logic [3:0]            cand_valid,
  input  logic [3:0][8:0]       cand_lag,
  input  logic [3:0][15:0]      cand_drift,
  input  logic [3:0][31:0]      cand_mag,
  input  logic                  clear_responses,
  output logic                  responses_complete,

  // settings
  input  logic [31:0]           peak_min,
  input  logic [7:0]            ratio,

  // global peak and threshold
  input  logic                  peak_start,
  output logic                  peak_done,
  output logic                  found,
  output logic [8:0]            peak_lag,
  output logic [31:0]           peak_sum,
  output logic [31:0]           threshold,

  // first path
  input  logic                  first_start,
  output logic                  first_done,

  // result port
  input  logic                  result_load,
  input  logic                  result_found,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,
  output logic                  result_taken
);

  // responses
  logic [3:0]       response_seen;
  logic [3:0][8:0]  response_lag;
  logic [3:0][15:0] response_drift;
  logic [3:0][31:0] response_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_seen <= '0;
      response_lag <= '0;
      response_drift <= '0;
      response_mag <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (cand_valid[s]) begin
          response_seen[s] <= 1'b1;
          response_lag[s] <= cand_lag[s];
          response_drift[s] <= cand_drift[s];
          response_mag[s] <= cand_mag[s];
        end else if (clear_responses) begin
          response_seen[s] <= 1'b0;
        end
      end
    end
  end

  assign responses_complete = &response_seen;

  // peak: largest sum, ties to the lower slice
  logic [3:0]  peak_step;
  logic        pair_low_upper;
  logic        pair_high_upper;
  logic [31:0] pair_low_mag;
  logic [31:0] pair_high_mag;
  logic [8:0]  pair_low_lag;
  logic [8:0]  pair_high_lag;
  logic [31:0] product;
  logic [7:0]  ratio_bits;
  logic [2:0]  product_step;
  logic [32:0] product_sum;
  logic        unused_product_bit;

  assign product_sum = {1'b0, product} + (ratio_bits[0] ? {1'b0, peak_sum} : 33'd0);
  assign unused_product_bit = product_sum[0];
  assign pair_low_upper = response_mag[1] > response_mag[0];
  assign pair_high_upper = response_mag[3] > response_mag[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_step <= '0;
      pair_low_mag <= '0;
      pair_high_mag <= '0;
      pair_low_lag <= '0;
      pair_high_lag <= '0;
      peak_sum <= '0;
      peak_lag <= '0;
      found <= 1'b0;
      product <= '0;
      ratio_bits <= '0;
      product_step <= '0;
      threshold <= '0;
      peak_done <= 1'b0;
    end else begin
      peak_done <= 1'b0;
      if (peak_start) begin
        peak_step <= 4'd1;
      end else if (peak_step == 4'd1) begin
        pair_low_mag <= pair_low_upper ? response_mag[1] : response_mag[0];
        pair_low_lag <= pair_low_upper ? response_lag[1] : response_lag[0];
        pair_high_mag <= pair_high_upper ? response_mag[3] : response_mag[2];
        pair_high_lag <= pair_high_upper ? response_lag[3] : response_lag[2];
        peak_step <= 4'd2;
      end else if (peak_step == 4'd2) begin
        if (pair_high_mag > pair_low_mag) begin
          peak_sum <= pair_high_mag;
          peak_lag <= pair_high_lag;
        end else begin
          peak_sum <= pair_low_mag;
          peak_lag <= pair_low_lag;
        end
        peak_step <= 4'd3;
      end else if (peak_step == 4'd3) begin
        found <= peak_sum > peak_min;
        product <= '0;
        ratio_bits <= ratio;
        product_step <= 3'd7;
        peak_step <= 4'd4;
      end else if (peak_step == 4'd4) begin
        // Threshold product, one ratio bit a cycle from the bottom. The bit shifted out each
        // cycle lies below bit 8 of the product, so it never reaches the threshold.
        product <= product_sum[32:1];
        ratio_bits <= {1'b0, ratio_bits[7:1]};
        product_step <= product_step - 3'd1;
        if (product_step == 3'd0) begin
          peak_step <= 4'd5;
        end
      end else if (peak_step == 4'd5) begin
        threshold <= product;
        peak_done <= 1'b1;
        peak_step <= '0;
      end
    end
  end

  // first path: largest (p - lag) mod 508 among slices with a candidate
  logic [1:0]       first_step;
  logic [3:0]       has_candidate;
  logic [3:0][8:0]  distance;
  logic             first_low_upper;
  logic             first_high_upper;
  logic             first_low_has;
  logic             first_high_has;
  logic [8:0]       first_low_distance;
  logic [8:0]       first_high_distance;
  logic [1:0]       first_low_slice;
  logic [1:0]       first_high_slice;
  logic [1:0]       first_slice;

  assign first_low_upper = has_candidate[1] && (!has_candidate[0] || (distance[1] > distance[0]));
  assign first_high_upper = has_candidate[3] && (!has_candidate[2] || (distance[3] > distance[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= '0;
      has_candidate <= '0;
      distance <= '0;
      first_low_has <= 1'b0;
      first_high_has <= 1'b0;
      first_low_distance <= '0;
      first_high_distance <= '0;
      first_low_slice <= '0;
      first_high_slice <= '0;
      first_slice <= '0;
      first_done <= 1'b0;
    end else begin
      first_done <= 1'b0;
      if (first_start) begin
        for (int s = 0; s < SLICES; s++) begin
          has_candidate[s] <= response_lag[s] != NO_LAG;
          if (peak_lag >= response_lag[s]) begin
            distance[s] <= peak_lag - response_lag[s];
          end else begin
            distance[s] <= peak_lag + 9'(CHIPS) - response_lag[s];
          end
        end
        first_step <= 2'd1;
      end else if (first_step == 2'd1) begin
        first_low_has <= has_candidate[0] || has_candidate[1];
        first_low_distance <= first_low_upper ? distance[1] : distance[0];
        first_low_slice <= first_low_upper ? 2'd1 : 2'd0;
        first_high_has <= has_candidate[2] || has_candidate[3];
        first_high_distance <= first_high_upper ? distance[3] : distance[2];
        first_high_slice <= first_high_upper ? 2'd3 : 2'd2;
        first_step <= 2'd2;
      end else if (first_step == 2'd2) begin
        if (first_high_has && (!first_low_has || (first_high_distance > first_low_distance))) begin
          first_slice <= first_high_slice;
        end else begin
          first_slice <= first_low_slice;
        end
        first_done <= 1'b1;
        first_step <= '0;
      end
    end
  end

  // result register and transfer
  assign result_taken = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (result_load) begin
        res_valid <= 1'b1;
        if (result_found) begin
          res_data <= {6'd0, 1'b1, response_lag[first_slice], response_drift[first_slice], response_mag[first_slice]};
        end else begin
          res_data <= {6'd0, 1'b0, 9'd0, 16'd0, peak_sum};
        end
      end else if (result_taken) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule

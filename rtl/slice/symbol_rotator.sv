// Symbol rotator: coherent accumulation of the fine window sums of engines 0 to 3.
// At each window end the held sums of the four lags are rotated by the phasors of the four drift
// hypotheses and added into the sixteen (lag, drift) accumulators in the slice SRAM. One 20 x 10
// multiplier forms the four products of a rotation in turn and one adder folds them into the two
// accumulator words as they arrive, so a rotation takes five cycles and a window 84 cycles, inside
// the 101 cycles between window ends.
module symbol_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // drift hypotheses
  input  logic         setup,
  input  logic         use_config,
  input  logic [15:0]  config_centre,
  input  logic [15:0]  config_spacing,
  input  logic         drift_update,
  input  logic [1:0]   drift_best,
  output logic [63:0]  steps,

  // windows
  input  logic         window_ready,
  input  logic         window_last,
  input  logic [159:0] holds,
  output logic         busy,
  output logic         done,

  // SRAM
  output logic         ram_request,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [31:0]  ram_write_data,
  input  logic [31:0]  ram_read_data
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  logic [15:0] centre;
  logic [15:0] spacing;
  logic [15:0] step [4];
  logic [15:0] phase [4];
  logic [15:0] work;
  logic [2:0]  setup_state;

  logic        running;
  logic [1:0]  prologue;
  logic [4:0]  rotation;
  logic [2:0]  slot;
  logic        first_window;
  logic        last_window;

  logic [7:0]  phasor_index;
  logic signed [9:0] table_cosine;
  logic signed [9:0] table_sine;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  logic [1:0]  hypothesis;
  logic [1:0]  lag;
  logic [1:0]  next_hypothesis;
  logic [1:0]  previous_hypothesis;
  logic [1:0]  previous_lag;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  logic signed [19:0] multiplicand;
  logic signed [9:0]  multiplier;
  logic [10:0] recoded;
  logic [29:0] booth_row [5];
  logic [29:0] first_rows;
  logic [29:0] second_rows;
  logic [29:0] product;
  logic        take_read;
  logic        subtract;
  logic [31:0] adder_first;
  logic [31:0] adder_second;
  logic [31:0] adder_sum;
  logic [31:0] accumulated;

  assign hypothesis = rotation[3:2];
  assign lag = rotation[1:0];
  assign next_hypothesis = hypothesis + 2'd1;
  assign previous_hypothesis = 2'(({1'b0, rotation} - 6'd1) >> 2);
  assign previous_lag = 2'(rotation - 5'd1);
  assign sum_i = holds[40*lag +: 20];
  assign sum_q = holds[40*lag + 20 +: 20];
  assign busy = running;

  // a window end while the previous window is still rotating would be lost
  assert property (@(posedge clk) disable iff (!rst_n) !(window_ready && running));

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      steps[16*h +: 16] = step[h];
    end
  end

  // step_h = centre + (2h - 3) * spacing, one addition a cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      spacing <= 16'd64;
      work <= '0;
      setup_state <= 3'd0;
      for (int h = 0; h < 4; h++) begin
        step[h] <= '0;
      end
    end else if (setup) begin
      if (use_config) begin
        centre <= config_centre;
        spacing <= config_spacing;
      end
      setup_state <= 3'd1;
    end else if (drift_update) begin
      centre <= step[drift_best];
      spacing <= spacing >> 1;
    end else begin
      case (setup_state)
        3'd1: begin
          work <= centre - spacing;
          setup_state <= 3'd2;
        end
        3'd2: begin
          step[1] <= work;
          work <= work - (spacing << 1);
          setup_state <= 3'd3;
        end
        3'd3: begin
          step[0] <= work;
          work <= centre + spacing;
          setup_state <= 3'd4;
        end
        3'd4: begin
          step[2] <= work;
          work <= work + (spacing << 1);
          setup_state <= 3'd5;
        end
        3'd5: begin
          step[3] <= work;
          setup_state <= 3'd0;
        end
        default: begin
          setup_state <= 3'd0;
        end
      endcase
    end
  end

  // window schedule: two prologue cycles for the first phasor, then rotations 0 to 15 and two
  // cycles of a sixteenth period that finish the Q word of rotation 15
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      prologue <= 2'd0;
      rotation <= 5'd0;
      slot <= 3'd0;
      first_window <= 1'b1;
      last_window <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (setup) begin
        first_window <= 1'b1;
      end
      if (window_ready) begin
        running <= 1'b1;
        prologue <= 2'd2;
        rotation <= 5'd0;
        slot <= 3'd0;
        last_window <= window_last;
      end else if (running) begin
        if (prologue != 2'd0) begin
          prologue <= prologue - 2'd1;
        end else if (rotation == 5'd16 && slot == 3'd1) begin
          running <= 1'b0;
          first_window <= 1'b0;
          done <= last_window;
        end else if (slot == 3'd4) begin
          slot <= 3'd0;
          rotation <= rotation + 5'd1;
        end else begin
          slot <= slot + 3'd1;
        end
      end
    end
  end


  // phasors
  phasor_table u_table (
    .index(phasor_index),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_index <= '0;
      cosine <= '0;
      sine <= '0;
      for (int h = 0; h < 4; h++) begin
        phase[h] <= '0;
      end
    end else begin
      if (setup) begin
        for (int h = 0; h < 4; h++) begin
          phase[h] <= '0;
        end
      end
      if (running && prologue == 2'd2) begin
        phasor_index <= phase[0][15:8];
      end else if (running && prologue == 2'd1) begin
        cosine <= table_cosine;
        sine <= table_sine;
        phase[0] <= phase[0] + step[0];
      end else if (running && prologue == 2'd0 && rotation < 5'd15 && lag == 2'd3) begin
        if (slot == 3'd2) begin
          phasor_index <= phase[next_hypothesis][15:8];
        end
        if (slot == 3'd4) begin
          cosine <= table_cosine;
          sine <= table_sine;
          phase[next_hypothesis] <= phase[next_hypothesis] + step[next_hypothesis];
        end
      end
    end
  end

  // products in the order sI*C, sQ*S, sI*S, sQ*C
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
    end else if (running && prologue == 2'd0 && rotation < 5'd16 && slot < 3'd4) begin
      multiplicand <= slot[0] ? sum_q : sum_i;
      multiplier <= (slot[0] ^ slot[1]) ? sine : cosine;
    end
  end

  // radix-4 Booth multiplier: five rows, summed as three and two rows, then added
  assign recoded = {multiplier, 1'b0};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic one;
      logic two;
      logic negative;
      logic [20:0] chosen;

      one = recoded[2*k+1] ^ recoded[2*k];
      two = (recoded[2*k+2] & ~recoded[2*k+1] & ~recoded[2*k])
          | (~recoded[2*k+2] & recoded[2*k+1] & recoded[2*k]);
      negative = recoded[2*k+2];
      chosen = one ? 21'(multiplicand) : (two ? {multiplicand, 1'b0} : 21'd0);
      booth_row[k] = (30'(signed'(chosen ^ {21{negative}})) << (2 * k)) + (30'(negative) << (2 * k));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_rows <= '0;
      second_rows <= '0;
      product <= '0;
    end else begin
      first_rows <= booth_row[0] + booth_row[1] + booth_row[2];
      second_rows <= booth_row[3] + booth_row[4];
      product <= first_rows + second_rows;
    end
  end

  // The product of operand slot q arrives three cycles later, so rotation r's products land in its
  // slots 3 and 4 and in slots 0 and 1 of rotation r + 1. Each accumulator word is read early
  // enough to meet its first product:
  //   slot 0  read aI(r); aQ(r - 1) + sI*S
  //   slot 1  write aQ(r - 1) after + sQ*C
  //   slot 2  read aQ(r)
  //   slot 3  aI(r) + sI*C
  //   slot 4  write aI(r) after - sQ*S
  assign adder_first = take_read ? (first_window ? 32'd0 : ram_read_data) : accumulated;
  assign adder_second = 32'(signed'(product)) ^ {32{subtract}};
  assign adder_sum = adder_first + adder_second + 32'(subtract);

  // adder controls for the coming slot
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_read <= 1'b0;
      subtract <= 1'b0;
    end else begin
      take_read <= (prologue == 2'd1) || (slot == 3'd2) || (slot == 3'd4);
      subtract <= slot == 3'd3;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= '0;
    end else begin
      accumulated <= adder_sum;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_request <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
    end else begin
      ram_request <= 1'b0;
      ram_write <= 1'b0;
      if (running && prologue == 2'd0) begin
        case (slot)
          3'd0: begin
            if (rotation < 5'd16) begin
              ram_request <= 1'b1;
              ram_address <= {3'b100, lag, hypothesis, 1'b0};
            end
          end
          3'd1: begin
            if (rotation != 5'd0) begin
              ram_request <= 1'b1;
              ram_write <= 1'b1;
              ram_address <= {3'b100, previous_lag, previous_hypothesis, 1'b1};
              ram_write_data <= adder_sum;
            end
          end
          3'd2: begin
            if (rotation < 5'd16) begin
              ram_request <= 1'b1;
              ram_address <= {3'b100, lag, hypothesis, 1'b1};
            end
          end
          3'd4: begin
            if (rotation < 5'd16) begin
              ram_request <= 1'b1;
              ram_write <= 1'b1;
              ram_address <= {3'b100, lag, hypothesis, 1'b0};
              ram_write_data <= adder_sum;
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule

// Register port: request/acknowledge access to the control, status and code registers.
// A request is registered first and answered on the next cycle with a one-cycle acknowledge,
// and no new request is taken while one is pending or acknowledged. Configuration writes are
// refused while a frame is busy, and every accepted write of a slice setting is forwarded to
// all four slices.
module register_port
  import siena_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // settings
  output logic        enable,
  output logic [3:0]  coarse_blocks,
  output logic [7:0]  ratio,
  output logic [31:0] peak_min,
  output logic [2:0]  fine_passes,
  output logic [7:0]  adc_config,

  // slice configuration
  output logic [3:0]  cfg_select,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  // status and measurements
  input  logic        busy,
  input  logic        result_pending,
  input  logic [3:0]  cand_busy,
  input  logic        trigger_missed,
  input  logic        start,
  input  logic        result_load,
  input  logic [12:0] fine_cycles,
  input  logic [31:0] peak_sum,
  input  logic [8:0]  peak_lag
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COARSE_BLOCKS = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD_RATIO = 8'h03;
  localparam logic [7:0] ADDR_SEARCH_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_PEAK_MIN = 8'h05;
  localparam logic [7:0] ADDR_DRIFT_CENTRE = 8'h06;
  localparam logic [7:0] ADDR_DRIFT_SPACING = 8'h07;
  localparam logic [7:0] ADDR_FINE_PASSES = 8'h08;
  localparam logic [7:0] ADDR_ADC_CONFIG = 8'h09;
  localparam logic [7:0] ADDR_FINE_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_FRAME_CYCLES = 8'h11;
  localparam logic [7:0] ADDR_PEAK_SUM = 8'h12;
  localparam logic [7:0] ADDR_PEAK_LAG = 8'h13;
  localparam logic [7:0] ADDR_HW_INFO = 8'h14;
  localparam logic [7:0] ADDR_CODE = 8'h20;

  localparam logic [31:0] HW_INFO = {8'd0, 8'(BLOCK_SYMBOLS), 8'(PASSES), 8'(ENGINES)};
  localparam logic [8:0] LAST_CHIP = 9'(CHIPS - 1);

  // request stage
  logic        pending;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else if (pending) begin
      pending <= 1'b0;
    end else if (reg_req && !reg_ack) begin
      pending <= 1'b1;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // decode
  logic       write_access;
  logic       is_code;
  logic [2:0] code_index;
  logic       is_config;
  logic       config_write;
  logic       config_refused;
  logic       status_write;

  assign write_access = pending && request_write;
  assign is_code = request_addr[7:3] == ADDR_CODE[7:3];
  assign code_index = request_addr[2:0];
  assign is_config = is_code || (request_addr == ADDR_CTRL) || ((request_addr >= ADDR_COARSE_BLOCKS) && (request_addr <= ADDR_ADC_CONFIG));
  // A write on the cycle that accepts a trigger is refused too, so a frame never sees a setting change.
  assign config_refused = write_access && is_config && (busy || start);
  assign config_write = write_access && is_config && !busy && !start;
  assign status_write = write_access && (request_addr == ADDR_STATUS);

  // stored values after masking and clamping
  logic [3:0]  blocks_value;
  logic [8:0]  window_value;
  logic [2:0]  passes_value;
  logic [31:0] code_value;

  assign blocks_value = (request_data[3:0] == 4'd0) ? 4'd1 : request_data[3:0];
  assign window_value = (request_data[8:0] > LAST_CHIP) ? LAST_CHIP : request_data[8:0];
  assign passes_value = (request_data[2:0] == 3'd0) ? 3'd1 : ((request_data[2:0] > 3'd4) ? 3'd4 : request_data[2:0]);
  assign code_value = (code_index == 3'd7) ? {2'b00, request_data[29:0]} : request_data;

  // settings
  logic [8:0]       search_window;
  logic [15:0]      drift_centre;
  logic [15:0]      drift_spacing;
  logic [7:0][31:0] code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      coarse_blocks <= 4'd4;
      ratio <= 8'd64;
      search_window <= 9'd64;
      peak_min <= '0;
      drift_centre <= '0;
      drift_spacing <= 16'd64;
      fine_passes <= 3'd1;
      adc_config <= 8'd1;
      code <= '0;
    end else if (config_write) begin
      if (is_code) begin
        code[code_index] <= code_value;
      end
      case (request_addr)
        ADDR_CTRL: enable <= request_data[0];
        ADDR_COARSE_BLOCKS: coarse_blocks <= blocks_value;
        ADDR_THRESHOLD_RATIO: ratio <= request_data[7:0];
        ADDR_SEARCH_WINDOW: search_window <= window_value;
        ADDR_PEAK_MIN: peak_min <= request_data;
        ADDR_DRIFT_CENTRE: drift_centre <= request_data[15:0];
        ADDR_DRIFT_SPACING: drift_spacing <= request_data[15:0];
        ADDR_FINE_PASSES: fine_passes <= passes_value;
        ADDR_ADC_CONFIG: adc_config <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // forward slice settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_select <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_select <= '0;
      cfg_write <= 1'b0;
      if (config_write) begin
        if (is_code) begin
          cfg_select <= '1;
          cfg_write <= 1'b1;
          cfg_addr <= CFG_CODE + {5'd0, code_index};
          cfg_wdata <= code_value;
        end
        case (request_addr)
          ADDR_THRESHOLD_RATIO: begin
            cfg_select <= '1;
            cfg_write <= 1'b1;
            cfg_addr <= CFG_RATIO;
            cfg_wdata <= {24'd0, request_data[7:0]};
          end
          ADDR_SEARCH_WINDOW: begin
            cfg_select <= '1;
            cfg_write <= 1'b1;
            cfg_addr <= CFG_WINDOW;
            cfg_wdata <= {23'd0, window_value};
          end
          ADDR_DRIFT_CENTRE: begin
            cfg_select <= '1;
            cfg_write <= 1'b1;
            cfg_addr <= CFG_DRIFT_CENTRE;
            cfg_wdata <= {16'd0, request_data[15:0]};
          end
          ADDR_DRIFT_SPACING: begin
            cfg_select <= '1;
            cfg_write <= 1'b1;
            cfg_addr <= CFG_DRIFT_SPACING;
            cfg_wdata <= {16'd0, request_data[15:0]};
          end
          default: ;
        endcase
      end
    end
  end

  // Sticky status flags. A new event wins over a clear in the same cycle.
  logic trigger_missed_flag;
  logic write_refused_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_missed_flag <= 1'b0;
      write_refused_flag <= 1'b0;
    end else begin
      if (trigger_missed) begin
        trigger_missed_flag <= 1'b1;
      end else if (status_write && request_data[8]) begin
        trigger_missed_flag <= 1'b0;
      end
      if (config_refused) begin
        write_refused_flag <= 1'b1;
      end else if (status_write && request_data[9]) begin
        write_refused_flag <= 1'b0;
      end
    end
  end

  // trigger edge to the edge that raises res_valid
  logic        frame_counting;
  logic [31:0] frame_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counting <= 1'b0;
      frame_cycles <= '0;
    end else if (start) begin
      frame_counting <= 1'b1;
      frame_cycles <= 32'd1;
    end else if (frame_counting) begin
      frame_counting <= !result_load;
      frame_cycles <= frame_cycles + 32'd1;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_code) begin
      read_value = code[code_index];
    end
    case (request_addr)
      ADDR_CTRL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {22'd0, write_refused_flag, trigger_missed_flag, cand_busy, 2'd0, result_pending, busy};
      ADDR_COARSE_BLOCKS: read_value = {28'd0, coarse_blocks};
      ADDR_THRESHOLD_RATIO: read_value = {24'd0, ratio};
      ADDR_SEARCH_WINDOW: read_value = {23'd0, search_window};
      ADDR_PEAK_MIN: read_value = peak_min;
      ADDR_DRIFT_CENTRE: read_value = {16'd0, drift_centre};
      ADDR_DRIFT_SPACING: read_value = {16'd0, drift_spacing};
      ADDR_FINE_PASSES: read_value = {29'd0, fine_passes};
      ADDR_ADC_CONFIG: read_value = {24'd0, adc_config};
      ADDR_FINE_CYCLES: read_value = {19'd0, fine_cycles};
      ADDR_FRAME_CYCLES: read_value = frame_cycles;
      ADDR_PEAK_SUM: read_value = peak_sum;
      ADDR_PEAK_LAG: read_value = {23'd0, peak_lag};
      ADDR_HW_INFO: read_value = HW_INFO;
      default: ;
    endcase
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= pending;
      reg_rdata <= (pending && !request_write) ? read_value : 32'd0;
    end
  end

endmodule

// SIENA-ACQ top level
module siena_acq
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

  // frame and result
  input  logic        trig_sof,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ADC analog inputs
  input  logic        adc_vin_i_p,
  input  logic        adc_vin_i_n,
  input  logic        adc_vin_q_p,
  input  logic        adc_vin_q_n
);

  logic rst_sync_n;

  // ADC and capture
  logic [59:0] adc_dout;
  logic [7:0]  adc_cfg;
  logic [7:0]  adc_config;
  logic        word_valid;
  logic [59:0] word_data;
  logic [12:0] word_address;
  logic [8:0]  word_chip;
  logic [2:0]  word_chip_mod;
  logic [6:0]  word_chip_div;
  logic [3:0]  word_symbol;
  logic [3:0]  word_block;
  logic        frozen;
  logic [12:0] fine_address;
  logic [8:0]  fine_chip;
  logic [3:0]  frame_blocks;

  // settings
  logic        enable;
  logic [3:0]  coarse_blocks;
  logic [7:0]  ratio;
  logic [31:0] peak_min;
  logic [2:0]  fine_passes;

  // frame control
  logic        start;
  logic        busy;
  logic        trigger_missed;
  logic        block_done;
  logic        coarse_start;
  logic        coarse_set;
  logic        fine_start;
  logic [12:0] fine_start_address;
  logic [8:0]  fine_start_chip;
  logic        replay_done;
  logic [12:0] fine_cycles;

  // replay reads
  logic                  history_read;
  logic [12:0]           history_address;
  logic [5:0][59:0]      history_row;
  logic                  accum_read;
  logic                  accum_set;
  logic [6:0]            accum_address;
  logic                  accum_tail;
  logic [1:0][4:0][31:0] accum_row;

  // broadcast wings
  logic         west_valid;
  logic [119:0] west_data;
  logic [8:0]   west_chip;
  logic         west_pass_start;
  logic         west_pass_end;
  logic         west_mode;
  logic [4:0]   west_boundary;
  logic         east_valid;
  logic [119:0] east_data;
  logic [8:0]   east_chip;
  logic         east_pass_start;
  logic         east_pass_end;
  logic         east_mode;
  logic [4:0]   east_boundary;

  // slice configuration and commands
  logic [3:0]       cfg_select;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cmd_valid;
  logic [2:0]       cmd_op;
  logic [3:0][31:0] cmd_arg;

  // slice responses
  logic [3:0]       cand_valid;
  logic [3:0][8:0]  cand_lag;
  logic [3:0][15:0] cand_drift;
  logic [3:0][31:0] cand_mag;
  logic [3:0]       cand_busy;
  logic [3:0]       slice_busy;

  // merge
  logic        clear_responses;
  logic        responses_complete;
  logic        peak_start;
  logic        peak_done;
  logic        found;
  logic [8:0]  peak_lag;
  logic [31:0] peak_sum;
  logic [31:0] threshold;
  logic        first_start;
  logic        first_done;
  logic        result_load;
  logic        result_found;
  logic        result_taken;

  // scan chains
  // Chain k enters slice k/2 and runs through two of its four chains. The
  // flow joins the top's own flops behind them, up to scan_out[k].
  logic [3:0] slice_scan_in [4];
  logic [3:0] slice_scan_out [4];

  for (genvar s = 0; s < 4; s++) begin : gen_slice_scan
    assign slice_scan_in[s] = {slice_scan_out[s][2], scan_in[2*s+1], slice_scan_out[s][0], scan_in[2*s]};
  end

  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  rx_adc u_adc (
    .clk(clk),
    .cfg(adc_cfg),
    .dout(adc_dout),
    .vin_i_p(adc_vin_i_p),
    .vin_i_n(adc_vin_i_n),
    .vin_q_p(adc_vin_q_p),
    .vin_q_n(adc_vin_q_n)
  );

  capture u_capture (
    .clk(clk),
    .rst_n(rst_sync_n),
    .adc_dout(adc_dout),
    .adc_config(adc_config),
    .adc_cfg(adc_cfg),
    .start(start),
    .coarse_blocks(coarse_blocks),
    .frame_blocks(frame_blocks),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_address(word_address),
    .word_chip(word_chip),
    .word_chip_mod(word_chip_mod),
    .word_chip_div(word_chip_div),
    .word_symbol(word_symbol),
    .word_block(word_block),
    .frozen(frozen),
    .fine_address(fine_address),
    .fine_chip(fine_chip)
  );

  history u_history (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .write_valid(word_valid),
    .write_address(word_address),
    .write_data(word_data),
    .read_valid(history_read),
    .read_address(history_address),
    .read_row(history_row)
  );

  symbol_accumulator u_accum (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .frame_blocks(frame_blocks),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_chip(word_chip),
    .word_chip_mod(word_chip_mod),
    .word_chip_div(word_chip_div),
    .word_symbol(word_symbol),
    .word_block(word_block),
    .replay_valid(accum_read),
    .replay_set(accum_set),
    .replay_address(accum_address),
    .replay_tail(accum_tail),
    .replay_row(accum_row),
    .block_done(block_done)
  );

  replay_scheduler u_replay (
    .clk(clk),
    .rst_n(rst_sync_n),
    .coarse_start(coarse_start),
    .coarse_set(coarse_set),
    .fine_start(fine_start),
    .fine_address(fine_start_address),
    .fine_chip(fine_start_chip),
    .replay_done(replay_done),
    .fine_cycles(fine_cycles),
    .history_read(history_read),
    .history_address(history_address),
    .history_row(history_row),
    .accum_read(accum_read),
    .accum_set(accum_set),
    .accum_address(accum_address),
    .accum_tail(accum_tail),
    .accum_row(accum_row),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_chip(west_chip),
    .west_pass_start(west_pass_start),
    .west_pass_end(west_pass_end),
    .west_mode(west_mode),
    .west_boundary(west_boundary),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_chip(east_chip),
    .east_pass_start(east_pass_start),
    .east_pass_end(east_pass_end),
    .east_mode(east_mode),
    .east_boundary(east_boundary)
  );

  candidate_merge u_merge (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cand_valid(cand_valid),
    .cand_lag(cand_lag),
    .cand_drift(cand_drift),
    .cand_mag(cand_mag),
    .clear_responses(clear_responses),
    .responses_complete(responses_complete),
    .peak_min(peak_min),
    .ratio(ratio),
    .peak_start(peak_start),
    .peak_done(peak_done),
    .found(found),
    .peak_lag(peak_lag),
    .peak_sum(peak_sum),
    .threshold(threshold),
    .first_start(first_start),
    .first_done(first_done),
    .result_load(result_load),
    .result_found(result_found),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .result_taken(result_taken)
  );

  register_port u_regs (
    .clk(clk),
    .rst_n(rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .coarse_blocks(coarse_blocks),
    .ratio(ratio),
    .peak_min(peak_min),
    .fine_passes(fine_passes),
    .adc_config(adc_config),
    .cfg_select(cfg_select),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .busy(busy),
    .result_pending(res_valid),
    .cand_busy(slice_busy),
    .trigger_missed(trigger_missed),
    .start(start),
    .result_load(result_load),
    .fine_cycles(fine_cycles),
    .peak_sum(peak_sum),
    .peak_lag(peak_lag)
  );

  acquisition_control u_control (
    .clk(clk),
    .rst_n(rst_sync_n),
    .trig_sof(trig_sof),
    .enable(enable),
    .frame_blocks(frame_blocks),
    .fine_passes(fine_passes),
    .start(start),
    .busy(busy),
    .trigger_missed(trigger_missed),
    .block_done(block_done),
    .frozen(frozen),
    .fine_chip(fine_chip),
    .fine_address(fine_address),
    .coarse_start(coarse_start),
    .coarse_set(coarse_set),
    .fine_start(fine_start),
    .fine_start_address(fine_start_address),
    .fine_start_chip(fine_start_chip),
    .replay_done(replay_done),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg),
    .cand_busy(cand_busy),
    .slice_busy(slice_busy),
    .clear_responses(clear_responses),
    .responses_complete(responses_complete),
    .peak_start(peak_start),
    .peak_done(peak_done),
    .found(found),
    .peak_lag(peak_lag),
    .threshold(threshold),
    .first_start(first_start),
    .first_done(first_done),
    .result_load(result_load),
    .result_found(result_found),
    .result_taken(result_taken)
  );

  siena_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(west_valid),
    .bc_data(west_data),
    .bc_chip(west_chip),
    .bc_pass_start(west_pass_start),
    .bc_pass_end(west_pass_end),
    .bc_mode(west_mode),
    .bc_boundary(west_boundary),
    .cfg_select(cfg_select[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg[0]),
    .cand_valid(cand_valid[0]),
    .cand_lag(cand_lag[0]),
    .cand_drift(cand_drift[0]),
    .cand_mag(cand_mag[0]),
    .cand_busy(cand_busy[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  siena_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(west_valid),
    .bc_data(west_data),
    .bc_chip(west_chip),
    .bc_pass_start(west_pass_start),
    .bc_pass_end(west_pass_end),
    .bc_mode(west_mode),
    .bc_boundary(west_boundary),
    .cfg_select(cfg_select[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg[1]),
    .cand_valid(cand_valid[1]),
    .cand_lag(cand_lag[1]),
    .cand_drift(cand_drift[1]),
    .cand_mag(cand_mag[1]),
    .cand_busy(cand_busy[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  siena_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(east_valid),
    .bc_data(east_data),
    .bc_chip(east_chip),
    .bc_pass_start(east_pass_start),
    .bc_pass_end(east_pass_end),
    .bc_mode(east_mode),
    .bc_boundary(east_boundary),
    .cfg_select(cfg_select[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg[2]),
    .cand_valid(cand_valid[2]),
    .cand_lag(cand_lag[2]),
    .cand_drift(cand_drift[2]),
    .cand_mag(cand_mag[2]),
    .cand_busy(cand_busy[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  siena_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(east_valid),
    .bc_data(east_data),
    .bc_chip(east_chip),
    .bc_pass_start(east_pass_start),
    .bc_pass_end(east_pass_end),
    .bc_mode(east_mode),
    .bc_boundary(east_boundary),
    .cfg_select(cfg_select[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg[3]),
    .cand_valid(cand_valid[3]),
    .cand_lag(cand_lag[3]),
    .cand_drift(cand_drift[3]),
    .cand_mag(cand_mag[3]),
    .cand_busy(cand_busy[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

endmodule

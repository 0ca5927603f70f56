// Four-state reset testbench: siena_acq's control outputs must be known from reset on
`timescale 1ns / 1ps

module reset_x_tb;

  logic        clk;
  logic        rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        trig_sof;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  siena_acq u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .trig_sof(trig_sof),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_vin_i_p(1'b0),
    .adc_vin_i_n(1'b0),
    .adc_vin_q_p(1'b0),
    .adc_vin_q_n(1'b0)
  );

  always #5.008 clk = ~clk;

  // sampling
  // Outputs are sampled just after rst_n falls and then at every falling clock edge. A reduction
  // XOR is used because Icarus's $isunknown misreads a concatenation.
  bit checking;
  int samples;
  int control_unknown;
  int data_unknown;
  bit unknown_at_power_up;
  int missed_acks;

  task automatic sample(string where);
    samples++;
    if ((^{reg_ack, res_valid}) === 1'bx) begin
      control_unknown++;
      if (control_unknown <= 5) begin
        $display("X: %s at %0t ps: reg_ack=%b res_valid=%b", where, $realtime, reg_ack, res_valid);
      end
    end
    if ((^{reg_rdata, res_data, scan_out}) === 1'bx) begin
      data_unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("clock");
    end
  end

  // register access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (int wait_cycles = 0; wait_cycles < 16 && reg_ack !== 1'b1; wait_cycles++) begin
      @(posedge clk);
    end
    if (reg_ack !== 1'b1) begin
      missed_acks++;
      $display("access: no acknowledge for 0x%02h", address);
    end else begin
      $display("access: %s 0x%02h, reg_rdata 0x%08h", write ? "write" : "read", address, reg_rdata);
    end
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    trig_sof = 1'b0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // power-up, then reset between clock edges with the clock running
    repeat (3) @(posedge clk);
    #2;
    unknown_at_power_up = (^{reg_ack, res_valid}) === 1'bx;
    rst_n = 1'b0;
    #0.5;
    checking = 1'b1;
    sample("reset asserted");
    repeat (6) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // idle, then one read and one write
    repeat (40) @(posedge clk);
    access(1'b0, 8'h14, 32'd0);
    access(1'b1, 8'h03, 32'd64);
    res_ready = 1'b1;
    repeat (20) @(posedge clk);

    $display("RESULT power_up_unknown=%0d samples=%0d control_unknown=%0d data_unknown=%0d missed_acks=%0d",
             unknown_at_power_up, samples, control_unknown, data_unknown, missed_acks);
    $finish;
  end

endmodule

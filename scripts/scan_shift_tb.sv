// Scan shift testbench: plays a pattern file into scan_dut and records scan_out
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 16;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS:0]   stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  int                response;

  scan_dut u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 25 MHz shift clock
  // Inputs change and scan_out is sampled while clk is low, so an asynchronous
  // reset taken at the start of a cycle is already seen in that cycle's sample.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_shift_tb needs +stimulus= and +response=");
    end
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    // power-up
    // rst_n starts high, so that the first cycle's reset is an edge for every flop.
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    #20;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {rst_n, scan_in} = stimulus[cycle];
      #10;
      $fwrite(response, "%h\n", scan_out);
      #10 clk = 1'b1;
      #20 clk = 1'b0;
    end

    $fclose(response);
    $finish;
  end

endmodule

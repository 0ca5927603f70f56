// Behavioural model of the receive ADC, fed from the testbench package
module rx_adc (
  input  logic        clk,
  input  logic [7:0]  cfg,
  output logic [59:0] dout,
  input  logic        vin_i_p,
  input  logic        vin_i_n,
  input  logic        vin_q_p,
  input  logic        vin_q_n
);

  logic [7:0] cfg_q;

  always_ff @(posedge clk) begin
    cfg_q <= cfg;
    dout <= cfg_q[0] ? siena_tb_pkg::adc_next_word() : '0;
  end

endmodule

// History bank: one 1024 x 64 single-port SRAM, 60 bits used
module history_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic [3:0] unused_read_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN({4'b0000, write_data}),
    .A_DLY(1'b1),
    .A_DOUT({unused_read_data, read_data}),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule

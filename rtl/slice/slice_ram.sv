// Slice SRAM (lag sums and fine accumulators) with its two clients
module slice_ram (
  input  logic        clk,
  input  logic        rst_n,

  // lag sum unit
  input  logic        sum_request,
  input  logic        sum_write,
  input  logic [7:0]  sum_address,
  input  logic [31:0] sum_write_data,

  // rotator
  input  logic        rotator_request,
  input  logic        rotator_write,
  input  logic [7:0]  rotator_address,
  input  logic [31:0] rotator_write_data,

  output logic [31:0] read_data
);

  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] macro_data;

  // The two clients work in different phases (coarse and search against fine rotation).
  assert property (@(posedge clk) disable iff (!rst_n) !(sum_request && rotator_request));

  assign request = sum_request | rotator_request;
  assign write = rotator_request ? rotator_write : sum_write;
  assign address = rotator_request ? rotator_address : sum_address;
  assign write_data = rotator_request ? rotator_write_data : sum_write_data;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(request),
    .A_WEN(write),
    .A_REN(request & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // Register the macro output at once: its clock-to-output is about 5.2 ns at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule

// Reset synchronizer: asynchronous assertion, two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan the pin drives every reset directly, so a shifted pattern can never clear a chain.
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule

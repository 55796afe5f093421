// -----------------------------------------------------------------------------
// rmc_reset_sync.sv : reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------
module rmc_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // these two flops keep their asynchronous clear and stay off the scan chains
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // tester drives the domain reset directly in scan mode
  assign rst_n = scan_mode ? rst_async_n : stage2;

endmodule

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

  logic scan_mode_n;
  assign scan_mode_n = ~scan_mode;

  // The tester drives the domain reset directly in scan mode. The select is a
  // kept kit cell because synthesis would otherwise fold the raw reset into
  // the synchronized one (the clear makes stage2 low whenever the pin is), and
  // the raw pin would then reach every register of the domain.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage2),
    .A2 (scan_mode_n),
    .B1 (rst_async_n),
    .B2 (scan_mode),
    .Y  (rst_n)
  );

endmodule

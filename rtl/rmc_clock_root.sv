// -----------------------------------------------------------------------------
// rmc_clock_root.sv : scan clock muxes, clk_cfg divider, cfg_aclk
// -----------------------------------------------------------------------------
module rmc_clock_root (
  input  logic clk_core,
  input  logic clk_host,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic clk_core_root,
  output logic clk_host_root,
  output logic clk_cfg_root,
  output logic cfg_aclk
);

  // ---------------------------------------------------------------------------
  // Domain roots
  // ---------------------------------------------------------------------------
  rmc_clock_mux u_core_mux (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_core_root)
  );

  rmc_clock_mux u_host_mux (
    .clk_a   (clk_host),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_host_root)
  );

  // ---------------------------------------------------------------------------
  // Divide by two
  // ---------------------------------------------------------------------------
  // The divider stops only while both the core and the cfg reset pins are
  // asserted, so the cfg domain can reset on its own under a core reset. The
  // hold is released through a reset synchronizer on clk_core_root.
  logic divider_run_n;
  logic divider_hold;
  logic divider_next;
  logic clk_divided;

  rmc_reset_sync u_hold_sync (
    .clk         (clk_core_root),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_core_n | rst_cfg_n),
    .rst_n       (divider_run_n)
  );

  assign divider_hold = !divider_run_n;
  assign divider_next = clk_divided | divider_hold;

  // kit flip-flop so that the generated clock has a fixed pin name
  DFFHQNx2_ASAP7_75t_R u_divider (
    .CLK (clk_core_root),
    .D   (divider_next),
    .QN  (clk_divided)
  );

  rmc_clock_mux u_cfg_mux (
    .clk_a   (clk_divided),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_cfg_root)
  );

  // ---------------------------------------------------------------------------
  // Forwarded AXI clock
  // ---------------------------------------------------------------------------
  BUFx4_ASAP7_75t_R u_aclk_buf (
    .A (clk_cfg_root),
    .Y (cfg_aclk)
  );

endmodule

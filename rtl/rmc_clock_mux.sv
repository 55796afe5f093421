// -----------------------------------------------------------------------------
// rmc_clock_mux.sv : static 2:1 clock select on a kit cell
// -----------------------------------------------------------------------------
module rmc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no clock mux, so an AND-OR cell (AO22x2) selects: each clock
  // meets its own AND input, and the static select holds the other AND at 0.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule

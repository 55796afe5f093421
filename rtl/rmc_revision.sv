// -----------------------------------------------------------------------------
// rmc_revision.sv : revision byte of ID from tie cell pairs
// -----------------------------------------------------------------------------
module rmc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] value
);

  logic [7:0] high;
  logic [7:0] low;

  // Each bit has a tie cell of either value, and the bit is wired to the one
  // that VALUE selects. A metal-only change raises the revision by moving a
  // bit's net to the other tie of its pair.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high[index])
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low[index])
    );

    assign value[index] = VALUE[index] ? high[index] : low[index];
  end

endmodule
